# Spare-cell field placed with the design (2.0): the clusters of eco/spares.tcl,
# put at their grid points before legalization instead of into a filled layout.
# eco/place.tcl gives the supply connection, and its eco_place is replaced.

source eco/place.tcl
set ::eco_removed_fillers {}
set ::eco_route_nets {}

# A spare inside an encoder region joins that region's group, since
# legalization would otherwise push it out of the fence.
proc eco_place {inst x_um y_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set x [expr {round($x_um * $dbu)}]
  set y [expr {round($y_um * $dbu)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  # global_connect skips a dont_touch cell, so the supplies are joined here
  eco_connect_supplies $inst
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        set groups [$region getGroups]
        if {[llength $groups]} { [lindex $groups 0] addInst $inst }
      }
    }
  }
}

source eco/spares.tcl
global_connect

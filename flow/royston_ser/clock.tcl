# royston_ser clock root and clock-cell settings

set block [ord::get_db_block]

# Clock root
# The clk_lane scan mux and the four root gates stand side by side in the
# second row, centred over the clk_lane pin, so that every branch leaves the
# root through the same cells and the same short wire. They get no
# dont_touch, because that also bars the buffers that repair puts in front
# of the gates' enables (RSZ-3006); the ICG dont-use keeps their type.
proc place_in_row {names row_index centre} {
  set block [ord::get_db_block]
  set row [lindex [$block getRows] $row_index]
  set site_width [[$row getSite] getWidth]
  set y [[$row getBBox] yMin]
  set width 0
  foreach name $names { incr width [[[find_inst $name] getMaster] getWidth] }
  set x [expr {($centre - $width / 2) / $site_width * $site_width}]
  set taken {}
  foreach inst [$block getInsts] {
    if {[$inst isPlaced] && [[$inst getBBox] yMin] == $y} { lappend taken [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]] }
  }
  set taken [concat {*}[lsort -integer -index 0 $taken]]
  foreach name $names {
    set inst [find_inst $name]
    set cell_width [[$inst getMaster] getWidth]
    foreach {left right} $taken {
      if {$x < $right && $left < $x + $cell_width} { set x [expr {($right + $site_width - 1) / $site_width * $site_width}] }
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set x [expr {$x + $cell_width}]
  }
}

set root_cells {}
foreach name {u_mux_lane/u_select u_mux_lane/u_mux u_gate_lane/u_icg u_gate_fec_enc/u_icg u_gate_fec_lane/u_icg u_gate_smp/u_icg} {
  lappend root_cells u_clk_rst/$name
}
set core [$block getCoreArea]
if {![[find_inst u_clk_rst/u_gate_lane/u_icg] isFixed]} {
  place_in_row $root_cells 1 [expr {([$core xMin] + [$core xMax]) / 2}]
}

# Clock wires
# Clock nets are estimated on M5 (19 ohm/um) instead of the platform's
# 51 ohm/um average.
set_wire_rc -clock -layer M5

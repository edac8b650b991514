# Spare-cell field of release 1.1, placed into the filled database by eco_place

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Cluster contents
# The kit has no 2:1 mux, so AO22 with the small inverter on the select
# serves as one. Every spare is RVT, the flops' own flavour.
set spare_types {
  tie   TIELOx1
  dff   DFFHQNx1
  inv1  INVx1
  inv4  INVx4
  buf2  BUFx2
  buf4  BUFx4
  nand2 NAND2x1
  nor2  NOR2x1
  aoi21 AOI21x1
  oai21 OAI21x1
  ao22  AO22x1
}
set spare_flavour R
if {[info exists dont_use]} {
  foreach {type cell} $spare_types {
    foreach pattern $dont_use {
      if {[string match $pattern ${cell}_ASAP7_75t_$spare_flavour]} { error "spares: $cell is on the dont_use list" }
    }
  }
}

# Floorplan bands, found from the fences, the SRAMs and the core
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

foreach side {a b} {
  set region [$block findRegion encoder_$side]
  if {$region eq "NULL" || $region eq ""} { error "spares: no region encoder_$side" }
  set box [lindex [$region getBoundaries] 0]
  set fence($side) [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
}
set fence_ly [lindex $fence(a) 1]
set fence_uy [lindex $fence(a) 3]
set fence_lx [lindex $fence(a) 0]

set macro_spans {}
set macro_bottom $core_uy
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend macro_spans [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
  set macro_bottom [expr {min($macro_bottom, [$box yMin] / double($dbu))}]
}
if {[llength $macro_spans] != 8} { error "spares: expected 8 SRAMs, found [llength $macro_spans]" }

# The floorplan's halo, which its tap step cut out of the rows
set macro_halo 2.0

# Grid per band: box, then columns and rows of clusters
set spare_bands [list \
  lane      [list $core_lx $core_ly $core_ux $fence_ly] 8 1 \
  encoder_a $fence(a) 3 2 \
  encoder_b $fence(b) 3 2 \
  builder   [list $fence_lx $fence_uy $core_ux [expr {$macro_bottom - $macro_halo}]] 6 2 \
  apb       [list $core_lx $fence_ly $fence_lx [expr {$macro_bottom - $macro_halo}]] 1 2]

# SRAM channels
# One cluster for each FIFO group that a channel serves, which is two in an
# inner channel and one at each end
set from $core_lx
set edges [concat [lsort -real -index 0 $macro_spans] [list [list $core_ux $core_ux]]]
foreach span $edges {
  lassign $span left right
  set width [expr {$left - $from}]
  if {$width > 2 * $macro_halo} {
    set inner_left [expr {$from == $core_lx ? $from : $from + $macro_halo}]
    set inner_right [expr {$left == $core_ux ? $left : $left - $macro_halo}]
    set rows [expr {$from == $core_lx || $left == $core_ux ? 1 : 2}]
    lappend spare_bands aligner [list $inner_left $macro_bottom $inner_right $core_uy] 1 $rows
  }
  set from [expr {max($from, $right)}]
}

proc spare_cluster {band index x y} {
  global block spare_types spare_flavour
  set low [odb::dbNet_create $block spare_${band}_${index}_low]
  if {$low eq "NULL"} { error "spares: net spare_${band}_${index}_low exists" }
  set cells {}
  foreach {type cell} $spare_types {
    set master [[ord::get_db] findMaster ${cell}_ASAP7_75t_$spare_flavour]
    if {$master eq "NULL"} { error "spares: no cell ${cell}_ASAP7_75t_$spare_flavour" }
    set inst [odb::dbInst_create $block $master spare_${band}_${index}_$type]
    if {$inst eq "NULL"} { error "spares: spare_${band}_${index}_$type exists" }
    eco_place $inst $x $y
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} continue
      if {$type eq "tie" || [$mterm getIoType] eq "INPUT"} { $iterm connect $low }
    }
    lappend cells $inst
  }

  # dont_touch refuses new connections, so it is set after the tie-off. The
  # flop stays free because the tree builder stops on a dont_touch register.
  foreach inst $cells {
    if {![string match *_dff [$inst getName]]} { $inst setDoNotTouch 1 }
  }
  lappend ::eco_route_nets [$low getName]
  return [llength $cells]
}

# Clusters at the centres of each band's grid cells
set spare_count 0
set fillers_before [llength $::eco_removed_fillers]
array set spare_band_count {}
foreach {band box columns rows} $spare_bands {
  lassign $box lx ly ux uy
  if {![info exists spare_band_count($band)]} { set spare_band_count($band) 0 }
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {$lx + ($column + 0.5) * ($ux - $lx) / $columns}]
      set y [expr {$ly + ($row + 0.5) * ($uy - $ly) / $rows}]
      incr spare_count [spare_cluster $band $spare_band_count($band) $x $y]
      incr spare_band_count($band)
    }
  }
  puts [format "spares: %-9s %5.1f x %5.1f um, %d x %d clusters, pitch %.1f x %.1f um" $band \
    [expr {$ux - $lx}] [expr {$uy - $ly}] $columns $rows [expr {($ux - $lx) / $columns}] [expr {($uy - $ly) / $rows}]]
}
puts "spares: $spare_count cells in [expr {$spare_count / ([llength $spare_types] / 2)}] clusters, [expr {[llength $::eco_removed_fillers] - $fillers_before}] fillers removed"

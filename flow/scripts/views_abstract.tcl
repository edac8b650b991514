# Abstract LEF and netlist of the final database (DATABASE, VIEWS)
source flow/scripts/common.tcl
read_db $::env(DATABASE)
set views $::env(VIEWS)

# Abstract
# Each layer that carries a shape (M1 to M7) is one obstruction over the
# whole outline, so the top routes nothing over the block.
write_abstract_lef -bloat_occupied_layers $views/$design.lef

# Netlist without taps and fillers
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach term [$master getMTerms] {
      if {[$term getSigType] ni {POWER GROUND}} { incr signals }
    }
    if {$signals == 0} { lappend physical_only [$master getName] }
  }
}
write_verilog -remove_cells $physical_only $views/$design.v

# Abstract check
# Signal pins on their edge and layer, the M7 straps as VDD and VSS pins,
# and obstructions on M1 to M7 and on no layer above.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set width [expr {double([[$block getDieArea] xMax]) / $dbu}]
set height [expr {double([[$block getDieArea] yMax]) / $dbu}]
set pins {}
set obstructions {}
set source [open $views/$design.lef]
foreach line [split [read $source] \n] {
  if {[regexp {^  PIN (\S+)} $line -> pin]} {
    set section pin
    dict set pins $pin {use {} shapes {}}
  } elseif {[regexp {^  OBS} $line]} {
    set section obstruction
  } elseif {[regexp {^    USE (\S+) ;} $line -> use] && $section eq "pin"} {
    dict set pins $pin use $use
  } elseif {[regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
    if {$section eq "obstruction"} { lappend obstructions $layer }
  } elseif {[regexp {^\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x0 y0 x1 y1] && $section eq "pin"} {
    dict set pins $pin shapes [concat [dict get $pins $pin shapes] [list [list $layer $x0 $y0 $x1 $y1]]]
  }
}
close $source

set faults {}
foreach {name use} {VDD POWER VSS GROUND} {
  set straps 0
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M7"} { incr straps }
    }
  }
  set shapes [expr {[dict exists $pins $name] ? [dict get $pins $name shapes] : {}}]
  set layers [lsort -unique [lmap shape $shapes { lindex $shape 0 }]]
  if {$layers ne "M7" || [llength $shapes] != $straps || [dict get $pins $name use] ne $use} {
    lappend faults "$name has [llength $shapes] shapes on $layers, the database $straps straps on M7"
  }
}
set edges {grp_* {north M5} lane_data* {south M5} clk_lane {south M5} scan_* {east M4} * {west M4}}
set signal_pins 0
dict for {name pin} $pins {
  if {[dict get $pin use] ne "SIGNAL"} continue
  incr signal_pins
  foreach {pattern expected} $edges {
    if {[string match $pattern $name]} break
  }
  lassign $expected side layer
  if {![llength [dict get $pin shapes]]} { lappend faults "$name has no shape" }
  foreach shape [dict get $pin shapes] {
    lassign $shape shape_layer x0 y0 x1 y1
    set on_edge [dict get [list north [expr {abs($y1 - $height) < 1e-3}] south [expr {$y0 < 1e-3}] \
      east [expr {abs($x1 - $width) < 1e-3}] west [expr {$x0 < 1e-3}]] $side]
    if {$shape_layer ne $layer || !$on_edge} { lappend faults "$name on $shape_layer at $x0 $y0 $x1 $y1, not on the $side edge on $layer" }
  }
}
set ports [llength [lsearch -all -inline -not -regexp [lmap bterm [$block getBTerms] { $bterm getName }] {^(VDD|VSS)$}]]
if {$signal_pins != $ports} { lappend faults "$signal_pins signal pins in the LEF, $ports in the database" }
set blocked [lsort -dictionary [lsearch -all -inline -regexp $obstructions {^M\d$}]]
if {$blocked ne {M1 M2 M3 M4 M5 M6 M7}} { lappend faults "obstructions on $blocked" }
foreach fault [lrange $faults 0 19] { puts "views: LEF $fault" }
if {[llength $faults]} { error "views: [llength $faults] faults in $views/$design.lef" }
puts "views: LEF holds $signal_pins signal pins on their edges, VDD and VSS on M7, obstructions on $blocked"

# Standard-cell power by clock branch at one corner, from the bench's RTL activity (release 2.0 copy)
source flow/scripts/common.tcl

foreach name {DATABASE CORNER VCD ACTIVITY REPORT} {
  if {![info exists ::env($name)]} { error "idle power: $name is not set" }
}
foreach name {DATABASE VCD ACTIVITY} {
  if {![file readable $::env($name)]} { error "idle power: $::env($name) is missing" }
}
set corner $::env(CORNER)
if {$corner ni {TT SS FF}} { error "idle power: CORNER must be TT, SS or FF" }

# Libraries
# The macro has a typical view only, so the same one is read at every corner.
read_db $::env(DATABASE)
foreach flavour $flavours {
  foreach lib [flavour_libs $corner $flavour] {
    if {![file readable $lib]} { error "idle power: $lib is missing" }
    read_liberty $lib
  }
}
read_liberty $macro_lib

# RTL activity
set activity [dict create]
set stream [open $::env(ACTIVITY)]
while {[gets $stream line] >= 0} {
  if {[string match #* $line]} continue
  if {[llength $line] != 3 || ![string is double [lindex $line 1]] || ![string is double [lindex $line 2]]} {
    error "idle power: $::env(ACTIVITY) has an unreadable line: $line"
  }
  lassign $line signal density duty
  dict set activity $signal [list $density $duty]
}
close $stream
if {[dict size $activity] == 0} { error "idle power: $::env(ACTIVITY) holds no signals" }

proc load_pins {net} {
  set loads {}
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] eq "input"} { lappend loads $pin }
  }
  return $loads
}

proc output_pin {cell} {
  return [get_pins -of_objects $cell -filter "direction == output"]
}

# Clock trees
# Every clock gate and scan clock mux drives the RTL net clk_out of its scope.
# We follow that net through the tree's buffers and inverters to the clock pins
# and the next gates, and every pin on the way takes the toggles of clk_out,
# with the duty inverted behind an odd number of inverters.
set wrappers {}
foreach cell [get_cells *] {
  if {[string match *ICG* [get_property $cell ref_name]] || [regexp {/u_mux_\w+/u_mux$} [get_full_name $cell]]} {
    lappend wrappers $cell
  }
}
set wrapper_names [lmap cell $wrappers {get_full_name $cell}]
set tree_root [dict create]
set tree_cell [dict create]
set tree_pins {}
set wrapper_sinks [dict create]
foreach wrapper $wrappers {
  set name [get_full_name $wrapper]
  set scope [file dirname $name]
  if {![dict exists $activity $scope/clk_out]} { error "idle power: no activity for $scope/clk_out" }
  # A gate's registers take their clock from its enable, so a gate whose
  # enable the bench never drove would pass an invented rate.
  if {[string match */u_icg $name] && ![dict exists $activity $scope/enable]} {
    error "idle power: no activity for the enable of $name ($scope/enable)"
  }
  lassign [dict get $activity $scope/clk_out] density duty
  set sinks 0
  set front [list [output_pin $wrapper] 0]
  while {[llength $front]} {
    set next {}
    foreach {driver inverted} $front {
      set pin_duty [expr {$inverted ? 1.0 - $duty : $duty}]
      lappend tree_pins $driver $density $pin_duty
      foreach pin [load_pins [get_nets -of_objects $driver]] {
        lappend tree_pins $pin $density $pin_duty
        dict set tree_root [get_full_name $pin] $name
        set cell [get_cells -of_objects $pin]
        set lib_cell [get_lib_cells -of_objects $cell]
        set buffer [expr {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]}]
        if {!$buffer || [get_full_name $cell] in $wrapper_names} {
          incr sinks
          continue
        }
        dict set tree_cell [get_full_name $cell] $name
        lappend next [output_pin $cell] [expr {$inverted ^ [get_property $lib_cell is_inverter]}]
      }
    }
    set front $next
  }
  dict set wrapper_sinks $name $sinks
}
set tree_built [expr {[dict size $tree_cell] > 0}]

# Parasitics and constraints
# A routed database takes the sign-off SPEF of its corner when there is one,
# and its own extraction otherwise, before the constraints, whose port budgets
# need the clock arrivals. On a placed database the constraints come first,
# so that the clock nets are estimated as clock wires. The clocks stay ideal
# before the tree, as in the flow's own timing.
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
set ::clock_tree_built $tree_built
if {$spef ne ""} {
  if {!$routed} { error "idle power: a SPEF was given for $::env(DATABASE), which is not routed" }
  if {![file readable $spef]} { error "idle power: $spef is missing" }
  read_spef $spef
  set parasitics "SPEF $spef"
  read_constraints $sdc_func
} elseif {$routed} {
  # Extraction in memory leaves every net without wire capacitance here, so
  # the extracted wires are written out and read back.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set spef [file rootname $::env(REPORT)].spef
  write_spef $spef
  read_spef $spef
  file delete $spef
  set parasitics "extracted with rcx_patterns.rules"
  read_constraints $sdc_func
} else {
  read_constraints $sdc_func
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
if {$tree_built} { set_propagated_clock [all_clocks] }
set clocks [expr {$tree_built ? "propagated" : "ideal"}]

# Wire capacitance
set scene [sta::cmd_scene]
set wire_capacitance 0.0
foreach net [get_nets *] { set wire_capacitance [expr {$wire_capacitance + [$net wire_capacitance $scene max]}] }
if {$wire_capacitance <= 0.0} { error "idle power: the parasitics give the nets no wire capacitance" }

# Port and clock activity
# The RTL's internal nets have no counterpart in the flat netlist, so the VCD
# annotates the ports alone. Clock pins and flops are set from the RTL bits.
read_vcd -scope power_trace/bench/dut $::env(VCD)
foreach {pin density duty} $tree_pins { sta::set_power_pin_activity $pin $density $duty }
set clock_pins [expr {[llength $tree_pins] / 3}]

# Register outputs
# Flops carry the name of their RTL register with _reg added. SDFH has only
# QN, which toggles with Q at the opposite duty.
set flops 0
set unmatched {}
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  if {![regexp {^(.*)_reg$} $name -> register]} continue
  incr flops
  if {![dict exists $activity $register]} {
    lappend unmatched $name
    continue
  }
  lassign [dict get $activity $register] density duty
  foreach output [output_pin $cell] {
    set pin_duty [expr {[get_property $output lib_pin_name] eq "QN" ? 1.0 - $duty : $duty}]
    sta::set_power_pin_activity $output $density $pin_duty
  }
}
if {[llength $unmatched]} {
  error "idle power: [llength $unmatched] of $flops registers have no RTL activity, among them [lrange $unmatched 0 4]"
}
puts "idle power: $flops registers and $clock_pins clock pins set from the RTL activity"

# Tie cells
# OpenSTA gives a tie cell's output the default input activity, a tenth of
# the fastest clock, so the tie-high net to the 512 SRAM write-mask pins read
# 62 uW at SS in both states in the 1.x script. A tie output never changes.
set ties 0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {![string match TIE* $master]} continue
  sta::set_power_pin_activity [output_pin $cell] 0.0 [expr {[string match TIEHI* $master] ? 1.0 : 0.0}]
  incr ties
}
puts "idle power: $ties tie cell outputs held constant"
report_activity_annotation

# Clock pin check
# A clock pin that the propagation never visits falls back to its clock's
# full rate, so every pin that was set must keep its value. OpenSTA also holds
# a pin to one transition per slew time, which on the ideal nets of a placed
# database slows the heaviest clocks, so that is an error only on a tree.
set lost 0
set slowed 0
foreach {pin density duty} $tree_pins {
  lassign [get_property $pin activity] pin_density pin_duty origin
  if {$origin ne "user"} {
    incr lost
    if {$lost <= 5} { puts "idle power: [get_full_name $pin] has $origin activity $pin_density" }
  } elseif {$pin_density < 0.99 * $density} {
    incr slowed
  }
}
if {$lost} { error "idle power: $lost clock pins lost their RTL activity" }
if {$slowed && $tree_built} { error "idle power: $slowed clock pins held below their RTL rate by their slew" }

# Clock branch of each cell
# A register or tree cell belongs to the branch of the root gate behind its
# clock, and any other cell to the branch of its unit.
set root_branch {
  u_clk_rst/u_mux_lane/u_mux clk_lane
  u_clk_rst/u_gate_lane/u_icg clk_lane
  u_clk_rst/u_gate_fec_enc/u_icg fec_encoder
  u_clk_rst/u_gate_fec_lane/u_icg fec_lane
  u_clk_rst/u_gate_smp/u_icg smp
  u_clk_rst/u_mux_pclk/u_mux pclk
}
set unit_branch {
  u_csr_apb/u_read_port/* clk_lane
  u_clk_rst/* clk_lane
  g_lane*.u_gearbox/* clk_lane
  u_frame_builder/* fec_encoder
  u_word_fifo/* fec_encoder
  u_encoder_feed/* fec_encoder
  u_rs_encoder_pair/* fec_encoder
  g_lane*.u_lane_tx/* fec_lane
  u_train_seq/* fec_lane
  u_aligner/* smp
  u_csr_apb/* pclk
}

# Inner gates (word FIFO entries, frame builder rows) hand on to the root gate above them
proc clock_root {wrapper} {
  global tree_root
  for {set depth 0} {$depth < 8} {incr depth} {
    if {![string match */u_icg $wrapper] || ![dict exists $tree_root $wrapper/CLK]} { return $wrapper }
    set parent [dict get $tree_root $wrapper/CLK]
    if {![string match */u_icg $parent]} { return $wrapper }
    set wrapper $parent
  }
  error "idle power: no root gate above $wrapper"
}

proc branch_of {cell} {
  global root_branch unit_branch tree_root tree_cell
  set name [get_full_name $cell]
  if {[string match fakeregfile* [get_property $cell ref_name]]} { return macro }
  set wrapper ""
  if {[dict exists $tree_cell $name]} {
    set wrapper [dict get $tree_cell $name]
  } else {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[dict exists $tree_root [get_full_name $pin]]} {
        set wrapper [dict get $tree_root [get_full_name $pin]]
        break
      }
    }
  }
  if {$wrapper ne ""} {
    set root [clock_root $wrapper]
    if {[dict exists $root_branch $root]} { return [dict get $root_branch $root] }
  }
  foreach {pattern branch} $unit_branch {
    if {[string match $pattern $name]} { return $branch }
  }
  return top
}

# Taps and fillers have no Liberty view and no power
set cells {}
set physical 0
foreach cell [get_cells *] {
  if {[get_property $cell liberty_cell] in {"" NULL}} {
    incr physical
  } else {
    lappend cells $cell
  }
}
set branches {clk_lane fec_encoder fec_lane smp pclk top macro}
set branch_of_cell [dict create]
foreach cell $cells { dict set branch_of_cell [get_full_name $cell] [branch_of $cell] }

# Power by branch
proc branch_power {title} {
  global scene branches branch_of_cell cells
  set totals [dict create]
  foreach cell $cells {
    lassign [sta::instance_power $cell $scene] internal switching leakage total
    set branch [dict get $branch_of_cell [get_full_name $cell]]
    foreach key {internal switching leakage total} {
      dict update totals $branch,$key sum { set sum [expr {[info exists sum] ? $sum + [set $key] : [set $key]}] }
    }
    dict incr totals $branch,cells
  }
  set lines [list "## $title" [format "%-12s %7s %12s %12s %12s %12s" branch cells internal_mw switching_mw leakage_mw total_mw]]
  foreach branch $branches {
    if {![dict exists $totals $branch,cells]} { error "idle power: no cells in branch $branch" }
    set row [list $branch [dict get $totals $branch,cells]]
    foreach key {internal switching leakage total} { lappend row [expr {1e3 * [dict get $totals $branch,$key]}] }
    lappend lines [format "%-12s %7d %12.4f %12.4f %12.4f %12.4f" {*}$row]
  }
  return [join $lines \n]
}

set report [open $::env(REPORT) w]
puts $report "# corner $corner, $::env(DATABASE), [expr {$routed ? "routed" : "not routed"}], clocks $clocks, parasitics: $parasitics"
puts $report [format "# wire capacitance %.1f pF" [expr {1e12 * $wire_capacitance}]]
puts $report "# [dict size $activity] RTL bits, $flops registers and $clock_pins clock pins set ($slowed held below their RTL rate by their slew), $physical cells without a power view"
puts $report [branch_power "propagated activity"]

# Glitch-free bound
# Propagation adds the densities of the inputs of every XOR, which counts
# the glitches that a zero-delay simulation never makes. We hold each other
# output to one transition per cycle of its branch clock and report both.
set branch_rate {clk_lane 1.2e9 fec_encoder 0.6e9 fec_lane 0.6e9 smp 0.3e9 pclk 0.1e9 top 1.2e9 macro 1.2e9}
set capped {}
set outputs 0
foreach cell $cells {
  set limit [dict get $branch_rate [dict get $branch_of_cell [get_full_name $cell]]]
  foreach output [output_pin $cell] {
    incr outputs
    lassign [get_property $output activity] density duty origin
    if {$origin in {user vcd clock constant} || $density <= $limit} continue
    lappend capped $output $limit $duty
  }
}
# Setting a pin restarts the propagation, so every pin is read before any is set.
foreach {output limit duty} $capped { sta::set_power_pin_activity $output $limit $duty }
set capped [expr {[llength $capped] / 3}]
puts $report "# $capped of $outputs cell outputs held to one transition per branch clock cycle"
puts $report [branch_power "one transition per cycle at most"]

# Power by cell class
# Clock tree cells are the gates, muxes and buffers found above, registers
# keep their RTL name with _reg, and hold buffers carry the repair's prefix.
proc class_of {cell} {
  global tree_cell wrapper_names
  set name [get_full_name $cell]
  if {[string match fakeregfile* [get_property $cell ref_name]]} { return macro }
  if {[dict exists $tree_cell $name] || $name in $wrapper_names} { return clock_tree }
  if {[regexp {^hold\d+$} $name]} { return hold_buffer }
  if {[string match *_reg $name]} { return register }
  return logic
}
set classes {clock_tree register hold_buffer logic macro}
set class_of_cell [dict create]
foreach cell $cells { dict set class_of_cell [get_full_name $cell] [class_of $cell] }
set totals [dict create]
foreach cell $cells {
  lassign [sta::instance_power $cell $scene] internal switching leakage total
  set class [dict get $class_of_cell [get_full_name $cell]]
  foreach key {internal switching leakage total} {
    dict update totals $class,$key sum { set sum [expr {[info exists sum] ? $sum + [set $key] : [set $key]}] }
  }
  dict incr totals $class,cells
}
puts $report "## cell classes, one transition per cycle at most"
puts $report [format "%-12s %7s %12s %12s %12s %12s" class cells internal_mw switching_mw leakage_mw total_mw]
foreach class $classes {
  set row [list $class [expr {[dict exists $totals $class,cells] ? [dict get $totals $class,cells] : 0}]]
  foreach key {internal switching leakage total} {
    lappend row [expr {[dict exists $totals $class,$key] ? 1e3 * [dict get $totals $class,$key] : 0.0}]
  }
  puts $report [format "%-12s %7d %12.4f %12.4f %12.4f %12.4f" {*}$row]
}

# Clock trees by gate
puts $report "## clock trees"
puts $report [format "%-48s %8s %6s %10s" gate buffers sinks density]
set buffers [dict create]
dict for {cell wrapper} $tree_cell { dict incr buffers $wrapper }
foreach name [lsort $wrapper_names] {
  set count [expr {[dict exists $buffers $name] ? [dict get $buffers $name] : 0}]
  set density [lindex [dict get $activity [file dirname $name]/clk_out] 0]
  puts $report [format "%-48s %8d %6d %10.3e" $name $count [dict get $wrapper_sinks $name] $density]
}
if {[info exists ::env(BREAKDOWN)] && $::env(BREAKDOWN)} { source scripts/power/breakdown.tcl }
puts $report "## end"
close $report
puts [read [open $::env(REPORT)]]
report_power

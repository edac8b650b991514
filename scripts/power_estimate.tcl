# Standard-cell power by clock branch on the placed database, from the bench's RTL activity
source flow/scripts/common.tcl

foreach name {POWER_DATABASE POWER_CORNER POWER_VCD POWER_ACTIVITY POWER_REPORT} {
  if {![info exists ::env($name)]} { error "power estimate: $name is not set" }
}
foreach name {POWER_DATABASE POWER_VCD POWER_ACTIVITY} {
  if {![file readable $::env($name)]} { error "power estimate: $::env($name) is missing" }
}
set corner $::env(POWER_CORNER)

# Design at the placement
read_db $::env(POWER_DATABASE)
foreach flavour $flavours {
  foreach lib [flavour_libs $corner $flavour] {
    if {![file readable $lib]} { error "power estimate: $lib is missing" }
    read_liberty $lib
  }
}
read_liberty $macro_lib
read_constraints $sdc_func
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Port activity
# The RTL's internal nets have no counterpart in the flat netlist, so the VCD
# annotates the ports alone. Flops and clock pins are set from the RTL bits below.
read_vcd -scope power_trace/bench/dut $::env(POWER_VCD)

set activity [dict create]
set stream [open $::env(POWER_ACTIVITY)]
while {[gets $stream line] >= 0} {
  if {[string match #* $line]} continue
  lassign $line signal density duty
  dict set activity $signal [list $density $duty]
}
close $stream
if {[dict size $activity] == 0} { error "power estimate: $::env(POWER_ACTIVITY) holds no signals" }

proc load_pins {net} {
  set loads {}
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] eq "input"} { lappend loads $pin }
  }
  return $loads
}

# Clock pins
# Every clock mux and gate wrapper drives the RTL net clk_out of its scope, so
# that net's toggles go on the cell output and on every load of its net. Clocks
# are ideal, so those loads are the register and macro clock pins themselves.
set clock_pins 0
set clock_driver [dict create]
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  set scope [file dirname $name]
  if {![string match *ICG* [get_property $cell ref_name]] &&
      ![regexp {/u_mux$} $scope]} continue
  if {![dict exists $activity $scope/clk_out]} { error "power estimate: no activity for $scope/clk_out" }
  lassign [dict get $activity $scope/clk_out] density duty
  foreach output [get_pins -of_objects $cell -filter "direction == output"] {
    set net [get_nets -of_objects $output]
    dict set clock_driver [get_full_name $net] $name
    foreach pin [concat $output [load_pins $net]] {
      sta::set_power_pin_activity $pin $density $duty
      incr clock_pins
    }
  }
}

# Register outputs
# Flops carry the name of their RTL register with _reg added. SDFH has only
# QN, which toggles with Q at the opposite duty.
set flops 0
set flops_matched 0
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  if {![regexp {^(.*)_reg$} $name -> register]} continue
  incr flops
  if {![dict exists $activity $register]} continue
  incr flops_matched
  lassign [dict get $activity $register] density duty
  foreach output [get_pins -of_objects $cell -filter "direction == output"] {
    set pin_duty [expr {[get_property $output lib_pin_name] eq "QN" ? 1.0 - $duty : $duty}]
    sta::set_power_pin_activity $output $density $pin_duty
  }
}
puts "power estimate: $flops_matched of $flops registers and $clock_pins clock pins set from the RTL activity"
report_activity_annotation

# Clock branch of each cell
# A register belongs to the branch of the root gate behind its clock pin, and
# any other cell to the branch of its unit.
set root_branch {
  u_clk_rst/u_gate_lane/u_icg clk_lane
  u_clk_rst/u_gate_fec_enc/u_icg fec_encoder
  u_clk_rst/u_gate_fec_lane/u_icg fec_lane
  u_clk_rst/u_gate_smp/u_icg smp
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

proc clock_root {net} {
  global clock_driver
  for {set depth 0} {$depth < 4} {incr depth} {
    if {![dict exists $clock_driver $net]} { return "" }
    set gate [dict get $clock_driver $net]
    if {![string match */u_icg $gate]} { return $gate }
    set input [get_pins $gate/CLK]
    set parent [get_full_name [get_nets -of_objects $input]]
    if {![dict exists $clock_driver $parent] || ![string match */u_icg [dict get $clock_driver $parent]]} {
      return $gate
    }
    set net $parent
  }
  return ""
}

proc branch_of {cell} {
  global root_branch unit_branch
  set name [get_full_name $cell]
  if {[string match fakeregfile* [get_property $cell ref_name]]} { return macro }
  foreach clock [get_pins -quiet -of_objects $cell -filter "is_clock == 1"] {
    set net [get_nets -quiet -of_objects $clock]
    if {$net eq ""} continue
    set root [clock_root [get_full_name $net]]
    if {[dict exists $root_branch $root]} { return [dict get $root_branch $root] }
    if {[string match *u_mux_pclk* $root]} { return pclk }
  }
  foreach {pattern branch} $unit_branch {
    if {[string match $pattern $name]} { return $branch }
  }
  return top
}

# Power by branch
set scene [sta::cmd_scene]
set branches {clk_lane fec_encoder fec_lane smp pclk top macro}
set branch_of_cell [dict create]
foreach cell [get_cells *] { dict set branch_of_cell [get_full_name $cell] [branch_of $cell] }

proc branch_power {title} {
  global scene branches branch_of_cell
  set totals [dict create]
  foreach cell [get_cells *] {
    lassign [sta::instance_power $cell $scene] internal switching leakage total
    set branch [dict get $branch_of_cell [get_full_name $cell]]
    foreach key {internal switching leakage total} {
      dict update totals $branch,$key sum { set sum [expr {[info exists sum] ? $sum + [set $key] : [set $key]}] }
    }
    dict incr totals $branch,cells
  }
  set lines [list "## $title" [format "%-12s %7s %12s %12s %12s %12s" branch cells internal_mw switching_mw leakage_mw total_mw]]
  foreach branch $branches {
    if {![dict exists $totals $branch,cells]} { error "power estimate: no cells in branch $branch" }
    set row [list $branch [dict get $totals $branch,cells]]
    foreach key {internal switching leakage total} { lappend row [expr {1e3 * [dict get $totals $branch,$key]}] }
    lappend lines [format "%-12s %7d %12.4f %12.4f %12.4f %12.4f" {*}$row]
  }
  return [join $lines \n]
}

set report [open $::env(POWER_REPORT) w]
puts $report "# corner $corner, [dict size $activity] RTL bits, $flops_matched of $flops registers and $clock_pins clock pins set"
puts $report [branch_power "propagated activity"]

# Glitch-free bound
# Propagation adds the densities of the inputs of every XOR, which counts
# the glitches that a zero-delay simulation never makes. We hold each other
# output to one transition per cycle of its branch clock and report both.
set branch_rate {clk_lane 1.2e9 fec_encoder 0.6e9 fec_lane 0.6e9 smp 0.3e9 pclk 0.1e9 top 1.2e9 macro 1.2e9}
set capped {}
set outputs 0
foreach cell [get_cells *] {
  set limit [dict get $branch_rate [dict get $branch_of_cell [get_full_name $cell]]]
  foreach output [get_pins -of_objects $cell -filter "direction == output"] {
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

# Clock sinks by branch
# The trees are not built. Their pin load is reported per gate output so that
# the buffer power can be estimated beside the table.
puts $report "## clock sinks"
puts $report [format "%-48s %6s %10s" gate sinks pin_cap_ff]
foreach {net gate} $clock_driver {
  set sinks 0
  set capacitance 0.0
  foreach pin [load_pins [get_nets $net]] {
    incr sinks
    set port [get_property [get_cells -of_objects $pin] ref_name]/[get_property $pin lib_pin_name]
    set capacitance [expr {$capacitance + [get_property [lindex [get_lib_pins */$port] 0] capacitance]}]
  }
  puts $report [format "%-48s %6d %10.1f" $gate $sinks $capacitance]
}
close $report
puts [read [open $::env(POWER_REPORT)]]
report_power

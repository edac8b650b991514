# Timing model at one corner against the block's own port slacks (VIEWS, CORNER)
set views $::env(VIEWS)
set corner $::env(CORNER)
set design royston_ser
source $views/work/block_$corner.tcl

read_liberty $views/${design}_$corner.lib

# Wrapper with the block's ports
set netlist [open $views/$design.v]
set declarations {}
set connections {}
foreach line [split [read $netlist] \n] {
  if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([A-Za-z_]\w*);} $line -> direction range name]} {
    lappend declarations "  $direction $range$name;"
    lappend connections ".$name\($name\)"
  }
}
close $netlist
if {[llength $connections] < 10} { error "model check: no ports found in $views/$design.v" }
set wrapper [open $views/work/model_top.v w]
puts $wrapper "module model_top ([join [lmap item $connections { string range [lindex [split $item (] 1] 0 end-1 }] {, }]);"
puts $wrapper [join $declarations \n]
puts $wrapper "  $design block ([join $connections {, }]);"
puts $wrapper "endmodule"
close $wrapper
read_verilog $views/work/model_top.v
link_design model_top

# Wrapper constraints
# The block's functional budgets, each moved by the arrival of the register
# that the block's SDC counts it from, since the wrapper's clock reaches the
# block pin at 0 ps. views_check.tcl recorded those arrivals (early and late)
# with the block's slacks at the same corner.
lassign [dict get $references clk_lane] lane_early lane_late
lassign [dict get $references clk_smp] smp_early smp_late

# clk_lane
# Propagated, since with an ideal clock OpenSTA takes the model's insertion
# delay out of its arcs.
create_clock -name clk_lane -period 833.34 [get_ports clk_lane]
set_propagated_clock [get_clocks clk_lane]
set_clock_uncertainty -setup 25 [get_clocks clk_lane]
set_clock_uncertainty -hold 8 [get_clocks clk_lane]

# Group inputs
# The digitizer launches on its own clk_smp, a virtual clock in phase with
# the clk_lane edges that the align strobe picks. The rows are captured on
# the fourth clk_lane edge after the launch and held past the launch edge.
create_clock -name digitizer_smp -period 3333.36 -waveform {0 416.67}
set_clock_uncertainty -setup 100 -from [get_clocks digitizer_smp] -to [get_clocks clk_lane]
set_clock_uncertainty -hold 8 -from [get_clocks digitizer_smp] -to [get_clocks clk_lane]
set group_inputs [get_ports {grp_data[*] grp_valid[*] grp_fstart[*]}]
set_input_delay -clock digitizer_smp -max [expr {1650 + $smp_late}] $group_inputs
set_input_delay -clock digitizer_smp -min $smp_early $group_inputs
set_multicycle_path -setup -end 4 -from [get_clocks digitizer_smp] -to [get_clocks clk_lane]
set_multicycle_path -hold -end 3 -from [get_clocks digitizer_smp] -to [get_clocks clk_lane]

# Lane outputs and align strobe
set_output_delay -clock clk_lane -max [expr {330 - $lane_late}] [get_ports {lane_data[*]}]
set_output_delay -clock clk_lane -min [expr {-$lane_early}] [get_ports {lane_data[*]}]
set_input_delay -clock clk_lane -max [expr {375 + $lane_late}] [get_ports align_strobe]
set_input_delay -clock clk_lane -min $lane_early [get_ports align_strobe]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Comparison
# A timer does not derate the model's setup and hold arcs, which leaves the
# model up to about 5% of the clock insertion and path more optimistic than
# the block. 30 ps covers that at SS.
proc worst {ports side} {
  set paths [find_timing_paths -through [get_ports $ports] -path_delay $side]
  if {![llength $paths]} { error "model check: no $side path through $ports in the model" }
  return [get_property [lindex $paths 0] slack]
}
puts [format "%-8s %-6s %10s %10s %10s" interface check block_ps model_ps difference]
set failures 0
foreach {name ports} {group {grp_data[*] grp_valid[*] grp_fstart[*]} lane {lane_data[*]} strobe align_strobe} {
  foreach side {max min} check {setup hold} block [dict get $block_figures $name] {
    set model [worst $ports $side]
    set difference [expr {$model - $block}]
    puts [format "%-8s %-6s %+10.1f %+10.1f %+10.1f" $name $check $block $model $difference]
    if {abs($difference) > 30} { incr failures }
  }
}
if {$failures} { error "model check: $failures figures differ from the block's by more than 30 ps at $corner" }
puts "model check: the $corner model gives every figure within 30 ps of the block's"

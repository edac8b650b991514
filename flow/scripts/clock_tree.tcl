# Stage 6.1: clock trees, branch balance and setup repair at the slow corner
source flow/scripts/common.tcl
read_db $build/5_dpl.odb
read_libraries
set_dont_use_cells
read_constraints $sdc_func
source $platform/setRC.tcl
source flow/royston_ser/clock.tcl
set reports $build/reports
file delete $reports/cts_branches.txt

# Trees
# One tree for each clock gate output and for pclk. The root net that feeds
# the gates is left out: given it, the tree builder took the gates for macros
# and put 300 ps of delay cells ahead of the divided ones. The branches are
# balanced below instead.
if {$clock_cell_flavour ne ""} {
  set swapped 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    set name [inst_name $inst]
    if {![string match ICG* $master] && ![regexp {^u_clk_rst/u_mux_\w+/u_mux$} $name]} continue
    set target [regsub {_(R|L|SL)$} $master _$clock_cell_flavour]
    if {$target eq $master} continue
    replace_cell [get_cells $name] $target
    incr swapped
  }
  puts "clock: $swapped clock gates and muxes swapped to $clock_cell_flavour"
}
set macro_clocks [detach_macro_clocks]
repair_clock_inverters
set tree_nets {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} { lappend tree_nets [[[$inst findITerm GCLK] getNet] getName] }
}
lappend tree_nets [[[[find_inst u_clk_rst/u_mux_pclk/u_mux] findITerm Y] getNet] getName]
clock_tree_synthesis -clk_nets [join $tree_nets " "] -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_enable -repair_clock_nets -apply_ndr none -dont_use_dummy_load {*}$cts_args
attach_macro_clocks $macro_clocks
set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement

# Inner gates and branch balance
set clock_pins [branch_clock_pins]
estimate_parasitics -placement
report_branches "after the tree builder (ps, SS)" $clock_pins $reports/cts_branches.txt
advance_inner_gates $clock_pins
if {[info exists inner_gate_lead]} { retard_inner_gates $clock_pins $inner_gate_lead }
if {$advance_root_registers} { advance_root_registers $clock_pins }
detailed_placement
estimate_parasitics -placement
report_branches "after moving the inner gates up" $clock_pins $reports/cts_branches.txt
balance_branches $clock_pins
detailed_placement
estimate_parasitics -placement
report_branches "after branch balance" $clock_pins $reports/cts_branches.txt
balance_crossings $clock_pins
detailed_placement
estimate_parasitics -placement
report_branches "after the crossing registers" $clock_pins $reports/cts_branches.txt
if {[info exists clock_pin_slew_limit]} {
  repair_clock_pin_slew $clock_pins $clock_pin_slew_limit $clock_pin_reach
  detailed_placement
  estimate_parasitics -placement
  report_branches "after the clock pin slew repair" $clock_pins $reports/cts_branches.txt
}

# Port budgets from the built tree
set ::clock_tree_built 1
read_constraints $sdc_func
estimate_parasitics -placement
report_clock_timing $reports/cts_timing_before_repair.txt "after the tree, before repair (SS)"

# Setup repair
repair_design -slew_margin 10
repair_timing -setup -repair_tns 100
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_timing $reports/cts_timing_setup.txt "after setup repair (SS)"
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

global_connect
check_supplies
write_db $build/6_1_cts.odb

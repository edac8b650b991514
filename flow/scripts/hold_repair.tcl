# Stage 6.2 and 6.3: hold repair at the fast corner, in one mode a session
# (MODE func reads 6_1_cts.odb, MODE shift reads 6_2_hold.odb)
# With both corners in one session, the divided clocks take the slow corner's
# latency up to their gates at the fast corner too, which shows about 80 ps of
# false hold violation on every clk_fec and clk_smp path. Hold is therefore
# repaired in a session of its own with only the fast libraries loaded.
source flow/scripts/common.tcl
set mode $::env(MODE)
set stages {func {6_1_cts 6_2_hold} shift {6_2_hold 6_3_shift}}
lassign [dict get $stages $mode] start finish
read_db $build/$start.odb
foreach flavour $flavours {
  foreach lib [flavour_libs FF $flavour] { read_liberty $lib }
}
read_liberty $macro_lib
set_dont_use_cells
source $platform/setRC.tcl
source flow/royston_ser/clock.tcl
set ::clock_tree_built 1
# The port budgets take the register nearest the mean arrival as their
# reference when the constraints are read (constraints_after_parasitics)
if {$constraints_after_parasitics} { estimate_parasitics -placement }
read_constraints [dict get [list func $sdc_func shift $sdc_shift] $mode]
shift_mode_gates $mode
estimate_parasitics -placement
set reports $build/reports

if {$mode eq "shift"} {
  balance_pclk_for_shift [branch_clock_pins]
  detailed_placement
  estimate_parasitics -placement
}
report_clock_timing $reports/hold_${mode}_before_repair.txt "before hold repair ($mode, FF)"

# The margin is that of the repair on global-route parasitics, which catches
# what the routed wires take from here. Run 10's tree had 3,670 endpoints
# under a 20 ps margin here and 3,119 under 8 ps.
repair_timing -hold -hold_margin 12
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_timing $reports/hold_$mode.txt "after hold repair ($mode, FF)"
report_design_area

global_connect
check_supplies
write_db $build/$finish.odb

# Stage 6.2: hold repair at the fast corner
# With both corners in one session, the divided clocks take the slow corner's
# latency up to their gates at the fast corner too, which shows about 80 ps of
# false hold violation on every clk_fec and clk_smp path. Hold is therefore
# repaired in a session of its own with only the fast libraries loaded.
source flow/scripts/common.tcl
read_db $build/6_1_cts.odb
foreach flavour $flavours {
  foreach lib [flavour_libs FF $flavour] { read_liberty $lib }
}
read_liberty $macro_lib
set_dont_use_cells
source $platform/setRC.tcl
source flow/royston_ser/clock.tcl
set ::clock_tree_built 1
read_constraints $sdc_func
estimate_parasitics -placement
set reports $build/reports
report_clock_timing $reports/hold_timing_before_repair.txt "before hold repair (FF)"

# The margin covers the spread between this estimate and the extracted wires.
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_timing $reports/hold_timing.txt "after hold repair (FF)"
report_design_area

global_connect
check_supplies
write_db $build/6_2_hold.odb

# Stage 7.1 and 7.2: hold repair at the fast corner on global-route
# parasitics, in one mode a session (MODE func reads 7_grt.odb, MODE shift
# reads 7_1_hold.odb)
# Hold repaired on placement estimates lost up to 28 ps on the routed clock
# nets (an entry of the word FIFO against the encoder outputs, -8 ps at FF),
# and the global route's estimate already shows most of it.
source flow/scripts/common.tcl
set mode $::env(MODE)
set stages {func {7_grt 7_1_hold} shift {7_1_hold 7_2_hold}}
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
# reference when the constraints are read, so with
# constraints_after_parasitics they are read on the global route's
# parasitics. Read before them, on bare pins, run 18's shift-mode budgets
# took u_clk_rst/lane_enable_reg as their reference, and the APB outputs
# read +12.0 ps of hold at FF on 7_2_hold.odb; read after them, the
# reference was an encoder register and the same outputs read -34.6 ps.
# The routed database read -28.4 ps, at sign-off as in the flow.
proc read_mode_constraints {} {
  global mode sdc_func sdc_shift
  read_constraints [dict get [list func $sdc_func shift $sdc_shift] $mode]
  shift_mode_gates $mode
}
if {!$constraints_after_parasitics} { read_mode_constraints }
set reports $build/reports

set ::env(MIN_ROUTING_LAYER) $min_layer
set ::env(MAX_ROUTING_LAYER) $max_layer
set ::env(MIN_CLK_ROUTING_LAYER) M4
source $platform/fastroute.tcl
global_route -congestion_iterations 30
estimate_parasitics -global_routing
if {$constraints_after_parasitics} { read_mode_constraints }

# Scan inputs at the slow corner
# A scan input's hold check launches at the mean clock arrival and captures
# at its chain's head, and at SS the head's branch lies further behind that
# mean than at FF. This repair is at FF, so the scan inputs are given extra
# hold here, through a lower minimum input delay in this session only.
if {$mode eq "shift" && $scan_in_hold_extra > 0} {
  set_input_delay {*}$scan_outside -min [expr {-$scan_in_hold_extra}] [get_ports {scan_in[*]}]
}
report_clock_timing $reports/grt_hold_${mode}_before.txt "global route, before hold repair ($mode, FF)"

repair_timing -hold -hold_margin 12
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_hold_$mode.rpt
estimate_parasitics -global_routing
report_clock_timing $reports/grt_hold_$mode.txt "global route, after hold repair ($mode, FF)"
report_design_area
check_placement -verbose
write_db $build/$finish.odb

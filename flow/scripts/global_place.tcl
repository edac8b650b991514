# Stage 4: global placement
source flow/scripts/common.tcl
read_db $build/3_scan.odb
read_libraries
set_dont_use_cells
read_constraints $sdc_func

source $platform/setRC.tcl
set ::env(MIN_ROUTING_LAYER) $min_layer
set ::env(MAX_ROUTING_LAYER) $max_layer
set ::env(MIN_CLK_ROUTING_LAYER) M4
source $platform/fastroute.tcl
source flow/royston_ser/clock.tcl
check_macros

# Timing-driven mode diverged (GPL-0307) beside the encoder regions, so the
# placement is routability-driven only and repair follows it.
global_placement -density $place_density -routability_driven

estimate_parasitics -placement
global_connect
check_macros
check_supplies -floorplanning
check_constrained
report_worst_slack -max
report_tns
write_db $build/4_gpl.odb

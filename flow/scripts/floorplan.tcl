# Stage 2: floorplan
source flow/scripts/common.tcl
read_db $build/1_synth.odb
read_libraries
read_constraints $sdc_func

source flow/royston_ser/floorplan.tcl

check_macros
check_supplies
report_design_area
write_db $build/2_floorplan.odb

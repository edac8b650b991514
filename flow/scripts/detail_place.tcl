# Stage 5: port buffers, electrical repair and detailed placement
source flow/scripts/common.tcl
read_db $build/4_1_stitch.odb
read_libraries
set_dont_use_cells
read_constraints $sdc_func
source $platform/setRC.tcl
source flow/royston_ser/clock.tcl
estimate_parasitics -placement

# Port buffers and electrical repair
# scan_mode and scan_en are constants by case analysis in functional mode, and
# repair leaves constant nets alone. They are freed here so that their trees
# (every scan enable, every test enable) get buffered like any other net.
unset_case_analysis [get_ports {scan_mode scan_en}]
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R
repair_design
if {$place_repair_timing} {
  repair_timing -setup -repair_tns 100
}
if {$place_recover_power} {
  repair_timing -recover_power $place_recover_power
}

if {$place_spares} { source flow/scripts/spare_field.tcl }

detailed_placement
optimize_mirroring
check_placement -verbose
check_macros
global_connect
check_supplies
write_db $build/5_dpl.odb

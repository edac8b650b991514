# Stage 1: link the netlist and check the functional constraints
source flow/scripts/common.tcl
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $macro_lef
read_libraries
read_verilog $build/synth.v
link_design $design

read_constraints $sdc_func
check_constrained
write_db $build/1_synth.odb

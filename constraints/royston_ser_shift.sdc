# royston_ser scan shift mode, in ps and fF

# Mode
# Shift: the clock muxes select scan_clk, every gate is held open by its
# test enable and every scan flop takes its scan input.
set_case_analysis 1 [get_ports {scan_mode scan_en}]

# scan_clk
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# On-chip variation
# The SRAM has only a typical view, so it gets 10% instead of 5%.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# Drivers and loads
# As in functional mode: a BUFx4 drives every input, 4 fF on the lane
# outputs toward the PHY and 3 fF on the others.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [get_ports {lane_data[*]}]
set_load 3 [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[*]}]

# Scan ports, from the mean clock arrival at the chain ends
source /opt/signoff/sdc.tcl
set scan_outside [at_mean_arrival scan_clk]
set_input_delay {*}$scan_outside -max 3000 [get_ports {scan_in[*]}]
set_input_delay {*}$scan_outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$scan_outside -max 3000 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_outside -min 0 [get_ports {scan_out[*]}]

# Functional ports
# The tester drives and strobes them on scan_clk like the scan ports. The
# outputs toggle with the shifted data.
set functional_inputs [get_ports {grp_data[*] grp_valid[*] grp_fstart[*] align_strobe apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set_input_delay {*}$scan_outside -max 3000 $functional_inputs
set_input_delay {*}$scan_outside -min 0 $functional_inputs
set functional_outputs [get_ports {lane_data[*] apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$scan_outside -max 3000 $functional_outputs
set_output_delay {*}$scan_outside -min 0 $functional_outputs

# royston_ser block settings, read by every stage (yosys and openroad)

set design royston_ser
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set build build/flow
if {[info exists ::env(FLOW_BUILD)]} { set build $::env(FLOW_BUILD) }

# Library flavours
# The first flavour gives the flops, clock gates and clock buffers. Logic maps
# to RVT and LVT only, and SLVT is left to timing repair, to keep its share low.
set flavours {R L SL}
set synth_flavours {R L}
set flavour_names {R RVT L LVT SL SLVT}

proc flavour_libs {corner flavour} {
  global lib_dir flavour_names
  set vt [dict get $flavour_names $flavour]
  set libs {}
  foreach group {AO INVBUF OA SIMPLE} stamp {211120 220122 211120 211120} {
    lappend libs $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${stamp}.lib.gz
  }
  lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  return $libs
}

set libs_ss {}
foreach flavour $flavours { lappend libs_ss {*}[flavour_libs SS $flavour] }
set synth_libs_ss {}
foreach flavour $synth_flavours { lappend synth_libs_ss {*}[flavour_libs SS $flavour] }
set seq_lib_ss [lindex [flavour_libs SS [lindex $flavours 0]] end]

set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach flavour $flavours { lappend cell_lefs $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef }

# SRAM macro, typical view only
set macro fakeregfile_64x64
set macro_lef $platform/lef/$macro.lef
set macro_lib $lib_dir/$macro.lib

# Synthesis
# DFFHQx4 has no scan twin and the xp/x1p sizes crowd the lower metals.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}
set tie_high {TIEHIx1_ASAP7_75t_R H}
set tie_low {TIELOx1_ASAP7_75t_R L}
# The encoders keep their own hierarchy through mapping, beside the units.
set keep_modules {rs_encoder}
# ABC aims at the clk_fec period, where the encoders and lane logic sit.
set abc_delay_ps 1600
set abc_driver BUFx2_ASAP7_75t_R
set abc_load_ff 3.9

# Constraints by mode
set sdc_func constraints/royston_ser_func.sdc
set sdc_shift constraints/royston_ser_shift.sdc
# The flow's own fault tests read a damaged copy in place of the committed file
if {[info exists ::env(SDC_FUNC)]} { set sdc_func $::env(SDC_FUNC) }

# Layers and placement
set min_layer M2
set max_layer M7
set row_height 0.27
# Above the encoder regions' own density, which gpl can't go below
set place_density 0.70

# Setup repair and power recovery at placement, with ideal clocks (2.0 only)
set place_repair_timing 0
set place_recover_power 0
set place_spares 0

# Clock tree: the flavour of the clock gates and scan clock muxes, and
# arguments added to the tree builder's (2.0 only)
set clock_cell_flavour ""
set cts_args {}
set advance_root_registers 0
set releaf_lane_crossings 0

# Leakage recovery on the routed database: the setup slack (ps) above which
# a cell goes one flavour slower, or empty for none (2.0 only)
set eco_recover_margin ""

# Hold repair sessions read the constraints after the parasitics, so that
# the port budgets count from the register nearest the mean arrival on
# those parasitics rather than on bare pins (2.0 only)
set constraints_after_parasitics 0

# The mean that the pclk branch is balanced to in shift mode: lane (the
# clk_lane branch's, by arrival_max_rise) or all (every register's clock
# arrival, which the shift-mode port budgets count from; 2.0 only)
set pclk_shift_reference lane

# Clock skew swaps on the routed database at SS: the domain and crossing
# skew (ps) that the leaf buffers' flavour swaps aim for, or empty for none
# (2.0 only)
set eco_clock_skew_target ""

# Routed hold at FF: a register endpoint whose data path has no cell left
# to slow has the clock cells ahead of it swapped faster (2.0 only)
set eco_hold_clock_cells 0

# Extra hold (ps) on the scan input paths in the shift-mode repair at global
# route, for the slow corner, where no stage repairs shift mode (2.1 only)
set scan_in_hold_extra 0

# Slew (ps at SS, extracted) that a clock skew swap may leave at the clock
# pins behind the swapped cell, or empty for no bound (2.1 only)
set eco_clock_slew_ceiling ""

# A clock pin move for slew also stands when its new arrival lies within the
# span of its branch's other pins (2.2 only)
set clock_pin_move_in_span 0

# A later release's settings, read over these
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
  foreach settings $::env(FLOW_SETTINGS) { source $settings }
}

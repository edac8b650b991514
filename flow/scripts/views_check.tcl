# Hand-off set in a plain sta at one corner and mode (VIEWS, CORNER, MODE, PLATFORM)
set views $::env(VIEWS)
set corner $::env(CORNER)
set mode $::env(MODE)
set lib_dir $::env(PLATFORM)/lib/NLDM
set design royston_ser

# Libraries
# Only the kit's Liberty and the views are read, nothing of the flow or of
# the sign-off installation.
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} stamp {211120 220122 211120 211120} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${stamp}.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $lib_dir/fakeregfile_64x64.lib

read_verilog $views/$design.v
link_design $design
read_spef $views/${design}_$corner.spef
report_parasitic_annotation

# Strict queries
# A query that matches nothing stops the check, since the timer would
# otherwise drop the constraint with a warning only. The timer's own warning
# is turned off with -quiet, because it fails inside a wrapper when it looks
# for the SDC line.
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
proc strict_query {command args} {
  set found [uplevel 1 [list ::plain_$command -quiet {*}$args]]
  if {![llength $found]} { error "views check: $command $args matches nothing" }
  return $found
}
foreach command $queries {
  rename ::$command ::plain_$command
  interp alias {} ::$command {} strict_query $command
}

# The spare flops of release 1.1 have their clock pins tied low, so they are
# the only registers that may see no clock.
proc check_mode {} {
  if {![check_setup -verbose -unconstrained_endpoints -multiple_clock -loops -generated_clocks]} {
    error "views check: unconstrained endpoints, loops or broken generated clocks"
  }
  set spares 0
  foreach pin [all_registers -clock_pins] {
    if {[llength [get_property $pin clocks]] > 0} continue
    if {![string match spare_* [get_full_name $pin]]} { error "views check: no clock at [get_full_name $pin]" }
    incr spares
  }
  puts "views check: $spares spare flop clock pins, tied low, see no clock"
}

# Constraints
# OpenSTA drops the rising CLK to GCLK arc of a clock gate whose SE is held
# at 1, which leaves the gated registers unclocked in shift mode. The gates'
# SE pins are taken as 0 for the check, as the flow's own check does, and
# their ENA pins are free, so the clock passes as it does on silicon.
read_sdc $views/${design}_$mode.sdc
if {$mode eq "shift"} {
  set_case_analysis 0 [get_pins -of_objects [get_cells * -filter {ref_name =~ ICG*}] -filter {direction == input && name == SE}]
}
check_mode
puts "views check: $mode constraints read at $corner, every endpoint constrained and every register but the spares clocked"

# Block figures at the ports, for the model check
proc worst {ports side} {
  set paths [find_timing_paths -through [get_ports $ports] -path_delay $side]
  if {![llength $paths]} { error "views check: no $side path through $ports" }
  return [get_property [lindex $paths 0] slack]
}

proc record_block_figures {views design corner} {
  set figures {}
  foreach {name ports} {group {grp_data[*] grp_valid[*] grp_fstart[*]} lane {lane_data[*]} strobe align_strobe} {
    dict set figures $name [list [worst $ports max] [worst $ports min]]
  }
  set references {}
  set sdc [open $views/${design}_func.sdc]
  foreach {all clock pin} [regexp -all -inline {\-clock \[get_clocks \{(\w+)\}\] -max -add_delay -reference_pin \[get_pins \{([^\}]+)\}\]} [read $sdc]] {
    dict set references $clock [list [get_property [get_pins $pin] arrival_min_rise] [get_property [get_pins $pin] arrival_max_rise]]
  }
  close $sdc
  file mkdir $views/work
  set record [open $views/work/block_$corner.tcl w]
  puts $record [list set block_figures $figures]
  puts $record [list set references $references]
  close $record
  puts "views check: block figures at $corner $figures, references $references"
}

if {$mode eq "func"} { record_block_figures $views $design $corner }

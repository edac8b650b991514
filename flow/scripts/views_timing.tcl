# SPEF and Liberty of the final database at one corner (DATABASE, CORNER, VIEWS)
source flow/scripts/common.tcl
read_db $::env(DATABASE)
set corner $::env(CORNER)
set views $::env(VIEWS)

# Libraries of this corner alone
# With both corners in one session the fast model took the slow
# clock-to-output, which hides hold at the top, so each corner has a session
# of its own.
foreach flavour $flavours {
  foreach lib [flavour_libs $corner $flavour] { read_liberty $lib }
}
read_liberty $macro_lib

# Parasitics
# The kit's extraction rules hold a single model, so both corners get the
# same wire RC and differ in their cell libraries only.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef $views/${design}_$corner.spef
write_spef $spef
read_spef $spef
report_parasitic_annotation

# Constraints of the model
# Only the functional mode's case analysis, its port clocks and the
# exceptions from ports (the asynchronous resets, which then get no hold arc)
# are kept.
# write_timing_model sets port delays, loads and derates aside, and it adds
# the clock port's driving cell to every arc, so set_driving_cell is left out
# and the top counts its own driver once. The generated clocks are left out
# too. Every register is then timed against the clk_lane pin through the root
# gates, and the group inputs get setup and hold arcs on the clk_lane edge on
# which clk_smp rises, where they would otherwise get none.
set source [open $sdc_func]
set lines [split [read $source] \n]
close $source
set kept {}
foreach line $lines {
  if {![regexp {^\s*(set_case_analysis|create_clock)\M} $line] &&
      ![regexp {^\s*(set_max_delay|set_false_path)\M.* -from \[get_ports [^]]+\]$} $line]} continue
  if {[string index $line end] eq "\\"} { error "views: a kept command runs on to the next line: $line" }
  lappend kept $line
}
set clocks {}
foreach line $kept {
  if {[regexp {create_clock -name (\S+)} $line -> name]} { lappend clocks $name }
}
if {[lsort $clocks] ne {clk_lane pclk}} { error "views: expected the port clocks clk_lane and pclk in $sdc_func, found $clocks" }
file mkdir $views/work
set sdc_model $views/work/model_func_$corner.sdc
set copy [open $sdc_model w]
puts $copy "# Model constraints: the case analysis, port clocks and port exceptions of $sdc_func"
puts $copy [join $kept \n]
puts $copy {set_propagated_clock [all_clocks]}
close $copy
puts "views: [llength $kept] of [llength $lines] lines of $sdc_func kept for the model"

set ::clock_tree_built 1
read_constraints $sdc_model

# Timing model
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib

# Constraints of one mode with the port budgets resolved (DATABASE, MODE, VIEWS)
source flow/scripts/common.tcl
read_db $::env(DATABASE)
set mode $::env(MODE)
set views $::env(VIEWS)
read_libraries
read_spef $views/${design}_SS.spef

# Port budgets
# The committed SDC places each budget at the register nearest its clock's
# mean arrival, which a helper of the sign-off installation finds on the
# layout, here at SS. write_sdc names that register as -reference_pin in
# every delay, so the written file reads in any timer without the helper.
set ::clock_tree_built 1
read_constraints [dict get [list func $sdc_func shift $sdc_shift] $mode]

# Shift mode
# The gates held open by scan_mode pass no edge in OpenSTA, so the budgets are
# resolved with scan_mode free, over every register as the sign-off command
# counts them, and the case analysis is put back before writing.
if {$mode eq "shift"} {
  shift_mode_gates shift
  set_case_analysis 1 [get_ports scan_mode]
}

set written $views/work/${design}_$mode.sdc
write_sdc -no_timestamp $written
set source [open $written]
set text [read $source]
close $source
if {[string match *at_mean_arrival* $text] || [string match */opt/signoff* $text]} {
  error "views: the written $mode constraints still refer to the helper"
}
set references [lsort -unique [lmap {all pin} [regexp -all -inline {\-reference_pin \[get_pins \{([^\}]+)\}\]} $text] { set pin }]]
if {![llength $references]} { error "views: no port budget in the $mode constraints was resolved" }
puts "views: $mode budgets resolved at [join $references {, }]"
set sdc [open $views/${design}_$mode.sdc w]
puts $sdc "# royston_ser $mode mode, in ps and fF, port budgets resolved on the final layout"
puts -nonewline $sdc $text
close $sdc

# Constraint check of one mode on a stage's database
source flow/scripts/common.tcl
read_db $::env(DATABASE)
read_libraries
set mode $::env(MODE)
read_constraints [set sdc_$mode]

# OpenSTA drops the rising CLK to GCLK arc of an ICG whose SE is a constant 1,
# because the cell's conditional arcs carry only the fall. In shift mode we
# therefore take the gates' SE pins as 0 for this check; their ENA pins are
# free, so the clock passes as it does on silicon.
if {$mode eq "shift"} {
  set_case_analysis 0 [get_pins -hierarchical */u_icg/SE]
}
check_constrained
puts "constraints: $mode mode clean"

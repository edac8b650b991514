# Stage 11: the release 1.2 netlist change on the 1.1 database, by metal alone
source flow/scripts/common.tcl
read_db $::env(BASE)
read_libraries
set block [ord::get_db_block]

source eco/f1.tcl

# Nets whose pins changed lose their wires, which eco/route.tcl lays again
foreach name $::eco_route_nets {
  set net [$block findNet $name]
  if {[$net getSigType] eq "CLOCK"} { error "eco: clock net $name would be rerouted" }
  set wire [$net getWire]
  if {$wire ne "NULL" && $wire ne ""} { odb::dbWire_destroy $wire }
}

check_placement -verbose
write_db $build/10_edit.odb

set file [open $build/route_nets.txt w]
puts $file [join $::eco_route_nets "\n"]
close $file

set file [open $build/spares_used.txt w]
puts $file [join [lsort $::eco_spares_used] "\n"]
close $file

# Stage 10: the release 1.1 netlist change and the spare field on the 1.0 database
source flow/scripts/common.tcl
read_db $::env(BASE)
read_libraries
set block [ord::get_db_block]

source eco/place.tcl
set ::eco_removed_fillers {}

# Netlist change, each new cell in the free sites nearest the logic it joins
source eco/r26.tcl
foreach item $::eco_placement {
  lassign $item name x y
  eco_place [$block findInst $name] $x $y
}

# Spare field
source eco/spares.tcl

# Nets whose pins changed lose their wires, which eco/route.tcl lays again
foreach name $::eco_route_nets {
  set net [$block findNet $name]
  if {$net eq "NULL" || $net eq ""} { error "eco: net $name is missing" }
  if {[$net getSigType] eq "CLOCK"} { error "eco: clock net $name would be rerouted" }
  set wire [$net getWire]
  if {$wire ne "NULL" && $wire ne ""} { odb::dbWire_destroy $wire }
}

check_placement -verbose
write_db $build/10_edit.odb

set file [open $build/route_nets.txt w]
puts $file [join $::eco_route_nets "\n"]
close $file

# Fillers taken out, for the record
set file [open $build/removed_fillers.txt w]
puts $file [join [lsort $::eco_removed_fillers] "\n"]
close $file

puts "eco edit: [llength $::eco_cells] cells of the change, [llength $::eco_removed_fillers] fillers taken out,\
  [llength $::eco_route_nets] nets to route"

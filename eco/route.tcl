# Stage 10.1: route the ECO's nets with every other wire held
#
# The stock router reroutes neighbours and clock trunks whatever their wire
# type, but it routes only nets that have route guides. So the global router
# gives guides to every net, every net but the ECO's loses them again, and
# the detailed router then lays only the ECO's nets while it checks every
# rule against the held wires, which it treats as fixed. eco/held_wires.py
# then holds every other wire to the edited database.
source flow/scripts/common.tcl
read_db $build/10_edit.odb
set reports $build/reports
set block [ord::get_db_block]

set routed [split [string trim [read [open $build/route_nets.txt]]] "\n"]
foreach name $routed {
  if {[$block findNet $name] eq "NULL"} { error "eco route: net $name is missing" }
}

set_routing_layers -signal $min_layer-$max_layer
set_global_routing_layer_adjustment $min_layer-$max_layer 0.25
global_route -congestion_report_file $reports/eco_congestion.rpt -verbose

set cleared 0
foreach net [$block getNets] {
  if {[lsearch -exact $routed [$net getName]] >= 0} continue
  $net clearGuides
  incr cleared
}
puts "eco route: guides kept on [llength $routed] nets, taken off $cleared"

detailed_route -output_drc $reports/eco_route_drc.rpt -droute_end_iter 32 -verbose 1
set violations 0
set file [open $reports/eco_route_drc.rpt]
while {[gets $file line] >= 0} {
  if {[string match "violation type:*" $line]} { incr violations }
}
close $file
if {$violations > 0} { error "eco route: $violations violations left, see $reports/eco_route_drc.rpt" }
write_db $build/8_route.odb

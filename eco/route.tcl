# ECO routing in the scratch session: only the ECO's nets are regular nets here
set_thread_count $::env(THREADS)
foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(HELD)

set_routing_layers -signal M2-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_report_file $::env(REPORTS)/eco_congestion.rpt -verbose
detailed_route -output_drc $::env(REPORTS)/eco_route_drc.rpt -droute_end_iter 32 -verbose 1
write_db $::env(ROUTED)

# Stage 6: timing at the slow corner after placement
source flow/scripts/common.tcl
read_db $build/5_dpl.odb
read_libraries
read_constraints $sdc_func
source $platform/setRC.tcl
source flow/royston_ser/clock.tcl
estimate_parasitics -placement

# WNS, TNS and hold by capturing clock, and the worst paths of each
set summary [open $build/reports/timing_summary.txt w]
puts $summary [format "%-10s %10s %10s %10s %8s" clock setup_wns setup_tns hold_wns failing]
set names {}
foreach clock [all_clocks] { lappend names [get_name $clock] }
foreach name [lsort -unique $names] {
  set clock [get_clocks $name]
  set violators [find_timing_paths -path_delay max -to $clock -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
  set tns 0.0
  foreach path $violators { set tns [expr {$tns + [get_property $path slack]}] }
  set worst [find_timing_paths -path_delay max -to $clock]
  set wns [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : 0.0}]
  set worst_hold [find_timing_paths -path_delay min -to $clock]
  set hold [expr {[llength $worst_hold] ? [get_property [lindex $worst_hold 0] slack] : 0.0}]
  puts $summary [format "%-10s %10.1f %10.1f %10.1f %8d" $name $wns $tns $hold [llength $violators]]
  report_checks -path_delay max -to $clock -group_path_count 5 -fields {slew cap fanout} -digits 1 \
    > $build/reports/timing_paths_$name.txt
}
close $summary
puts [read [open $build/reports/timing_summary.txt]]

report_wns
report_tns
report_checks -path_delay max -group_path_count 3 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

# Hold endpoints and hold buffers by clock pair and endpoint pin
# DATABASE, MODE (func or shift), MARGIN in ps; FF corner alone loaded.
source flow/scripts/common.tcl
read_db $::env(DATABASE)
foreach flavour $flavours {
  foreach lib [flavour_libs FF $flavour] { read_liberty $lib }
}
read_liberty $macro_lib
source $platform/setRC.tcl
set mode $::env(MODE)
set ::clock_tree_built 1
read_constraints [dict get [list func $sdc_func shift $sdc_shift] $mode]
shift_mode_gates $mode
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}
set margin $::env(MARGIN)

# Endpoints under the margin
set paths [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -slack_max $margin]
set counts [dict create]
set needed [dict create]
set worst [dict create]
foreach path $paths {
  set pin [get_property $path endpoint]
  set port [file tail [get_full_name $pin]]
  if {[string first / [get_full_name $pin]] < 0} { set port port }
  set start_clock [get_property $path startpoint_clock]
  set end_clock [get_property $path endpoint_clock]
  set launch [expr {$start_clock eq "" ? "none" : [get_name $start_clock]}]
  set capture [expr {$end_clock eq "" ? "none" : [get_name $end_clock]}]
  set missing [expr {$margin - [get_property $path slack]}]
  if {[string match *_in* $port] || [string match {*\[*} $port]} { set port sram }
  set key "$launch $capture $port"
  dict incr counts $key
  set total [expr {[dict exists $needed $key] ? [dict get $needed $key] : 0.0}]
  dict set needed $key [expr {$total + $missing}]
  if {![dict exists $worst $key] || $missing > [dict get $worst $key]} { dict set worst $key $missing }
}
puts [format "hold breakdown: %s, FF, margin %s ps, %d endpoints under the margin" $mode $margin [llength $paths]]
puts [format "%-10s %-10s %-8s %9s %12s %12s" launch capture pin endpoints missing_ps worst_ps]
foreach key [lsort [dict keys $counts]] {
  puts [format "%-10s %-10s %-8s %9d %12.0f %12.1f" {*}$key [dict get $counts $key] [dict get $needed $key] [dict get $worst $key]]
}

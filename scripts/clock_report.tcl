# Clock insertion delay and skew per domain and at the two binding crossings
# Environment: DATABASE (after the clock tree), CORNER (SS or FF), optional SPEF
# Limits: insertion 350 ps on clk_lane and 420 ps on clk_fec and clk_smp, skew 80 ps
source flow/royston_ser/setup.tcl
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
foreach name {DATABASE CORNER} {
  if {![info exists ::env($name)]} { error "clock report: $name is not set" }
}
set corner $::env(CORNER)
if {$corner ni {SS FF}} { error "clock report: CORNER must be SS or FF" }
if {![file exists $::env(DATABASE)]} { error "clock report: $::env(DATABASE) is missing" }

read_db $::env(DATABASE)
foreach flavour $flavours {
  foreach lib [flavour_libs $corner $flavour] { read_liberty $lib }
}
read_liberty $macro_lib
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]

set failures 0
proc verdict {item passed detail} {
  global failures
  if {!$passed} { incr failures }
  puts [format "%-4s  %s: %s" [expr {$passed ? "PASS" : "FAIL"}] $item $detail]
}

# Latest arrival of the rising clock edge at each clock pin, from the clk_lane port
proc arrivals {pins} {
  set values {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
      error "clock report: no clock arrival at [get_full_name $pin]"
    }
    lappend values $arrival
  }
  if {![llength $values]} { error "clock report: no clock pins" }
  return [lsort -real $values]
}

proc spread {values} { return [expr {[lindex $values end] - [lindex $values 0]}] }

# Domains
# Each register clock pin is binned by the clock that reaches it. The FIFO macros' clock pins
# belong to clk_smp, as the registers there do.
set domain_pins {clk_lane {} clk_fec {} clk_smp {}}
foreach pin [concat [all_registers -clock_pins] [get_pins -hierarchical */u_macro/*clk]] {
  set clocks [get_full_name [get_property $pin clocks]]
  if {[llength $clocks] > 1} { error "clock report: [get_full_name $pin] sees several clocks: $clocks" }
  if {[dict exists $domain_pins $clocks]} { dict lappend domain_pins $clocks $pin }
}
set limits {clk_lane 350 clk_fec 420 clk_smp 420}
foreach clock {clk_lane clk_fec clk_smp} {
  set values [arrivals [dict get $domain_pins $clock]]
  set limit [dict get $limits $clock]
  set insertion [lindex $values end]
  verdict "$clock insertion" [expr {$insertion <= $limit}] \
    [format "%.1f ps at %s over %d clock pins, limit %d ps" $insertion $corner [llength $values] $limit]
  verdict "$clock skew" [expr {[spread $values] <= 80}] \
    [format "%.1f ps (%.1f to %.1f), limit 80 ps" [spread $values] [lindex $values 0] $insertion]
}

# Crossing endpoints
# Row hand-off: the aligner's hand-off registers (clk_smp) against the frame builder's row
# registers (clk_fec). Gearbox: the lane word registers (clk_fec) against the gearbox output
# registers (clk_lane). Skew is the widest gap between a launch and a capture clock pin.
proc crossing {name launch capture} {
  set launch_values [arrivals $launch]
  set capture_values [arrivals $capture]
  set early [expr {[lindex $capture_values end] - [lindex $launch_values 0]}]
  set late [expr {[lindex $launch_values end] - [lindex $capture_values 0]}]
  set skew [expr {max(abs($early), abs($late))}]
  verdict "$name skew" [expr {$skew <= 80}] \
    [format "%.1f ps between %d launch and %d capture pins, limit 80 ps" $skew [llength $launch] [llength $capture]]
}

crossing "row hand-off" \
  [get_pins -hierarchical {u_aligner/row_*_reg/CLK u_aligner/frame_index*_reg/CLK u_aligner/group_status*_reg/CLK}] \
  [get_pins -hierarchical {u_frame_builder/current*_reg/CLK}]
crossing "gearbox" \
  [get_pins -hierarchical {g_lane*u_lane_tx/lane_word*_reg/CLK}] \
  [get_pins -hierarchical {g_lane*u_gearbox/lane_data*_reg/CLK}]

puts "clock report: $failures failures at $corner"
if {$failures} { exit 1 }

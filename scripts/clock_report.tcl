# Clock insertion delay and skew per domain and at every crossing endpoint
# Environment: DATABASE (after the clock tree), CORNER (SS or FF), optional SPEF, and
# SKEW_LIMIT, which may lower the 80 ps skew limit to see the check fail but never raise it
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

set skew_limit 80
if {[info exists ::env(SKEW_LIMIT)]} {
  if {![string is double -strict $::env(SKEW_LIMIT)] || $::env(SKEW_LIMIT) > 80} {
    error "clock report: SKEW_LIMIT=$::env(SKEW_LIMIT) is not a figure at or below 80 ps"
  }
  set skew_limit $::env(SKEW_LIMIT)
}

set failures 0
proc verdict {item passed detail} {
  global failures
  if {!$passed} { incr failures }
  puts [format "%-4s  %s: %s" [expr {$passed ? "PASS" : "FAIL"}] $item $detail]
}

# Latest arrival of the rising clock edge at each clock pin, from the clk_lane port
proc arrivals {pins} { return [lsort -real [pin_arrivals $pins]] }
proc pin_arrivals {pins} {
  set values {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
      error "clock report: no clock arrival at [get_full_name $pin]"
    }
    lappend values $arrival
  }
  if {![llength $values]} { error "clock report: no clock pins" }
  return $values
}

proc spread {values} { return [expr {[lindex $values end] - [lindex $values 0]}] }

# Domains
# Each register clock pin is binned by the clock that reaches it. The FIFO macros' clock pins
# belong to clk_smp, as the registers there do.
# A spare flop has its clock pin tied low and sees no clock; any other
# register without a clock stops the report.
set domain_pins {clk_lane {} clk_fec {} clk_smp {}}
set unclocked 0
foreach pin [concat [all_registers -clock_pins] [get_pins -hierarchical */u_macro/*clk]] {
  set pin_clocks [get_property $pin clocks]
  if {[llength $pin_clocks] == 0} {
    if {![string match spare_* [get_full_name $pin]]} { error "clock report: no clock at [get_full_name $pin]" }
    incr unclocked
    continue
  }
  set clocks [get_full_name $pin_clocks]
  if {[llength $clocks] > 1} { error "clock report: [get_full_name $pin] sees several clocks: $clocks" }
  if {[dict exists $domain_pins $clocks]} { dict lappend domain_pins $clocks $pin }
}
if {$unclocked > 0} { puts "NOTE  $unclocked spare flop clock pins, tied low, are left out" }
set limits {clk_lane 350 clk_fec 420 clk_smp 420}
foreach clock {clk_lane clk_fec clk_smp} {
  set values [arrivals [dict get $domain_pins $clock]]
  set limit [dict get $limits $clock]
  set insertion [lindex $values end]
  verdict "$clock insertion" [expr {$insertion <= $limit}] \
    [format "%.1f ps at %s over %d clock pins, limit %d ps" $insertion $corner [llength $values] $limit]
  verdict "$clock skew" [expr {[spread $values] <= $skew_limit}] \
    [format "%.1f ps (%.1f to %.1f), limit %s ps" [spread $values] [lindex $values 0] $insertion $skew_limit]
}

# Crossing endpoints
# Row hand-off: the aligner's hand-off registers (clk_smp) against the frame builder's row
# registers (clk_fec). Gearbox: the lane word registers (clk_fec) against the gearbox output
# registers (clk_lane). Skew is the widest gap between a launch and a capture clock pin.
proc crossing {name launch capture} {
  global skew_limit
  set launch_values [arrivals $launch]
  set capture_values [arrivals $capture]
  set early [expr {[lindex $capture_values end] - [lindex $launch_values 0]}]
  set late [expr {[lindex $launch_values end] - [lindex $capture_values 0]}]
  set skew [expr {max(abs($early), abs($late))}]
  verdict "$name skew" [expr {$skew <= $skew_limit}] \
    [format "%.1f ps between %d launch and %d capture pins, limit %s ps" $skew [llength $launch] [llength $capture] $skew_limit]
}

crossing "row hand-off" \
  [get_pins -hierarchical {u_aligner/row_*_reg/CLK u_aligner/frame_index*_reg/CLK u_aligner/group_status*_reg/CLK}] \
  [get_pins -hierarchical {u_frame_builder/current*_reg/CLK}]
crossing "gearbox" \
  [get_pins -hierarchical {g_lane*u_lane_tx/lane_word*_reg/CLK}] \
  [get_pins -hierarchical {g_lane*u_gearbox/lane_data*_reg/CLK}]

# Crossings by clock pair
# Every endpoint with a timed path between two of the three core clocks, as the timer finds
# them. Each launching register is queried on its own, because the worst path to an endpoint
# need not come from the register whose clock pin sets the skew. The difference is the launch
# clock pin's latest arrival less the capture clock pin's, as in the domain rows above.
set pin_clock {}
dict for {clock pins} $domain_pins {
  foreach pin $pins { dict set pin_clock [get_full_name $pin] $clock }
}
set pin_arrival {}
dict for {clock pins} $domain_pins {
  foreach pin $pins arrival [pin_arrivals $pins] { dict set pin_arrival [get_full_name $pin] $arrival }
}

# Netlist fan-in of each capture domain, so that a pair the design has but the timer
# leaves untimed is a failure rather than an empty row
set netlist_pairs {}
foreach capture {clk_lane clk_fec clk_smp} {
  set data_pins [all_registers -clock $capture -data_pins]
  foreach start [get_fanin -to $data_pins -startpoints_only -flat -trace_arcs enabled] {
    set name [get_full_name $start]
    if {![dict exists $pin_clock $name]} continue
    set launch [dict get $pin_clock $name]
    if {$launch ne $capture} { dict set netlist_pairs "$launch $capture" 1 }
  }
}

set crossing_rows {}
foreach launch {clk_lane clk_fec clk_smp} {
  foreach capture {clk_lane clk_fec clk_smp} {
    if {$launch eq $capture} continue
    set item "$launch to $capture crossing skew"

    # Endpoints, then every launching register of them
    set paths [find_timing_paths -path_delay max -from [get_clocks $launch] -to [get_clocks $capture] \
      -group_path_count 1000000 -endpoint_path_count 1]
    set endpoints [lmap path $paths {get_property $path endpoint}]
    if {![llength $endpoints]} {
      if {[dict exists $netlist_pairs "$launch $capture"]} {
        verdict $item 0 "no timed path, though the netlist joins the two clocks"
      } else {
        puts [format "%-4s  %s: %s" NONE $item "no path in the netlist or the timer"]
      }
      continue
    }
    set starts {}
    foreach start [get_fanin -to $endpoints -startpoints_only -flat -trace_arcs enabled] {
      set name [get_full_name $start]
      if {[dict exists $pin_clock $name] && [dict get $pin_clock $name] eq $launch} { lappend starts $start }
    }

    # Path objects last only until the next query, so each is read at once
    set count 0
    set reached {}
    set skipped {}
    set late {-1e9 {} {} {}}
    set early {-1e9 {} {} {}}
    foreach start $starts {
      set launch_pin [get_full_name $start]
      set ends {}
      foreach path [find_timing_paths -path_delay max -from $start -to [get_clocks $capture] \
                      -group_path_count 1000000 -endpoint_path_count 1] {
        set clock_pin [get_property $path endpoint_clock_pin]
        if {$clock_pin ne "" && $clock_pin ne "NULL"} { set clock_pin [get_full_name $clock_pin] }
        lappend ends [get_full_name [get_property $path endpoint]] $clock_pin
      }
      foreach {endpoint capture_pin} $ends {
        if {![dict exists $pin_arrival $capture_pin]} {
          dict set skipped $endpoint 1
          continue
        }
        set difference [expr {[dict get $pin_arrival $launch_pin] - [dict get $pin_arrival $capture_pin]}]
        incr count
        dict set reached $endpoint 1
        if {$difference > [lindex $late 0]} { set late [list $difference $launch_pin $capture_pin $endpoint] }
        if {-$difference > [lindex $early 0]} { set early [list [expr {-$difference}] $launch_pin $capture_pin $endpoint] }
      }
    }
    if {!$count} {
      verdict $item 0 "[llength $endpoints] timed endpoints but no register pair was read back"
      continue
    }
    set worst [expr {[lindex $late 0] >= [lindex $early 0] ? $late : $early}]
    set skew [expr {max([lindex $late 0], [lindex $early 0])}]
    verdict $item [expr {$skew <= $skew_limit}] [format \
      "%.1f ps over %d paths to %d endpoints (launch less capture %.1f to %.1f ps), limit %s ps" \
      $skew $count [dict size $reached] [expr {-[lindex $early 0]}] [lindex $late 0] $skew_limit]
    puts [format "      set by %s -> %s" [lindex $worst 1] [lindex $worst 2]]
    report_checks -path_delay max -from [get_pins [lindex $worst 1]] -to [get_pins [lindex $worst 3]] \
      -format full_clock_expanded
    if {[dict size $skipped]} {
      puts "      left to the port budgets and gating checks: [dict keys $skipped]"
    }
    lappend crossing_rows [list $launch $capture $count [dict size $reached] $late $early]
  }
}

puts ""
puts [format "%-9s %-9s %6s %9s %9s %9s  %s" launch capture paths endpoints min_ps max_ps "setting path (launch -> capture clock pin)"]
foreach row $crossing_rows {
  lassign $row launch capture count reached late early
  set worst [expr {[lindex $late 0] >= [lindex $early 0] ? $late : $early}]
  puts [format "%-9s %-9s %6d %9d %9.1f %9.1f  %s -> %s" $launch $capture $count $reached \
    [expr {-[lindex $early 0]}] [lindex $late 0] [lindex $worst 1] [lindex $worst 2]]
}
if {![llength $crossing_rows]} { verdict "crossings" 0 "no timed path between any two of the core clocks" }
puts ""

puts "clock report: $failures failures at $corner"
if {$failures} { exit 1 }

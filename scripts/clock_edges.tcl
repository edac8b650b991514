# Generated clock edges in the timer against the root gate outputs in simulation
# Environment: DATABASE, EDGES (the simulation's edge list), optional SDC_FUNC
source flow/royston_ser/setup.tcl
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
foreach name {DATABASE EDGES} {
  if {![info exists ::env($name)]} { error "clock edges: $name is not set" }
  if {![file exists $::env($name)]} { error "clock edges: $::env($name) is missing" }
}

read_db $::env(DATABASE)
foreach flavour $flavours {
  foreach lib [flavour_libs SS $flavour] { read_liberty $lib }
}
read_liberty $macro_lib
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]

set failures 0
proc verdict {item passed detail} {
  global failures
  if {!$passed} { incr failures }
  puts [format "%-4s  %s: %s" [expr {$passed ? "PASS" : "FAIL"}] $item $detail]
}

# Waveforms as the timer has them
sta::redirect_string_begin
report_clock_properties
set properties [sta::redirect_string_end]
puts $properties
set waveform {}
foreach line [split $properties "\n"] {
  if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)} $line -> clock period rise fall]} {
    dict set waveform $clock [list $period $rise $fall]
  }
}
foreach clock {clk_lane clk_fec clk_smp} {
  if {![dict exists $waveform $clock]} { error "clock edges: report_clock_properties has no line for $clock" }
}
set master_period [lindex [dict get $waveform clk_lane] 0]

# A time in the timer as a clk_lane edge number, edge 1 rising at time 0
proc edge_number {time} {
  global master_period
  set number [expr {2.0 * $time / $master_period + 1}]
  if {abs($number - round($number)) > 0.01} { return "" }
  return [expr {round($number)}]
}

# Root gate of each clock: the lane gate carries clk_lane itself, the others the generated clocks
set gate_clock {u_gate_lane clk_lane}
foreach clock {clk_fec clk_smp} {
  set sources [get_property [get_clocks $clock] sources]
  if {![llength $sources]} { error "clock edges: $clock has no source pins" }
  foreach pin $sources {
    set name [get_full_name $pin]
    if {![regexp {^u_clk_rst/(u_gate_[a-z_]+)/u_icg/GCLK$} $name -> gate]} {
      error "clock edges: $clock is defined on $name, which is not a root gate output"
    }
    dict set gate_clock $gate $clock
  }
}

# Source latency of the generated clocks
# The gate passes a clk_lane pulse unchanged, so each generated rising edge must come from a
# rising edge at the clk_lane port and leave the gate rising.
foreach clock {clk_fec clk_smp} {
  sta::redirect_string_begin
  report_checks -path_delay max -to [get_clocks $clock] -format full_clock_expanded
  set report [sta::redirect_string_end]
  set inside 0
  set port ""
  set gate ""
  set edge_time ""
  foreach line [split $report "\n"] {
    if {[regexp "^\\s*(\[0-9.\]+)\\s+(\[0-9.\]+)\\s+clock $clock \\(rise edge\\)" $line -> step edge_time]} {
      set inside 1
    } elseif {$inside && [regexp {([\^v]) clk_lane \(in\)} $line -> port]} {
    } elseif {$inside && [regexp {([\^v]) u_clk_rst/u_gate_[a-z_]+/u_icg/GCLK} $line -> gate]} {
      break
    }
  }
  if {$edge_time eq "" || $port eq "" || $gate eq ""} {
    verdict "$clock source latency" 0 "no source latency through a root gate in the path report"
    continue
  }
  set period [lindex [dict get $waveform $clock] 0]
  set rise [lindex [dict get $waveform $clock] 1]
  set offset [expr {fmod($edge_time - $rise, $period)}]
  set on_rise [expr {min(abs($offset), abs($offset - $period)) < 0.01}]
  verdict "$clock source latency" [expr {$port eq "^" && $gate eq "^" && $on_rise}] \
    "rise edge at $edge_time ps, clk_lane port $port, gate output $gate"
}

# Simulated gate outputs
set edges {}
set windows {}
set stream [open $::env(EDGES)]
foreach line [split [read $stream] "\n"] {
  if {[regexp {^EDGE (\S+) (rise|fall) ([0-9]+)$} $line -> gate sense number]} {
    dict lappend edges $gate [list $sense $number]
  } elseif {[regexp {^WINDOW ([0-9]+) ([0-9]+)$} $line -> first last]} {
    lappend windows [list $first $last]
  } elseif {[regexp {^(OFFGRID|TIMEOUT|NO REALIGN)} $line]} {
    error "clock edges: the simulation reports '$line'"
  }
}
close $stream
if {[llength $windows] != 2} { error "clock edges: expected two windows in $::env(EDGES), found [llength $windows]" }
foreach gate [dict keys $gate_clock] {
  if {![dict exists $edges $gate]} { error "clock edges: no edges of $gate in $::env(EDGES)" }
}

# Edges within one window, numbered from the window's first clk_smp rising edge
proc window_edges {list first last origin} {
  set kept {}
  foreach item $list {
    lassign $item sense number
    if {$number >= $first && $number <= $last} { lappend kept [list $sense [expr {$number - $origin}]] }
  }
  return [lsort $kept]
}

foreach window $windows name {"before a realign" "after a realign"} {
  lassign $window first last
  set origin ""
  foreach item [dict get $edges u_gate_smp] {
    lassign $item sense number
    if {$sense eq "rise" && $number >= $first && ($origin eq "" || $number < $origin)} { set origin $number }
  }
  if {$origin eq "" || $origin > $last} { error "clock edges: no clk_smp rising edge $name" }

  # The timer's edges over the same span, shifted so that clk_smp rises at 0
  set smp_rise [edge_number [lindex [dict get $waveform clk_smp] 1]]
  dict for {gate clock} $gate_clock {
    lassign [dict get $waveform $clock] period rise fall
    set rise_number [edge_number $rise]
    set fall_number [edge_number $fall]
    set step [edge_number $period]
    if {$rise_number eq "" || $fall_number eq "" || $step eq ""} {
      verdict "$clock edges $name" 0 "waveform $rise $fall over $period ps is not on clk_lane edges"
      continue
    }
    incr step -1
    set expected {}
    for {set cycle [expr {-($last - $first) / $step - 2}]} {$cycle <= ($last - $first) / $step + 2} {incr cycle} {
      foreach sense {rise fall} number [list $rise_number $fall_number] {
        set relative [expr {$number + $cycle * $step - $smp_rise}]
        if {$relative + $origin >= $first && $relative + $origin <= $last} { lappend expected [list $sense $relative] }
      }
    }
    set simulated [window_edges [dict get $edges $gate] $first $last $origin]
    set expected [lsort $expected]
    set detail [format "%s, %d edges over clk_lane edges %d to %d, waveform %s %s over %s ps" \
      $gate [llength $simulated] $first $last $rise $fall $period]
    if {$expected ne $simulated} {
      set missing [lmap item $expected {expr {$item in $simulated ? [continue] : $item}}]
      set extra [lmap item $simulated {expr {$item in $expected ? [continue] : $item}}]
      append detail ", timer only: [lrange $missing 0 3], gate only: [lrange $extra 0 3]"
    }
    verdict "$clock edges $name" [expr {$expected eq $simulated && [llength $simulated]}] $detail
  }
}

puts "clock edges: $failures failures"
if {$failures} { exit 1 }

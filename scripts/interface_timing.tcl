# Interface timing of the final database at one corner, functional mode, as rst tables
# Environment: DATABASE, CORNER (SS or FF), SPEF, REPORT
source flow/royston_ser/setup.tcl
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
foreach name {DATABASE CORNER SPEF REPORT} {
  if {![info exists ::env($name)]} { error "interface timing: $name is not set" }
}
set corner $::env(CORNER)
if {$corner ni {SS FF}} { error "interface timing: CORNER must be SS or FF" }
foreach name {DATABASE SPEF} {
  if {![file exists $::env($name)]} { error "interface timing: $::env($name) is missing" }
}

read_db $::env(DATABASE)
foreach flavour $flavours {
  foreach lib [flavour_libs $corner $flavour] { read_liberty $lib }
}
read_liberty $macro_lib
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]

# A figure that is empty, infinite or not a number stops the report
proc figure {value what} {
  if {![string is double -strict $value] || $value in {INF -INF} || abs($value) > 1e6} {
    error "interface timing: no figure for $what (got '$value')"
  }
  return $value
}

# Worst path to or from each port
# The delay runs from the launching register's clock pin to the output port,
# or from the input port to the capturing register's data pin, with the
# sign-off derates. An output path's points begin at the register's output,
# so its start is the clock arrival at the register's CLK pin.
proc port_paths {ports side direction} {
  set found {}
  foreach port $ports {
    if {$direction eq "in"} {
      set paths [find_timing_paths -from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    } else {
      set paths [find_timing_paths -to $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    }
    if {![llength $paths]} continue
    set path [lindex $paths 0]
    set name [get_full_name $port]
    set clock [get_full_name [get_property $path endpoint_clock]]
    set slack [get_property $path slack]
    set points [get_property $path points]
    set first [get_property [lindex $points 0] pin]
    set start [get_property [lindex $points 0] arrival]
    set end [get_property [lindex $points end] arrival]

    # A pin query may start a new search, which frees the path, so the
    # launching register's clock pin comes last.
    if {$direction eq "out"} {
      set register [get_full_name [get_cells -of_objects $first]]
      set start [get_property [get_pins $register/CLK] arrival_${side}_rise]
    }
    dict set found $name clock $clock
    dict set found $name slack [figure $slack "$side slack at $name"]
    dict set found $name delay [figure [expr {$end - $start}] "$side delay at $name"]
    dict set found $name arrival [figure $end "$side arrival at $name"]
  }
  return $found
}

proc extreme {paths key pick} {
  set values [lmap {name figures} $paths { dict get $figures $key }]
  return [tcl::mathfunc::$pick {*}$values]
}

# Interfaces
# Name, ports, direction, clock, budget. Ports that the block does not read
# (apb_paddr[1:0], unused apb_pwdata bits) have no path and are counted apart.
set interfaces {
  PHY {lane_data[*]} out clk_lane {330 ps output delay}
  digitizer {grp_data[*] grp_valid[*] grp_fstart[*]} in clk_smp {1.65 ns input delay}
  {APB inputs} {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]} in pclk {4.5 ns input delay}
  {APB outputs} {apb_prdata[*] apb_pready apb_pslverr} out pclk {4.5 ns output delay}
  {align strobe} align_strobe in clk_lane {375 ps input delay}
}
set every_port_timed {PHY digitizer {align strobe}}

set rows {}
set output_rows {}
foreach {name patterns direction clock budget} $interfaces {
  set ports [get_ports $patterns]
  if {![llength $ports]} { error "interface timing: no ports for $name" }
  set setup [port_paths $ports max $direction]
  set hold [port_paths $ports min $direction]
  set timed [dict size $setup]
  if {$timed == 0 || [dict size $hold] != $timed} {
    error "interface timing: $name has $timed ports with setup paths and [dict size $hold] with hold paths"
  }
  if {$name in $every_port_timed && $timed != [llength $ports]} {
    error "interface timing: $name has [llength $ports] ports but only $timed are timed"
  }
  dict for {port figures} $setup {
    if {[dict get $figures clock] ne $clock} { error "interface timing: $port is timed against [dict get $figures clock], not $clock" }
  }
  set range [format "%.1f to %.1f" [extreme $hold delay min] [extreme $setup delay max]]
  lappend rows [list $name "$timed of [llength $ports]" $clock $budget \
    [format "%+.1f" [extreme $setup slack min]] [format "%+.1f" [extreme $hold slack min]] $range]

  # Outputs from the clock pin
  # Both checks launch on the first edge of the clock, at 0 ps, so the
  # arrival at the port counts from the edge at the clock pin.
  if {$direction eq "out"} {
    set earliest [extreme $hold arrival min]
    set latest [extreme $setup arrival max]
    if {$earliest < 0 || $latest > [get_property [get_clocks $clock] period]} {
      error "interface timing: $name arrivals $earliest to $latest ps do not count from the first edge"
    }
    lappend output_rows [list $name $clock [format "%.1f" $earliest] [format "%.1f" $latest]]
  }
}

# Clock insertion at the registers and the budgets' reference
# The port budgets count from the clock arrival at one register, the one
# nearest the mean of its clock, which the SDC names as reference pin.
proc clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock_pins] {
    # The spare flops' clock pins are tied low and see no clock; any other
    # register without a clock stops the report
    set pin_clocks [get_property $pin clocks]
    if {[llength $pin_clocks] == 0} {
      if {![string match spare_* [get_full_name $pin]]} { error "interface timing: no clock at [get_full_name $pin]" }
      continue
    }
    if {[get_full_name $pin_clocks] eq $clock} { lappend pins $pin }
  }
  if {![llength $pins]} { error "interface timing: no register pins on $clock" }
  return $pins
}

proc arrival {pin} { return [figure [get_property $pin arrival_max_rise] "clock arrival at [get_full_name $pin]"] }

set references {}
foreach key [array names ::clock_arrival::chosen] {
  lassign [split $key ,] clock label
  dict set references $clock [arrival $::clock_arrival::chosen($key)]
}
set clock_rows {}
foreach clock {clk_lane clk_smp pclk} {
  if {![dict exists $references $clock]} { error "interface timing: the SDC names no reference pin for $clock" }
  set values [lmap pin [clock_pins $clock] { arrival $pin }]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  lappend clock_rows [list $clock [llength $values] [format "%.1f" [tcl::mathfunc::min {*}$values]] \
    [format "%.1f" $mean] [format "%.1f" [tcl::mathfunc::max {*}$values]] [format "%.1f" [dict get $references $clock]]]
}

# Tables
proc table {channel title header rows} {
  puts $channel ".. list-table:: $title"
  puts $channel "   :header-rows: 1"
  puts $channel ""
  foreach row [concat [list $header] $rows] {
    set prefix "   * - "
    foreach cell $row {
      puts $channel "$prefix$cell"
      set prefix "     - "
    }
  }
  puts $channel ""
}

set report [open $::env(REPORT) w]
table $report "Ports at $corner, functional mode (ps)" \
  {Interface {Ports timed} Clock Budget {Worst setup slack} {Worst hold slack} {Path delay range}} $rows
table $report "Outputs at $corner, from the clock edge at the clock pin (ps)" \
  {Interface Clock Earliest Latest} $output_rows
table $report "Clock arrival at the registers at $corner (ps from the clock port)" \
  {Clock Registers Earliest Mean Latest {Budget reference}} $clock_rows
close $report

# The written tables hold every interface and clock
set text [read [set channel [open $::env(REPORT)]]]
close $channel
set missing {}
foreach {name patterns direction clock budget} $interfaces {
  if {![regexp -line "^   \\* - [string map {* \\*} $name]$" $text]} { lappend missing $name }
}
foreach clock {clk_lane clk_smp pclk} {
  if {![regexp -line "^   \\* - $clock$" $text]} { lappend missing $clock }
}
foreach title {Ports Outputs {Clock arrival}} {
  if {![regexp -line "^\\.\\. list-table:: $title" $text]} { lappend missing "the table $title" }
}
if {[llength $missing]} { error "interface timing: $::env(REPORT) lacks $missing" }
puts $text
puts "interface timing: [llength $rows] interfaces, [llength $output_rows] outputs and [llength $clock_rows] clocks at $corner in $::env(REPORT)"

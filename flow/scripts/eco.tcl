# Stage 8.1 to 8.3: slew and hold repair on the routed database with
# extracted parasitics, one mode and corner a session (ECO_ROUND is an index
# into eco_rounds)
source flow/scripts/common.tcl
source flow/royston_ser/eco.tcl
set round $::env(ECO_ROUND)
lassign [split [lindex $eco_rounds $round] :] mode corner
set start [expr {$round == 0 ? "8_route" : "8_eco_[expr {$round - 1}]"}]
set spef $build/8_eco_$round.spef
exec env DATABASE=$build/$start.odb SPEF=$spef openroad -no_init -no_splash -exit \
  -log $build/logs/8_eco_${round}_extract.log flow/scripts/extract.tcl >@ stdout 2>@ stderr
read_db $build/$start.odb
foreach flavour $flavours {
  foreach lib [flavour_libs $corner $flavour] { read_liberty $lib }
}
read_liberty $macro_lib
set_dont_use_cells
source $platform/setRC.tcl
source flow/royston_ser/clock.tcl
set ::clock_tree_built 1
read_spef $spef
read_constraints [dict get [list func $sdc_func shift $sdc_shift] $mode]
shift_mode_gates $mode
set reports $build/reports
report_clock_timing $reports/eco_${round}_before.txt "routed, extracted, before repair ($mode, $corner)"
report_check_types -max_slew -max_capacitance -violators

# Threshold swaps
# A routed database takes no new cells here: an ECO's incremental routing
# broke the connectivity of thousands of nets and crashed the router. A cell
# is instead swapped to another threshold flavour of the same size, which
# shares the footprint and pins, so no wire changes. At the slow corner the
# driver of each net over its slew limit goes one flavour faster (RVT to LVT
# to SLVT), and so do the clock cells ahead of registers that arrive too
# late and the cells on paths that miss setup. At the fast corner each
# endpoint that misses hold has the cells ahead of it swapped one flavour
# slower, walking back from the endpoint until the slack clears the margin.
# A macro input whose path has nothing left to slow has its two clock edges
# moved apart instead.
proc swap_flavour {master order} {
  foreach {from to} $order {
    if {[regsub "${from}\$" $master $to swapped]} { return $swapped }
  }
  return ""
}

proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {[string match "*(VIOLATED)" $line]} { lappend pins [lindex $line 0] }
  }
  return [lsort -unique $pins]
}

# Clock cells on the way to a register, from the register back to the root
# gates, which are left alone since they must stay one cell type
proc clock_path_cells {pin} {
  global branch_of_root
  set cells {}
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {![llength $driver]} break
    set cell [get_cells -of_objects $driver]
    if {[dict exists $branch_of_root [get_full_name $cell]]} break
    lappend cells $cell
    set master [get_property $cell ref_name]
    set pin [get_pins -of_objects $cell -filter [expr {[string match ICG* $master] ? "lib_pin_name == CLK" : "direction == input"}]]
  }
  return $cells
}

# Clock skew swaps (2.0)
# The tree stage balances the branches on placement estimates, and routing
# then moved single branches by up to 35 ps (run 18: the frame builder's
# counter leaves 14 ps earlier, a word FIFO entry 23 ps later). Here, on the
# extracted database, the registers that set a domain's skew or a crossing's
# skew beyond the target have the nearest clock cell ahead of them swapped
# one flavour: faster ahead of a late register, slower ahead of an early
# one. A swap keeps the footprint and pins, so no wire changes. A cell moves
# in one direction only, a cell whose registers are wanted both earlier and
# later is left alone, and no register is taken later than its domain's
# ceiling. The domains and crossings are those of scripts/clock_report.tcl:
# every register clock pin binned by its clock (the macros' with clk_smp),
# and every register pair that a timed path joins across two core clocks.
proc clock_domain_pins {} {
  set domains {clk_lane {} clk_fec {} clk_smp {}}
  foreach pin [concat [all_registers -clock_pins] [get_pins -hierarchical */u_macro/*clk]] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} continue
    set clock [get_full_name $clocks]
    if {[dict exists $domains $clock]} { dict lappend domains $clock $pin }
  }
  return $domains
}

proc clock_crossing_pairs {domains} {
  set pin_clock {}
  dict for {clock pins} $domains {
    foreach pin $pins { dict set pin_clock [get_full_name $pin] $clock }
  }
  set pairs {}
  foreach launch {clk_lane clk_fec clk_smp} {
    foreach capture {clk_lane clk_fec clk_smp} {
      if {$launch eq $capture} continue
      set paths [find_timing_paths -path_delay max -from [get_clocks $launch] -to [get_clocks $capture] \
        -group_path_count 1000000 -endpoint_path_count 1]
      set endpoints [lmap path $paths {get_property $path endpoint}]
      if {![llength $endpoints]} continue
      foreach start [get_fanin -to $endpoints -startpoints_only -flat -trace_arcs enabled] {
        set name [get_full_name $start]
        if {![dict exists $pin_clock $name] || [dict get $pin_clock $name] ne $launch} continue
        set ends {}
        foreach path [find_timing_paths -path_delay max -from $start -to [get_clocks $capture] \
                        -group_path_count 1000000 -endpoint_path_count 1] {
          set clock_pin [get_property $path endpoint_clock_pin]
          if {$clock_pin eq "" || $clock_pin eq "NULL"} continue
          lappend ends [get_full_name $clock_pin]
        }
        foreach capture_pin $ends {
          if {[dict exists $pin_clock $capture_pin]} { dict set pairs [list $name $capture_pin] 1 }
        }
      }
    }
  }
  return [dict keys $pairs]
}

proc clock_skew_swaps {target ceilings slew_ceiling} {
  set domains [clock_domain_pins]
  set pairs [clock_crossing_pairs $domains]
  set pin_of {}
  set domain_of {}
  set cells_of {}
  set sinks_of {}
  dict for {clock pins} $domains {
    foreach pin $pins {
      set name [get_full_name $pin]
      dict set pin_of $name $pin
      dict set domain_of $name $clock
      set cells [lmap cell [clock_path_cells $pin] {get_full_name $cell}]
      dict set cells_of $name $cells
      foreach cell $cells { dict lappend sinks_of $cell $name }
    }
  }
  puts "eco: clock skew swaps over [dict size $pin_of] clock pins and [llength $pairs] crossing pairs, target $target ps"
  set moved {}
  set swaps 0
  for {set pass 0} {$pass < 10} {incr pass} {
    set arrival {}
    dict for {name pin} $pin_of { dict set arrival $name [get_property $pin arrival_max_rise] }
    set late {}
    set early {}
    set worst {}
    dict for {clock pins} $domains {
      set values [lsort -real [lmap pin $pins {dict get $arrival [get_full_name $pin]}]]
      set low [lindex $values 0]
      set high [lindex $values end]
      dict set worst $clock [expr {$high - $low}]
      if {$high - $low <= $target} continue
      # The end with fewer registers beyond the target moves first
      set above {}
      set below {}
      foreach pin $pins {
        set name [get_full_name $pin]
        set time [dict get $arrival $name]
        if {$time > $low + $target} { lappend above $name }
        if {$time < $high - $target} { lappend below $name }
      }
      if {[llength $above] <= [llength $below]} { foreach name $above { dict set late $name 1 } }
      if {[llength $below] <= [llength $above]} { foreach name $below { dict set early $name 1 } }
    }
    foreach pair $pairs {
      lassign $pair launch capture
      set difference [expr {[dict get $arrival $launch] - [dict get $arrival $capture]}]
      set key "[dict get $domain_of $launch]>[dict get $domain_of $capture]"
      if {![dict exists $worst $key] || abs($difference) > [dict get $worst $key]} { dict set worst $key [expr {abs($difference)}] }
      if {$difference > $target} {
        dict set late $launch 1
        dict set early $capture 1
      } elseif {-$difference > $target} {
        dict set late $capture 1
        dict set early $launch 1
      }
    }
    puts "eco: clock skew pass $pass: [dict size $late] late and [dict size $early] early pins; worst [join [lmap {k v} $worst {format %s=%.1f $k $v}] {, }]"
    if {![dict size $late] && ![dict size $early]} break

    # The nearest cell that may move each way, and its verdict
    set wanted {}
    foreach {group way order} [list $late faster {_R _L _L _SL} $early slower {_SL _L _L _R}] {
      foreach name [dict keys $group] {
        foreach cell [dict get $cells_of $name] {
          if {[dict exists $moved $cell] && [dict get $moved $cell] ne $way} break
          set master [get_property [get_cells $cell] ref_name]
          if {[swap_flavour $master $order] eq ""} continue
          dict set wanted $cell $way
          break
        }
      }
    }
    set changed 0
    dict for {cell way} $wanted {
      set opposite [expr {$way eq "faster" ? $early : $late}]
      set blocked 0
      foreach sink [dict get $sinks_of $cell] {
        if {[dict exists $opposite $sink]} { set blocked 1; break }
        if {$way eq "slower" && [dict get $arrival $sink] + 20 > [dict get $ceilings [dict get $domain_of $sink]]} { set blocked 1; break }
      }
      if {$blocked} continue
      set instance [get_cells $cell]
      set master [get_property $instance ref_name]
      set swapped [swap_flavour $master [expr {$way eq "faster" ? {_R _L _L _SL} : {_SL _L _L _R}}]]
      replace_cell $instance $swapped
      # A slower cell drives its pins with a weaker edge (2.1)
      if {$way eq "slower" && $slew_ceiling ne ""} {
        set slew [tcl::mathfunc::max {*}[lmap sink [dict get $sinks_of $cell] {get_property [dict get $pin_of $sink] slew_max}]]
        if {$slew > $slew_ceiling} {
          replace_cell $instance $master
          dict set moved $cell kept
          puts [format "eco: %s kept %s, %s gave %.1f ps of clock pin slew" $cell $master $swapped $slew]
          continue
        }
      }
      dict set moved $cell $way
      incr changed
      incr swaps
      puts "eco: $cell $master to $swapped, [llength [dict get $sinks_of $cell]] clock pins $way"
    }
    if {!$changed} break
  }
  return $swaps
}

# Hold at the fast corner: each endpoint under the margin has the cells
# ahead of it swapped one flavour slower, walking back from the endpoint
# until one can move
proc hold_data_swaps {} {
  global eco_hold_margin
  set swaps 0
  for {set pass 0} {$pass < 12} {incr pass} {
    set paths [find_timing_paths -path_delay min -slack_max $eco_hold_margin -group_path_count 10000 -endpoint_path_count 1]
    if {![llength $paths]} break
    set changed 0
    foreach path $paths {
      set pin [get_property $path endpoint]
      for {set depth 0} {$depth < 8} {incr depth} {
        set net [get_nets -quiet -of_objects $pin]
        if {![llength $net]} break
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {![llength $driver]} break
        set cell [get_cells -of_objects $driver]
        set master [get_property $cell ref_name]
        if {[string match SDF* $master] || [string match ICG* $master]} break
        set slower [swap_flavour $master {_SL _L _L _R}]
        if {$slower ne ""} {
          replace_cell $cell $slower
          incr swaps
          incr changed
          puts "eco: [get_full_name $cell] $master to $slower for the hold at [get_full_name [get_property $path endpoint]]"
          break
        }
        set inputs [get_pins -quiet -of_objects $cell -filter "direction == input"]
        if {[llength $inputs] != 1} break
        set pin $inputs
      }
    }
    if {!$changed} break
  }
  return $swaps
}

set swaps 0
if {$corner eq "SS" && $eco_recover_margin ne ""} {
  # Leakage recovery (2.0)
  # Every LVT or SLVT cell off the clock network whose worst setup slack is
  # above the margin goes one flavour slower, and the paths are timed again.
  # A swapped cell on a path that then falls under the setup margin goes
  # back. Slower cells only help hold, and the slew pass below takes back
  # any driver that breaks the slew limit.
  # Every slack is read before any cell is swapped, since each swap makes
  # the next read time the cell's cone again.
  set recovered {}
  foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    set name [get_full_name $cell]
    if {![regexp {_(L|SL)$} $master] || [regexp {^(ICG|TIE|SDF|TAPCELL|FILLER|DECAP)} $master]} continue
    if {[regexp {^(clkbuf|clock_|delaybuf)} $name] || [regexp {/u_mux$} $name]} continue
    # Nor any other cell of the clock network: in run 18 the tree builder's
    # delaybuf_0_ went to RVT here and took the clk_smp registers 17 ps later
    set worst ""
    set clocked 0
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      if {[sta::is_clock $pin]} { set clocked 1 }
    }
    if {$clocked} continue
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      set slack [get_property $pin slack_max]
      if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst)} { set worst $slack }
    }
    if {$worst ne "" && $worst < $eco_recover_margin} continue
    dict set recovered $name $master
  }
  dict for {name master} $recovered { replace_cell [get_cells $name] [swap_flavour $master {_SL _L _L _R}] }
  puts "eco: [dict size $recovered] cells one flavour slower for leakage"
  for {set pass 0} {$pass < 6} {incr pass} {
    set restored 0
    foreach path [find_timing_paths -path_delay max -slack_max $eco_setup_margin -group_path_count 10000 -endpoint_path_count 1] {
      foreach point [get_property $path points] {
        set name [get_full_name [get_property $point pin]]
        if {[string first / $name] < 0} continue
        set name [file dirname $name]
        if {![dict exists $recovered $name]} continue
        replace_cell [get_cells $name] [dict get $recovered $name]
        dict unset recovered $name
        incr restored
      }
    }
    puts "eco: recovery pass $pass restored $restored cells"
    if {!$restored} break
  }
  incr swaps [dict size $recovered]
}
if {$corner eq "SS"} {
  # Insertion delay: the clock cells ahead of the latest registers of each
  # divided clock go one flavour faster, inner gates first, until no
  # register arrives later than the limit less the margin.
  foreach clock {clk_fec clk_smp} {
    for {set pass 0} {$pass < 4} {incr pass} {
      set late {}
      foreach pin [all_registers -clock $clock -clock_pins] {
        if {[get_property $pin arrival_max_rise] > $eco_insertion_ceiling} { lappend late $pin }
      }
      if {![llength $late]} break
      set candidates {}
      foreach pin $late {
        foreach cell [clock_path_cells $pin] { dict incr candidates [get_full_name $cell] }
      }
      set gates [lsearch -all -inline -regexp [dict keys $candidates] {u_gate_[a-z]+/u_icg$}]
      set changed 0
      foreach name [expr {$pass == 0 && [llength $gates] ? $gates : [dict keys $candidates]}] {
        set cell [get_cells $name]
        set master [get_property $cell ref_name]
        set faster [swap_flavour $master {_R _L _L _SL}]
        if {$faster eq ""} continue
        replace_cell $cell $faster
        incr swaps
        incr changed
        puts "eco: $name $master to $faster for $clock insertion"
      }
      if {!$changed} break
    }
  }

  if {$eco_clock_skew_target ne ""} {
    incr swaps [clock_skew_swaps $eco_clock_skew_target $eco_clock_ceilings $eco_clock_slew_ceiling]
  }

  # Clock pin slew (2.1)
  # The buffer that drives a register or macro clock pin over the ceiling
  # goes one flavour faster, once. A leaf that the tree stage loaded with
  # crossing registers has no other leaf near them to take some.
  if {$eco_clock_slew_ceiling ne ""} {
    set drivers {}
    foreach pin [concat [all_registers -clock_pins] [get_pins -hierarchical */u_macro/*clk]] {
      set slew [get_property $pin slew_max]
      if {![string is double -strict $slew] || $slew <= $eco_clock_slew_ceiling} continue
      set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      if {![llength $driver]} continue
      set cell [get_cells -of_objects $driver]
      if {[string match BUF* [get_property $cell ref_name]]} { dict set drivers [get_full_name $cell] $slew }
    }
    dict for {name slew} $drivers {
      set cell [get_cells $name]
      set master [get_property $cell ref_name]
      set faster [swap_flavour $master {_R _L _L _SL}]
      if {$faster eq ""} continue
      replace_cell $cell $faster
      incr swaps
      puts [format "eco: %s %s to %s for %.1f ps of clock pin slew" $name $master $faster $slew]
    }
  }

  set_max_transition $eco_slew_limit [current_design]
  for {set pass 0} {$pass < 3} {incr pass} {
    set changed 0
    foreach name [slew_violators] {
      set pin [get_pins -quiet $name]
      if {![llength $pin]} { set pin [get_ports -quiet $name] }
      set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      if {![llength $driver]} continue
      set cell [get_cells -of_objects $driver]
      set master [get_property $cell ref_name]
      set faster [swap_flavour $master {_L _SL _R _L}]
      if {$faster eq "" || [string match ICG* $master] || [string match TIE* $master]} continue
      replace_cell $cell $faster
      incr swaps
      incr changed
      puts "eco: [get_full_name $cell] $master to $faster for the slew at $name"
    }
    if {!$changed} break
  }

  # Setup: every cell on a path under the margin goes one flavour faster,
  # the launching register included, and the paths are timed again.
  for {set pass 0} {$pass < 4} {incr pass} {
    set paths [find_timing_paths -path_delay max -slack_max $eco_setup_margin -group_path_count 10000 -endpoint_path_count 1]
    if {![llength $paths]} break
    set on_paths {}
    foreach path $paths {
      set endpoint [get_full_name [get_property $path endpoint]]
      foreach point [get_property $path points] {
        set name [get_full_name [get_property $point pin]]
        if {[string first / $name] >= 0} { dict set on_paths [file dirname $name] $endpoint }
      }
    }
    set changed 0
    dict for {name endpoint} $on_paths {
      set cell [get_cells -quiet $name]
      if {![llength $cell]} continue
      set master [get_property $cell ref_name]
      set faster [swap_flavour $master {_R _L _L _SL}]
      if {$faster eq "" || [string match ICG* $master] || [string match TIE* $master]} continue
      replace_cell $cell $faster
      incr swaps
      incr changed
      puts "eco: $name $master to $faster for the setup at $endpoint"
    }
    if {!$changed} break
  }
} else {
  incr swaps [hold_data_swaps]

  # Macro inputs whose path has no cell left to slow: the macro's clock
  # buffer goes one flavour faster and the leaf buffer ahead of the
  # launching register one flavour slower, which moves the two edges apart.
  for {set pass 0} {$pass < 3} {incr pass} {
    set ends {}
    foreach path [find_timing_paths -path_delay min -slack_max $eco_hold_margin -group_path_count 10000 -endpoint_path_count 1] {
      lappend ends [get_property $path endpoint] [get_property $path startpoint]
    }
    set changed 0
    set done {}
    foreach {endpoint startpoint} $ends {
      set macro [get_cells -of_objects $endpoint]
      if {![string match fakeregfile* [get_property $macro ref_name]]} continue
      set register [get_cells -quiet -of_objects $startpoint]
      if {![llength $register]} continue
      set capture_clock [get_pins -of_objects $macro -filter "lib_pin_name == wclk"]
      set launch_clock [get_pins -of_objects $register -filter "lib_pin_name == CLK"]
      foreach {clock_pin order} [list $capture_clock {_R _L _L _SL} $launch_clock {_SL _L _L _R}] {
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]
        if {![llength $driver]} continue
        set cell [get_cells -of_objects $driver]
        set name [get_full_name $cell]
        set master [get_property $cell ref_name]
        if {[dict exists $done $name] || ![string match BUF* $master]} continue
        dict set done $name 1
        set swapped [swap_flavour $master $order]
        if {$swapped eq ""} continue
        replace_cell $cell $swapped
        incr swaps
        incr changed
        puts "eco: $name $master to $swapped for the hold at [get_full_name $endpoint]"
      }
    }
    if {!$changed} break
  }
}
# Register endpoints whose path has no cell left to slow (2.0)
# In the first full build with the shift-mode fixes, a scan chain's head in
# word FIFO entry 14, fed from scan_in[6] through two RVT buffers, kept
# -6.1 ps of hold in shift mode at FF. The clock cells ahead of such a
# register go one flavour faster, from its leaf upward, one cell a pass,
# which takes its capture edge earlier; the paths that its clock cells
# launch are then repaired again by the data swaps.
if {$corner ne "SS" && $eco_hold_clock_cells} {
  set moved {}
  for {set pass 0} {$pass < 6} {incr pass} {
    set registers {}
    foreach path [find_timing_paths -path_delay min -slack_max $eco_hold_margin -group_path_count 10000 -endpoint_path_count 1] {
      set cell [get_cells -quiet -of_objects [get_property $path endpoint]]
      if {[llength $cell] && [string match SDF* [get_property $cell ref_name]]} { dict set registers [get_full_name $cell] 1 }
    }
    set changed 0
    foreach register [dict keys $registers] {
      set clock_pin [get_pins -of_objects [get_cells $register] -filter "lib_pin_name == CLK"]
      foreach cell [clock_path_cells $clock_pin] {
        set name [get_full_name $cell]
        if {[dict exists $moved $name]} continue
        set master [get_property $cell ref_name]
        set faster [swap_flavour $master {_R _L _L _SL}]
        if {$faster eq ""} continue
        replace_cell $cell $faster
        dict set moved $name 1
        incr swaps
        incr changed
        puts "eco: $name $master to $faster for the hold at $register (clock cell)"
        break
      }
    }
    if {!$changed} break
    incr swaps [hold_data_swaps]
  }
}
puts "eco: $swaps threshold swaps"
report_clock_timing $reports/eco_${round}.txt "routed, extracted, after the swaps ($mode, $corner)"
report_check_types -max_slew -max_capacitance -violators

check_placement -verbose
global_connect
check_supplies
write_db $build/8_eco_$round.odb


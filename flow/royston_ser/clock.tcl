# royston_ser clock root and clock-cell settings

set block [ord::get_db_block]

# Clock root
# The clk_lane scan mux and the four root gates stand side by side in the
# second row, centred over the clk_lane pin, so that every branch leaves the
# root through the same cells and the same short wire. They get no
# dont_touch, because that also bars the buffers that repair puts in front
# of the gates' enables (RSZ-3006); the ICG dont-use keeps their type.
proc place_in_row {names row_index centre} {
  set block [ord::get_db_block]
  set row [lindex [$block getRows] $row_index]
  set site_width [[$row getSite] getWidth]
  set y [[$row getBBox] yMin]
  set width 0
  foreach name $names { incr width [[[find_inst $name] getMaster] getWidth] }
  set x [expr {($centre - $width / 2) / $site_width * $site_width}]
  set taken {}
  foreach inst [$block getInsts] {
    if {[$inst isPlaced] && [[$inst getBBox] yMin] == $y} { lappend taken [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]] }
  }
  set taken [concat {*}[lsort -integer -index 0 $taken]]
  foreach name $names {
    set inst [find_inst $name]
    set cell_width [[$inst getMaster] getWidth]
    foreach {left right} $taken {
      if {$x < $right && $left < $x + $cell_width} { set x [expr {($right + $site_width - 1) / $site_width * $site_width}] }
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set x [expr {$x + $cell_width}]
  }
}

set root_cells {}
foreach name {u_mux_lane/u_select u_mux_lane/u_mux u_gate_lane/u_icg u_gate_fec_enc/u_icg u_gate_fec_lane/u_icg u_gate_smp/u_icg} {
  lappend root_cells u_clk_rst/$name
}
set core [$block getCoreArea]
if {![[find_inst u_clk_rst/u_gate_lane/u_icg] isFixed]} {
  place_in_row $root_cells 1 [expr {([$core xMin] + [$core xMax]) / 2}]
}

# Clock wires
# Clock nets are estimated on M5 (19 ohm/um) instead of the platform's
# 51 ohm/um average.
set_wire_rc -clock -layer M5

# Clock tree cells
# LVT buffers keep the insertion delay inside its limits on the largest
# branch (4,100 sinks across the die).
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
# The delay cells drive the wire from the root gate to the tree, so a strong
# one keeps each step small.
set clock_delay_cell BUFx8_ASAP7_75t_R

# SRAM clock pins
# The tree builder puts macros on a tree of their own, which clocked them well
# ahead of their registers. They are taken off the clk_smp net before the tree
# is built and put back after it. Each macro's two clock pins (25 fF each,
# fifty times a flop's) get a buffer of their own beside the nearest leaf
# buffer of the clk_smp tree. It is driven from two levels above that leaf,
# because the heavy load costs it about one level's delay, so the macros are
# clocked with their registers. With macro_clock_at_pins set, the buffer
# goes beside the macro's clock pins instead, because a leaf 20 um away left
# 83 ps of slew at the pins at TT (run 23), over the 60 ps that sign-off
# allows there.
set macro_clock_buffer BUFx12f_ASAP7_75t_L
if {![info exists macro_clock_at_pins]} { set macro_clock_at_pins 0 }

proc detach_macro_clocks {} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin {rclk wclk} {
      set iterm [$inst findITerm $pin]
      $iterm disconnect
      lappend detached $iterm
    }
  }
  return $detached
}

proc attach_macro_clocks {detached} {
  global branch_of_root macro_clock_buffer macro_clock_at_pins
  set block [ord::get_db_block]
  set leaves {}
  foreach net [$block getNets] {
    set sinks 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
        incr sinks
      }
    }
    if {$sinks == 0 || $driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    set root [clock_root [[$driver getInst] findITerm A] $branch_of_root]
    if {$root eq "" || [dict get $branch_of_root $root] ne "smp"} continue
    lappend leaves [$driver getInst]
  }
  if {![llength $leaves]} { error "clock: no leaf buffers on the clk_smp tree" }

  set master [[ord::get_db] findMaster $macro_clock_buffer]
  set buffers {}
  foreach iterm $detached {
    set macro [$iterm getInst]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {![dict exists $buffers [$macro getName]]} {
      set nearest ""
      set nearest_distance 0
      foreach leaf $leaves {
        lassign [$leaf getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
          set nearest $leaf
          set nearest_distance $distance
        }
      }
      set index [dict size $buffers]
      set buffer [odb::dbInst_create $block $master clock_macro_$index]
      set net [odb::dbNet_create $block clock_macro_net_$index]
      $net setSigType CLOCK
      set source [[$nearest findITerm A] getNet]
      foreach candidate [$source getITerms] {
        if {[$candidate isOutputSignal] && [string match BUF* [[[$candidate getInst] getMaster] getName]]} {
          set source [[[$candidate getInst] findITerm A] getNet]
        }
      }
      [$buffer findITerm A] connect $source
      [$buffer findITerm Y] connect $net
      lassign [$nearest getLocation] leaf_x leaf_y
      if {$macro_clock_at_pins} {
        set leaf_x $x
        set leaf_y $y
      }
      $buffer setLocation $leaf_x $leaf_y
      $buffer setPlacementStatus PLACED
      dict set buffers [$macro getName] $net
      puts "clock: [inst_name $macro] clocks from clock_macro_$index beside [inst_name $nearest]"
    }
    $iterm connect [dict get $buffers [$macro getName]]
  }
  global_connect
}

# Clock pins by branch
# Register and macro clock pins, grouped by the root gate or mux that starts
# their branch. Clock gate pins are not sinks.
proc branch_clock_pins {} {
  global branch_of_root
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set names {rclk wclk}
    } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
      set names {CLK}
    } else {
      continue
    }
    # Spare flops have their clock pins tied low
    if {[string match spare_*_dff [inst_name $inst]]} continue
    foreach name $names {
      set root [clock_root [$inst findITerm $name] $branch_of_root]
      if {$root eq ""} { error "clock: no root for [inst_name $inst]/$name" }
      dict lappend pins [dict get $branch_of_root $root] [get_pins "[inst_name $inst]/$name"]
    }
  }
  return $pins
}

# Latest rising arrival at each pin, over the loaded corners
proc pin_arrivals {pins} {
  set values {}
  foreach pin $pins { lappend values [get_property $pin arrival_max_rise] }
  return $values
}

proc branch_summary {pins} {
  set summary {}
  dict for {branch members} $pins {
    set values [pin_arrivals $members]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    dict set summary $branch [list [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values] [llength $values]]
  }
  return $summary
}

proc report_branches {title pins {file ""}} {
  set lines [list "$title" [format "%-9s %6s %9s %9s %9s %9s" branch pins min_ps mean_ps max_ps spread_ps]]
  dict for {branch figures} [branch_summary $pins] {
    lassign $figures low mean high count
    lappend lines [format "%-9s %6d %9.1f %9.1f %9.1f %9.1f" $branch $count $low $mean $high [expr {$high - $low}]]
  }
  puts [join $lines \n]
  if {$file ne ""} {
    set channel [open $file a]
    puts $channel [join $lines \n]
    puts $channel ""
    close $channel
  }
}

# Branch balance
# The encoder branch of clk_fec is the deepest (4,100 clock pins, most of them
# behind the inner gates). The other branches get delay cells beside their
# root gate until their mean arrival is within half a cell of the encoder
# branch's, less an offset for each. With the encoder branch near 395 ps
# (SS, estimate) and its latest pin near 405, the clk_fec lane branch sits
# 40 ps early, so that clk_fec keeps its skew from one branch to the other
# inside 80 ps. The clk_lane branch sits 75 ps early, which keeps its latest
# register inside 350 ps and the gearbox crossing between the lane branches
# inside 80 ps. clk_smp sits 35 ps early to keep the row hand-off to the
# frame builder inside 80 ps. A cell's delay is measured as it goes in, and
# no cell may take a branch's latest pin within 10 ps of its insertion
# limit. The clk_lane gate's enable flop, which sits on the root ahead of the
# gates, gets its delay cells on its own clock pin.
# A later release's settings may give offsets and ceilings of their own.
if {![info exists branch_offsets]} { set branch_offsets {fec_lane 40 smp 35 lane 75} }
if {![info exists branch_ceilings]} { set branch_ceilings {fec_lane 410 smp 410 lane 340} }

proc balance_branches {pins} {
  global clock_delay_cell branch_offsets branch_ceilings
  set gates {
    lane u_clk_rst/u_gate_lane/u_icg
    fec_lane u_clk_rst/u_gate_fec_lane/u_icg
    smp u_clk_rst/u_gate_smp/u_icg
  }
  set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set steps {fec_lane 20.0 smp 20.0 lane 20.0 root 20.0}
  set added 0
  estimate_parasitics -placement
  set summary [branch_summary $pins]
  for {set round 0} {$round < 40} {incr round} {
    set reference [lindex [dict get $summary fec_enc] 1]
    set grown {}
    dict for {branch gate} $gates {
      lassign [dict get $summary $branch] low mean high
      set step [dict get $steps $branch]
      if {$reference - [dict get $branch_offsets $branch] - $mean <= $step / 2} continue
      if {$high + $step > [dict get $branch_ceilings $branch]} continue
      lassign [[find_inst $gate] getLocation] x y
      insert_buffer -buffer_cell $clock_delay_cell -net [get_nets -of_objects [get_pins $gate/GCLK]] \
        -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
        -buffer_name clock_balance_${branch}_$added -net_name clock_balance_${branch}_$added
      incr added
      lappend grown $branch
    }
    set lane_mean [lindex [dict get $summary lane] 1]
    foreach pin [dict get $pins root] {
      if {$lane_mean - [get_property $pin arrival_max_rise] <= [dict get $steps root] / 2} continue
      insert_buffer -buffer_cell $clock_delay_cell -load_pins $pin \
        -buffer_name clock_balance_root_$added -net_name clock_balance_root_$added
      incr added
      lappend grown root
    }
    if {![llength $grown]} break

    estimate_parasitics -placement
    set previous $summary
    set summary [branch_summary $pins]
    foreach branch [lsort -unique $grown] {
      dict set steps $branch [expr {[lindex [dict get $summary $branch] 1] - [lindex [dict get $previous $branch] 1]}]
    }
  }
  puts "clock: $added delay cells added to balance the branches"
}

# Crossing registers of the lane branch
# The clk_lane registers of u_clk_rst and u_csr_apb sit on the early side of
# the lane branch, while the divided registers that they talk to come late,
# so their crossings reached 80 to 90 ps of skew (SS, estimate) although the
# branch means were balanced. Each leaf net of such registers gets delay
# cells ahead of them until its latest register is within half a cell of the
# lane branch's latest, and no cell may take them past the branch's ceiling.
# A cell on a leaf net adds 30 to 40 ps (SS). The gearbox keeps its place,
# since its crossing is balanced by the branch offsets and its outputs are
# the lane ports.
proc crossing_lane_pins {pins} {
  set lane {}
  foreach pin [dict get $pins lane] {
    set name [get_full_name $pin]
    if {![string match *u_gearbox/* $name]} { dict set lane $name $pin }
  }
  set found {}
  foreach other {clk_fec clk_smp} {
    foreach {from to side} [list clk_lane $other launch $other clk_lane capture] {
      set ends {}
      foreach path [find_timing_paths -path_delay max -from [get_clocks $from] -to [get_clocks $to] \
                      -group_path_count 1000000 -endpoint_path_count 1] {
        lappend ends [get_property $path endpoint]
      }
      if {![llength $ends]} continue
      if {$side eq "launch"} {
        set clock_pins [get_fanin -to $ends -startpoints_only -flat]
      } else {
        set clock_pins {}
        foreach end $ends {
          set clock_pin [get_pins -quiet [file dirname [get_full_name $end]]/CLK]
          if {[llength $clock_pin]} { lappend clock_pins $clock_pin }
        }
      }
      foreach pin $clock_pins {
        set name [get_full_name $pin]
        if {[dict exists $lane $name]} { dict set found $name [dict get $lane $name] }
      }
    }
  }
  return [dict values $found]
}

# Leaf move of the clk_lane crossing registers (2.0)
# A delay cell is a 35 ps step, and on run 18's tree none fitted under the
# ceiling, so each crossing register of the lane branch more than 5 ps
# earlier than the target is first moved to the lane leaf within 40 um that
# no inner gate stands above and whose output arrives nearest the target,
# and moved back if that is no better.
proc releaf_lane_crossings {registers target} {
  global branch_clock_pins_cache
  set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set lane_leaves [branch_leaves [dict get $branch_clock_pins_cache lane]]
  set moved 0
  foreach pin $registers {
    set name [get_full_name $pin]
    set arrival [get_property $pin arrival_max_rise]
    if {$target - $arrival <= 5} continue
    if {[inner_gate_of [[find_inst [file dirname $name]] findITerm [file tail $name]]] ne ""} continue
    lassign [[find_inst [file dirname $name]] getLocation] x y
    set best ""
    set best_error [expr {$target - $arrival}]
    dict for {leaf leaf_arrival} $lane_leaves {
      lassign [[find_inst $leaf] getLocation] leaf_x leaf_y
      if {(abs($leaf_x - $x) + abs($leaf_y - $y)) / $dbu > 40} continue
      set error [expr {abs($leaf_arrival + 3 - $target)}]
      if {$error < $best_error} {
        set best $leaf
        set best_error $error
      }
    }
    if {$best eq ""} continue
    set old_net [get_nets -of_objects $pin]
    disconnect_pin $old_net $pin
    connect_pin [get_nets -of_objects [get_pins $best/Y]] $pin
    estimate_parasitics -placement
    set now [get_property $pin arrival_max_rise]
    if {abs($target - $now) >= abs($target - $arrival) || $now > $target + 5} {
      disconnect_pin [get_nets -of_objects $pin] $pin
      connect_pin $old_net $pin
      estimate_parasitics -placement
      continue
    }
    incr moved
    puts [format "clock: %s moved to %s, %.1f to %.1f ps against %.1f" $name $best $arrival $now $target]
  }
  puts "clock: $moved clk_lane crossing registers moved to later leaves"
}

proc balance_crossings {pins} {
  global clock_delay_cell branch_ceilings releaf_lane_crossings branch_clock_pins_cache
  estimate_parasitics -placement
  set crossing [crossing_lane_pins $pins]
  set target [tcl::mathfunc::max {*}[pin_arrivals [dict get $pins lane]]]
  if {$releaf_lane_crossings} {
    set branch_clock_pins_cache $pins
    releaf_lane_crossings $crossing $target
  }
  set groups {}
  foreach pin $crossing { dict lappend groups [get_full_name [get_nets -of_objects $pin]] $pin }
  set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set ceiling [dict get $branch_ceilings lane]
  set step 35.0
  set added 0
  dict for {net members} $groups {
    for {set round 0} {$round < 4} {incr round} {
      set latest [tcl::mathfunc::max {*}[pin_arrivals $members]]
      if {$target - $latest <= $step / 2 || $latest + $step > $ceiling} break
      set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [lindex $members 0]] -filter "direction == output"]]
      lassign [[find_inst [get_full_name $driver]] getLocation] x y
      insert_buffer -buffer_cell $clock_delay_cell -load_pins $members \
        -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
        -buffer_name clock_crossing_$added -net_name clock_crossing_$added
      incr added
      estimate_parasitics -placement
      set step [expr {[tcl::mathfunc::max {*}[pin_arrivals $members]] - $latest}]
      puts [format "clock: delay cell %d on %s, %d registers, latest %.1f to %.1f ps" \
        $added $net [llength $members] $latest [expr {$latest + $step}]]
    }
  }
  puts [format "clock: %d delay cells ahead of %d crossing registers of the lane branch on %d leaf nets, latest lane pin %.1f ps" \
    $added [llength $crossing] [dict size $groups] $target]
}

# Inner clock gates
# The word FIFO entries, the frame builder rows and the training counter and
# PRBS sit behind a second gate. The tree builder takes the gates' clock pins
# as a separate group of sinks and gives each gate's output a tree of its
# own, so their registers come about 20 ps later than the registers that the
# branch clocks directly, and they set the branch's insertion delay. Each
# gate whose registers are more than 10 ps late has its clock pin moved one
# buffer up the branch's tree, once, which takes 10 to 15 ps off them.
# Early gates are left alone: a delay cell on a gate's clock pin added 80 ps
# in a trial, far more than its own delay.
proc inner_gate_of {iterm} {
  global branch_of_root
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    set driver [net_driver $net]
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    if {[dict exists $branch_of_root [inst_name $inst]]} { return "" }
    if {[string match ICG* [[$inst getMaster] getName]]} { return $inst }
    set iterm [single_input $inst]
    if {$iterm eq ""} { return "" }
  }
  return ""
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc single_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { lappend inputs $iterm }
  }
  if {[llength $inputs] != 1} { return "" }
  return [lindex $inputs 0]
}

proc mean {values} { return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}] }

proc advance_inner_gates {pins} {
  set direct {}
  set gated {}
  set gate_branch {}
  estimate_parasitics -placement
  dict for {branch members} $pins {
    foreach pin $members {
      set name [get_full_name $pin]
      set gate [inner_gate_of [[find_inst [file dirname $name]] findITerm [file tail $name]]]
      if {$gate eq ""} {
        dict lappend direct $branch [get_property $pin arrival_max_rise]
      } else {
        dict lappend gated [inst_name $gate] [get_property $pin arrival_max_rise]
        dict set gate_branch [inst_name $gate] $branch
      }
    }
  }
  set raised 0
  dict for {name values} $gated {
    set branch [dict get $gate_branch $name]
    if {![dict exists $direct $branch]} continue
    set late [expr {[mean $values] - [mean [dict get $direct $branch]]}]
    set clock_pin [get_pins $name/CLK]
    set net [get_nets -of_objects $clock_pin]
    set buffer [get_cells -quiet -of_objects [get_pins -quiet -of_objects $net -filter "direction == output"]]
    if {$late <= 10 || ![llength $buffer] || ![string match BUF* [get_property $buffer ref_name]]} continue
    set buffer_name [get_full_name $buffer]
    disconnect_pin $net $clock_pin
    connect_pin [get_nets -of_objects [get_pins $buffer_name/A]] $clock_pin
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} {
      delete_instance $buffer
      delete_net $net
    }
    incr raised
    puts [format "clock: %s moved above %s, its registers %.1f ps late" $name $buffer_name $late]
  }
  estimate_parasitics -placement
  puts "clock: $raised inner gates moved up"
}

# Early inner gates (2.1)
# A gate whose registers arrive well ahead of its branch's mean gets delay
# cells on its output, one at a time, while the lead stays over half a
# cell's step. Its gate and its registers' leaves keep their places.
proc retard_inner_gates {pins lead} {
  global clock_delay_cell
  set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  estimate_parasitics -placement
  set direct {}
  set gated {}
  set gate_branch {}
  dict for {branch members} $pins {
    foreach pin $members {
      set name [get_full_name $pin]
      set gate [inner_gate_of [[find_inst [file dirname $name]] findITerm [file tail $name]]]
      if {$gate eq ""} {
        dict lappend direct $branch $pin
      } else {
        dict lappend gated [inst_name $gate] $pin
        dict set gate_branch [inst_name $gate] $branch
      }
    }
  }
  set added 0
  dict for {name gate_pins} $gated {
    set branch [dict get $gate_branch $name]
    if {![dict exists $direct $branch]} continue
    set branch_mean [mean [pin_arrivals [dict get $direct $branch]]]
    set early [expr {$branch_mean - [mean [pin_arrivals $gate_pins]]}]
    if {$early <= $lead} continue
    set first $early
    set step $early
    lassign [[find_inst $name] getLocation] x y
    for {set cells 0} {$cells < 3 && $early > $step / 2} {incr cells} {
      insert_buffer -buffer_cell $clock_delay_cell -net [get_nets -of_objects [get_pins $name/GCLK]] \
        -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
        -buffer_name clock_gate_delay_$added -net_name clock_gate_delay_$added
      incr added
      estimate_parasitics -placement
      set now [expr {$branch_mean - [mean [pin_arrivals $gate_pins]]}]
      set step [expr {$early - $now}]
      set early $now
    }
    puts [format "clock: %s, %d delay cells, its registers %.1f ps ahead of the %s mean, now %.1f" \
      $name $cells $first $branch $early]
  }
  puts "clock: $added delay cells behind early inner gates"
}

# clk_fec crossing registers (2.0)
# u_clk_rst holds the domain reset registers of both clk_fec branches beside
# the root, and the branches hold the capture registers of the clk_lane to
# clk_fec crossing. With larger leaf clusters the tree builder hung some of
# them on late leaves: enc_reset arrived at the encoder branch's latest, and
# train_seq's metaframe flags at the lane branch's latest, and they set that
# crossing at 78 to 79 ps (SS, estimate). Moving them one buffer up took
# them 40 ps ahead of the mean and clk_fec's own skew to 88 ps, so each
# such register more than 10 ps later than its branch's mean is moved to
# the leaf buffer of its branch within 40 um (100 um for the domain resets
# beside the root) whose output arrives nearest the mean, and moved back if
# that is no better. clk_smp is left alone:
# moving its capture registers lowered the branch's mean, and the branch
# balance then took its latest register from 345 to 403 ps.
# Leaf buffers of a branch that no inner gate stands above, since a register
# moved under a gate would change what it holds
proc branch_leaves {members} {
  set leaves {}
  foreach pin $members {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {![llength $driver]} continue
    set cell [get_cells -of_objects $driver]
    set name [get_full_name $cell]
    if {[dict exists $leaves $name] || ![string match BUF* [get_property $cell ref_name]]} continue
    if {[inner_gate_of [[find_inst $name] findITerm A]] ne ""} continue
    dict set leaves $name [get_property $driver arrival_max_rise]
  }
  return $leaves
}

proc advance_root_registers {pins} {
  set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  estimate_parasitics -placement
  set capture {}
  foreach path [find_timing_paths -path_delay max -from [get_clocks clk_lane] -to [get_clocks clk_fec] \
                  -group_path_count 1000000 -endpoint_path_count 1] {
    set clock_pin [get_property $path endpoint_clock_pin]
    if {$clock_pin ne "" && $clock_pin ne "NULL"} { dict set capture [get_full_name $clock_pin] 1 }
  }
  set moved 0
  foreach branch {fec_enc fec_lane} {
    set members [dict get $pins $branch]
    set branch_mean [mean [pin_arrivals $members]]
    set leaves [branch_leaves $members]
    foreach pin $members {
      set name [get_full_name $pin]
      if {![string match u_clk_rst/* $name] && ![dict exists $capture $name]} continue
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival - $branch_mean <= 10} continue
      if {[inner_gate_of [[find_inst [file dirname $name]] findITerm [file tail $name]]] ne ""} continue
      lassign [[find_inst [file dirname $name]] getLocation] x y
      # The domain reset registers sit beside the root, far from their branch's leaves
      set radius [expr {[string match u_clk_rst/* $name] ? 100 : 40}]
      set best ""
      set best_error 1e9
      dict for {leaf leaf_arrival} $leaves {
        lassign [[find_inst $leaf] getLocation] leaf_x leaf_y
        if {(abs($leaf_x - $x) + abs($leaf_y - $y)) / $dbu > $radius} continue
        set error [expr {abs($leaf_arrival + 3 - $branch_mean)}]
        if {$error < $best_error} {
          set best $leaf
          set best_error $error
        }
      }
      if {$best eq ""} continue
      set old_net [get_nets -of_objects $pin]
      disconnect_pin $old_net $pin
      connect_pin [get_nets -of_objects [get_pins $best/Y]] $pin
      estimate_parasitics -placement
      set now [get_property $pin arrival_max_rise]
      if {abs($now - $branch_mean) >= abs($arrival - $branch_mean)} {
        disconnect_pin [get_nets -of_objects $pin] $pin
        connect_pin $old_net $pin
        estimate_parasitics -placement
        continue
      }
      incr moved
      puts [format "clock: %s moved to %s, %.1f to %.1f ps against the %s mean of %.1f" \
        $name $best $arrival $now $branch $branch_mean]
    }
  }
  puts "clock: $moved clk_fec crossing registers moved to other leaves ([dict size $capture] capture pins from clk_lane)"
}

# pclk branch in shift mode
# In shift mode scan_clk reaches every register. The APB registers feed the
# clk_lane synchronizers and the APB outputs, whose budgets count from the
# mean arrival, so the short pclk tree would launch about 220 ps early. Delay
# cells go in behind the pclk mux until the branch's mean arrival is within
# half a cell of the clk_lane branch's. pclk is asynchronous in functional
# mode and its crossings ignore clock latency, so the delay costs nothing there.
#
# With scan_mode free, arrival_max_rise at a register's clock pin also holds
# the unclocked arrival through the clock muxes' select inputs, and in run 18
# it read the pclk registers at 291 ps where their clock arrived at 157 ps
# (FF, placement estimate). With pclk_shift_reference all (2.0), the branch
# is measured by its clock arrivals alone and balanced to the mean over every
# register, which is where the shift-mode port budgets count from; the
# macros' clock pins are left out of that mean, as the budgets leave them.
proc clock_arrivals {pins} {
  sta::worst_slack_cmd max
  set values {}
  foreach pin $pins {
    set latest ""
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![string match "*(clock prop)*" [$path tag]]} continue
      set arrival [sta::time_sta_ui [$path arrival]]
      if {$latest eq "" || $arrival > $latest} { set latest $arrival }
    }
    $paths finish
    if {$latest eq ""} { error "clock: no propagated clock arrival at [get_full_name $pin]" }
    lappend values $latest
  }
  return $values
}

proc shift_reference_pins {pins} {
  set all {}
  dict for {branch members} $pins {
    foreach pin $members {
      if {[get_property $pin lib_pin_name] eq "CLK"} { lappend all $pin }
    }
  }
  return $all
}

proc balance_pclk_for_shift {pins} {
  global clock_delay_cell pclk_shift_reference
  set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set mux u_clk_rst/u_mux_pclk/u_mux
  set step 20.0
  set added 0
  if {$pclk_shift_reference eq "all"} {
    set measure clock_arrivals
    set reference [shift_reference_pins $pins]
  } else {
    set measure pin_arrivals
    set reference [dict get $pins lane]
  }
  for {set round 0} {$round < 40} {incr round} {
    estimate_parasitics -placement
    set pclk_mean [mean [$measure [dict get $pins pclk]]]
    set lane_mean [mean [$measure $reference]]
    if {$lane_mean - $pclk_mean <= $step / 2} break
    lassign [[find_inst $mux] getLocation] x y
    insert_buffer -buffer_cell $clock_delay_cell -net [get_nets -of_objects [get_pins $mux/Y]] \
      -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
      -buffer_name clock_balance_pclk_$added -net_name clock_balance_pclk_$added
    incr added
    estimate_parasitics -placement
    set step [expr {[mean [$measure [dict get $pins pclk]]] - $pclk_mean}]
    if {$step <= 1.0} { error "clock: a delay cell on the pclk branch added $step ps" }
  }
  puts [format "clock: %d delay cells on the pclk branch, means %.1f (pclk) and %.1f ps (%s)" $added \
    [mean [$measure [dict get $pins pclk]]] [mean [$measure $reference]] \
    [expr {$pclk_shift_reference eq "all" ? "every register, clock arrivals" : "clk_lane"}]]
}

# Clock pin slew (2.1)
# The tree builder can leave a register on an inner net of its tree, where it
# sees that net's slew: one lane register read 88 ps at SS (estimate) on a
# net that fed eight leaf buffers, against the 60 ps that sign-off allows at
# TT. The tree builder's clusters can also leave a register far from its
# leaf, where the placement estimate reads low: in run 24 one encoder
# register 45 um from its leaf read 45 ps here and 71.5 ps at sign-off (TT).
# Each register clock pin over the limit or farther than the reach from its
# driver moves to the leaf buffer of its branch within the reach whose
# arrival is nearest its own, and moves back unless its slew falls under the
# limit with its arrival within 15 ps. With clock_pin_move_in_span (2.2), a
# move also stands if the new arrival lies within the span of the branch's
# other pins: in run 28 a lane register on an inner net read 85 ps here and
# arrived 21 ps ahead of every other clk_fec pin, and its move to a leaf,
# 18 ps later, went back.
proc repair_clock_pin_slew {pins limit reach} {
  set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  estimate_parasitics -placement
  set moved 0
  set left 0
  dict for {branch members} $pins {
    set leaves ""
    set span ""
    foreach pin $members {
      set name [get_full_name $pin]
      set ref [get_property [get_cells -of_objects $pin] ref_name]
      if {![string match SDF* $ref] && ![string match DFF* $ref]} continue
      set slew [get_property $pin slew_max]
      lassign [[find_inst [file dirname $name]] getLocation] x y
      set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      set distance 0
      if {[llength $driver]} {
        lassign [[find_inst [get_full_name [get_cells -of_objects $driver]]] getLocation] driver_x driver_y
        set distance [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / $dbu}]
      }
      if {$slew <= $limit && $distance <= $reach} continue
      set iterm [[find_inst [file dirname $name]] findITerm [file tail $name]]
      if {[inner_gate_of $iterm] ne ""} {
        incr left
        puts [format "clock: %s at %.1f ps stays under its inner gate" $name $slew]
        continue
      }
      if {$leaves eq ""} { set leaves [branch_leaves $members] }
      set arrival [get_property $pin arrival_max_rise]
      set best ""
      set best_error 1e9
      dict for {leaf leaf_arrival} $leaves {
        lassign [[find_inst $leaf] getLocation] leaf_x leaf_y
        if {(abs($leaf_x - $x) + abs($leaf_y - $y)) / $dbu > $reach} continue
        set error [expr {abs($leaf_arrival + 3 - $arrival)}]
        if {$error < $best_error} {
          set best $leaf
          set best_error $error
        }
      }
      if {$best eq ""} {
        incr left
        puts [format "clock: %s at %.1f ps and %.1f um has no leaf within %s um" $name $slew $distance $reach]
        continue
      }
      set old_net [get_nets -of_objects $pin]
      disconnect_pin $old_net $pin
      connect_pin [get_nets -of_objects [get_pins $best/Y]] $pin
      estimate_parasitics -placement
      set now_slew [get_property $pin slew_max]
      set now [get_property $pin arrival_max_rise]
      set in_span 0
      if {$::clock_pin_move_in_span} {
        if {$span eq ""} {
          foreach member $members { lappend span [get_property $member arrival_max_rise] }
          set span [lsort -real $span]
        }
        set others_min [lindex $span [expr {[lindex $span 0] == $arrival ? 1 : 0}]]
        set others_max [lindex $span [expr {[lindex $span end] == $arrival ? "end-1" : "end"}]]
        set in_span [expr {$now >= $others_min && $now <= $others_max}]
      }
      if {$now_slew > $limit || (abs($now - $arrival) > 15 && !$in_span)} {
        disconnect_pin [get_nets -of_objects $pin] $pin
        connect_pin $old_net $pin
        estimate_parasitics -placement
        incr left
        puts [format "clock: %s at %.1f ps kept, %s gave %.1f ps and %.1f to %.1f ps arrival" \
          $name $slew $best $now_slew $arrival $now]
        continue
      }
      incr moved
      puts [format "clock: %s moved to %s, slew %.1f to %.1f ps, arrival %.1f to %.1f ps, %.1f um from its old leaf" \
        $name $best $slew $now_slew $arrival $now $distance]
    }
  }
  puts "clock: $moved register clock pins moved for slew, $left left over $limit ps"
}

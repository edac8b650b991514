# Power breakdown tables, sourced by idle_power.tcl once the activity is set

proc add_row {table_name key internal switching leakage} {
  upvar #0 $table_name table
  foreach field {cells internal switching leakage} value [list 1 $internal $switching $leakage] {
    dict update table $key,$field sum { set sum [expr {[info exists sum] ? $sum + $value : $value}] }
  }
  dict set table keys $key 1
}

proc write_table {title column table_name {order {}}} {
  global report
  upvar #0 $table_name table
  set keys [expr {[llength $order] ? $order : [lsort [dict keys [dict get $table keys]]]}]
  puts $report "## $title"
  puts $report [format "%-34s %7s %12s %12s %12s %12s" $column cells internal_mw switching_mw leakage_mw total_mw]
  flush $report
  foreach key $keys {
    if {![dict exists $table $key,cells]} continue
    set internal [expr {1e3 * [dict get $table $key,internal]}]
    set switching [expr {1e3 * [dict get $table $key,switching]}]
    set leakage [expr {1e3 * [dict get $table $key,leakage]}]
    puts $report [format "%-34s %7d %12.4f %12.4f %12.4f %12.4f" $key [dict get $table $key,cells] \
      $internal $switching $leakage [expr {$internal + $switching + $leakage}]]
  }
}

# Unit of a cell
# Generate indices are dropped, so the eight groups and five lanes add up, and
# the encoder pair is split into its two encoders and its output side.
proc unit_of {name} {
  global tree_cell wrapper_names
  if {[dict exists $tree_cell $name] && $name ni $wrapper_names} { return "(clock tree)" }
  if {[regexp {^hold\d+$} $name]} { return "(hold buffers)" }
  set parts [split $name /]
  if {[llength $parts] == 1 || ![regexp {^[ug]_} [lindex $parts 0]]} { return "(top level)" }
  set unit [regsub -all {\[\d+\]} [lindex $parts 0] {}]
  if {$unit eq "u_rs_encoder_pair" && [llength $parts] > 2} { append unit /[lindex $parts 1] }
  return $unit
}

proc flavour_of {lib_cell} {
  if {[regexp {_(R|L|SL)$} $lib_cell -> flavour]} { return $flavour }
  return other
}

proc drive_of {lib_cell} {
  if {[regexp {(x[0-9p]+)_ASAP7} $lib_cell -> drive]} { return $drive }
  return other
}

set power_of_cell [dict create]
foreach cell $cells {
  dict set power_of_cell [get_full_name $cell] [lrange [sta::instance_power $cell $scene] 0 2]
}

# Unit by branch
set ::unit_table [dict create]
foreach cell $cells {
  set name [get_full_name $cell]
  lassign [dict get $power_of_cell $name] internal switching leakage
  add_row ::unit_table "[unit_of $name] [dict get $branch_of_cell $name]" $internal $switching $leakage
}
write_table "units by clock branch" "unit branch" ::unit_table

# Classes
# Leakage is a class of its own here, so the other rows are dynamic power.
# Register clock pins are found by a last pass with every register output
# held still, below.
proc detailed_class {cell} {
  global wrapper_names
  set name [get_full_name $cell]
  if {$name in $wrapper_names} { return clock_gate }
  set class [class_of $cell]
  if {$class eq "register"} { return register_internal_and_output }
  if {$class eq "logic"} { return combinational_logic }
  return $class
}
set ::class_table [dict create]
set leakage_total 0.0
foreach cell $cells {
  set name [get_full_name $cell]
  lassign [dict get $power_of_cell $name] internal switching leakage
  if {[dict get $branch_of_cell $name] eq "macro"} {
    add_row ::class_table macro $internal $switching $leakage
    continue
  }
  add_row ::class_table [detailed_class $cell] $internal $switching 0.0
  set leakage_total [expr {$leakage_total + $leakage}]
}

# Threshold flavour and drive strength
set ::flavour_table [dict create]
set ::drive_table [dict create]
foreach cell $cells {
  set name [get_full_name $cell]
  set lib_cell [get_property $cell ref_name]
  lassign [dict get $power_of_cell $name] internal switching leakage
  if {[dict get $branch_of_cell $name] eq "macro"} continue
  add_row ::flavour_table [flavour_of $lib_cell] $internal $switching $leakage
  add_row ::drive_table [drive_of $lib_cell] $internal $switching $leakage
}
write_table "threshold flavours, standard cells" flavour ::flavour_table
write_table "drive strengths, standard cells" drive ::drive_table

# Nets and register groups that switch the most
# A net's switching power is its driver's, and a register group is the RTL
# register without its bit index.
set net_power {}
set group_power [dict create]
foreach cell $cells {
  set name [get_full_name $cell]
  lassign [dict get $power_of_cell $name] internal switching leakage
  if {[dict get $branch_of_cell $name] eq "macro"} continue
  set outputs [output_pin $cell]
  if {[llength $outputs] == 1} {
    # Open outputs (unused spares) give the NULL net
    set net [get_nets -quiet -of_objects $outputs]
    if {[llength $net] == 1 && $net ne "NULL"} {
      lassign [get_property $outputs activity] density duty origin
      lappend net_power [list [get_full_name $net] $switching [dict get $branch_of_cell $name] \
        [get_property $cell ref_name] $density $origin]
    }
  }
  if {[regexp {^(.*?)(\[\d+\])*_reg$} $name -> group] || [regexp {^(.*)_reg$} $name -> group]} {
    dict update group_power $group entry {
      if {![info exists entry]} { set entry {0 0.0} }
      lassign $entry count sum
      set entry [list [incr count] [expr {$sum + $internal + $switching + $leakage}]]
    }
  }
}
puts $report "## nets by switching power, first 20"
puts $report [format "%-56s %-11s %-22s %10s %-11s %12s" net branch driver density origin switching_uw]
foreach row [lrange [lsort -real -decreasing -index 1 $net_power] 0 19] {
  lassign $row net switching branch driver density origin
  puts $report [format "%-56s %-11s %-22s %10.3e %-11s %12.3f" $net $branch $driver $density $origin [expr {1e6 * $switching}]]
}
set groups {}
dict for {group entry} $group_power { lappend groups [list $group {*}$entry] }
puts $report "## register groups by power, first 20"
puts $report [format "%-60s %6s %12s" group bits total_uw]
foreach row [lrange [lsort -real -decreasing -index 2 $groups] 0 19] {
  lassign $row group count sum
  puts $report [format "%-60s %6d %12.3f" $group $count [expr {1e6 * $sum}]]
}

# Registers that hold their value
# A register holds in most cycles when its RTL bit changes in fewer than half
# of the cycles of its branch clock, and in nearly all when in under a tenth.
# Its clock runs when the gate above it has RTL activity in this window.
set ::hold_table [dict create]
foreach cell $cells {
  set name [get_full_name $cell]
  if {![regexp {^(.*)_reg$} $name -> register]} continue
  set branch [dict get $branch_of_cell $name]
  set unit "[unit_of $name] $branch"
  set rate [dict get $branch_rate $branch]
  lassign [dict get $activity $register] density duty
  set clock_pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name == CLK"]
  set running 0
  if {[llength $clock_pin] == 1 && [dict exists $tree_root [get_full_name $clock_pin]]} {
    set gate [dict get $tree_root [get_full_name $clock_pin]]
    set running [expr {[lindex [dict get $activity [file dirname $gate]/clk_out] 0] > 0}]
  }
  set per_cycle [expr {$density / $rate}]
  foreach field {registers clocked holds_half holds_tenth clocked_holds_half clocked_holds_tenth} \
          value [list 1 $running [expr {$per_cycle < 0.5}] [expr {$per_cycle < 0.1}] \
                   [expr {$running && $per_cycle < 0.5}] [expr {$running && $per_cycle < 0.1}]] {
    dict incr ::hold_table $unit,$field $value
  }
  dict set ::hold_table keys $unit 1
}
# Gating candidates: clocked groups whose bits change in under a tenth of
# their cycles, by the power that their registers draw
set candidates [dict create]
foreach cell $cells {
  set name [get_full_name $cell]
  if {![regexp {^(.*)_reg$} $name -> register]} continue
  set branch [dict get $branch_of_cell $name]
  lassign [dict get $activity $register] density duty
  set clock_pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name == CLK"]
  if {[llength $clock_pin] != 1 || ![dict exists $tree_root [get_full_name $clock_pin]]} continue
  set gate [dict get $tree_root [get_full_name $clock_pin]]
  set clock_density [lindex [dict get $activity [file dirname $gate]/clk_out] 0]
  if {$clock_density <= 0 || $density / [dict get $branch_rate $branch] >= 0.1} continue
  regsub {(\[\d+\])*$} $register {} group
  lassign [dict get $power_of_cell $name] internal switching leakage
  dict update candidates $group entry {
    if {![info exists entry]} { set entry [list 0 0.0 0.0 $branch $gate] }
    lassign $entry count sum changes branch_name gate_name
    set entry [list [incr count] [expr {$sum + $internal + $switching + $leakage}] [expr {$changes + $density}] $branch_name $gate_name]
  }
}
set rows {}
dict for {group entry} $candidates { lappend rows [list $group {*}$entry] }
puts $report "## clocked register groups that change in under a tenth of their cycles, first 30 by power"
puts $report [format "%-44s %5s %-11s %10s %10s  %s" group bits branch changes_mhz total_uw gate]
foreach row [lrange [lsort -real -decreasing -index 2 $rows] 0 29] {
  lassign $row group count sum changes branch gate
  puts $report [format "%-44s %5d %-11s %10.3f %10.3f  %s" $group $count $branch [expr {$changes / 1e6}] [expr {1e6 * $sum}] $gate]
}

puts $report "## registers that hold their value, by unit and branch"
puts $report [format "%-34s %9s %8s %10s %11s %14s %15s" unit registers clocked holds_half holds_tenth clocked_half clocked_tenth]
foreach unit [lsort [dict keys [dict get $::hold_table keys]]] {
  set row [list $unit]
  foreach field {registers clocked holds_half holds_tenth clocked_holds_half clocked_holds_tenth} {
    lappend row [expr {[dict exists $::hold_table $unit,$field] ? [dict get $::hold_table $unit,$field] : 0}]
  }
  puts $report [format "%-34s %9d %8d %10d %11d %14d %15d" {*}$row]
}

# Low-threshold cells with setup slack to spare, at SS on a routed database
# (on placement estimates each pin's slack took minutes)
if {$corner eq "SS" && $routed} {
  set ::slack_table [dict create]
  foreach cell $cells {
    set lib_cell [get_property $cell ref_name]
    set flavour [flavour_of $lib_cell]
    if {$flavour ni {L SL}} continue
    set name [get_full_name $cell]
    set worst ""
    foreach output [output_pin $cell] {
      set slack [get_property $output slack_max]
      if {$slack eq "" || ![string is double $slack]} continue
      if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    set unit [unit_of $name]
    dict incr ::slack_table $unit,$flavour,cells
    if {$worst eq "" || $worst > 1e20} {
      dict incr ::slack_table $unit,$flavour,untimed
    } elseif {$worst > 100.0} {
      dict incr ::slack_table $unit,$flavour,above_100
    }
    dict set ::slack_table keys $unit 1
  }
  puts $report "## low-threshold cells by unit, setup slack above 100 ps (func mode, this corner)"
  puts $report [format "%-34s %8s %10s %9s %9s %11s %10s" unit lvt lvt_100 lvt_none slvt slvt_100 slvt_none]
  foreach unit [lsort [dict keys [dict get $::slack_table keys]]] {
    set row [list $unit]
    foreach flavour {L SL} {
      foreach field {cells above_100 untimed} {
        set key $unit,$flavour,$field
        lappend row [expr {[dict exists $::slack_table $key] ? [dict get $::slack_table $key] : 0}]
      }
    }
    puts $report [format "%-34s %8d %10d %9d %9d %11d %10d" {*}$row]
  }
}

# Register clock pins
# Every register output is held still, so each register's remaining
# internal power is what its clock pin draws. This pass comes last, because
# it changes the activity of the logic behind the registers.
# Every duty is read before any pin is set, since each setting restarts the propagation.
set register_cells {}
set held {}
foreach cell $cells {
  if {[class_of $cell] ne "register"} continue
  lappend register_cells $cell
  foreach output [output_pin $cell] {
    lassign [get_property $output activity] density duty origin
    lappend held $output $duty
  }
}
foreach {output duty} $held { sta::set_power_pin_activity $output 0.0 $duty }
set clock_pin_power 0.0
foreach cell $register_cells {
  set clock_pin_power [expr {$clock_pin_power + [lindex [sta::instance_power $cell $scene] 0]}]
}
set register_internal [dict get $::class_table register_internal_and_output,internal]
dict set ::class_table register_internal_and_output,internal [expr {$register_internal - $clock_pin_power}]
dict set ::class_table register_clock_pins,cells [llength $register_cells]
dict set ::class_table register_clock_pins,internal $clock_pin_power
dict set ::class_table register_clock_pins,switching 0.0
dict set ::class_table register_clock_pins,leakage 0.0
dict set ::class_table leakage,cells [llength $cells]
dict set ::class_table leakage,internal 0.0
dict set ::class_table leakage,switching 0.0
dict set ::class_table leakage,leakage $leakage_total
write_table "classes, dynamic power apart from the leakage row" class ::class_table \
  {clock_tree clock_gate register_clock_pins register_internal_and_output hold_buffer combinational_logic leakage macro}

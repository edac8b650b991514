# Spare cells by type and band, and their reach from the registers
source flow/scripts/common.tcl
read_db $::env(DATABASE)
read_libraries
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set bands {lane encoder_a encoder_b builder aligner apb}
set types {tie dff inv1 inv4 buf2 buf4 nand2 nor2 aoi21 oai21 ao22}

proc centre {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# A spare is in use once its output drives a net or an input leaves its
# group's tie-off net. A tie cell stays free, since its net can take more pins.
proc spare_used {inst group} {
  set tie [[ord::get_db_block] findInst "spare_${group}_tie"]
  if {$tie eq "NULL" || $inst eq $tie} { return 0 }
  set low [[$tie findITerm L] getNet]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$iterm isOutputSignal] || $net ne $low} { return 1 }
  }
  return 0
}

# Spares, and every other placed standard cell that is not fill or a tap
set spare_total 0
set used {}
set placed 0
foreach inst [$block getInsts] {
  set name [inst_name $inst]
  if {[regexp {^spare_((.+)_[0-9]+)_([a-z0-9]+)$} $name -> group band type]} {
    incr spare_total
    if {[spare_used $inst $group]} {
      lappend used $name
      continue
    }
    lappend spares($type) [centre $inst]
    incr count($band,$type)
    continue
  }
  set master [$inst getMaster]
  if {[$inst isPlaced] && ![$master isBlock] && [$master getType] ni {CORE_SPACER CORE_WELLTAP}} { incr placed }
}

# Registers: every sequential cell but the SRAMs and the spares
set registers {}
foreach cell [all_registers -cells] {
  set name [get_full_name $cell]
  if {[string match spare_* $name]} continue
  set inst [find_inst $name]
  if {[[$inst getMaster] isBlock]} continue
  lappend registers [list $name {*}[centre $inst]]
}

# Farthest register from the nearest spare of each type (Manhattan)
foreach type $types {
  set farthest($type) ""
  if {![info exists spares($type)]} continue
  set worst -1.0
  foreach register $registers {
    lassign $register name x y
    set nearest 1e9
    foreach spare $spares($type) {
      lassign $spare spare_x spare_y
      set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
      if {$distance < $nearest} { set nearest $distance }
    }
    if {$nearest > $worst} {
      set worst $nearest
      set farthest($type) [list $nearest $name]
    }
  }
}

# Table
set columns [concat Type $bands Total {{Farthest register (um)}}]
set rows {}
set missing {}
foreach type $types {
  set row [list $type]
  set total 0
  foreach band $bands {
    set number [expr {[info exists count($band,$type)] ? $count($band,$type) : 0}]
    if {$number == 0} { lappend missing "$type in $band" }
    lappend row $number
    incr total $number
  }
  lappend row $total [expr {$farthest($type) eq "" ? "none" : [format %.1f [lindex $farthest($type) 0]]}]
  lappend rows $row
}
set widths {}
foreach column $columns { lappend widths [string length $column] }
foreach row $rows {
  set widths [lmap width $widths cell $row {expr {max($width, [string length $cell])}}]
}
set rule [join [lmap width $widths {string repeat = $width}] "  "]
proc table_line {cells widths} {
  return [string trimright [join [lmap cell $cells width $widths {format "%-*s" $width $cell}] "  "]]
}

set report [open $::env(REPORT) w]
puts $report "Spare cells\n===========\n"
puts $report [format "%d spare cells against %d placed instances (%.2f%%), in %s." $spare_total $placed \
  [expr {$placed ? 100.0 * $spare_total / $placed : 0}] [join $bands ", "]]
if {[llength $used]} {
  puts $report "\n[llength $used] in use: [join [lsort $used] {, }]."
}
puts $report "\nThe table counts the free spares. Distances run from each of the [llength $registers] registers"
puts $report "to the nearest free spare of the type, centre to centre and along the axes.\n"
puts $report $rule
puts $report [table_line $columns $widths]
puts $report $rule
foreach row $rows { puts $report [table_line $row $widths] }
puts $report $rule
set failed 0
if {$spare_total == 0} {
  puts $report "\nThe database holds no spare cells."
  set failed 1
} elseif {[llength $missing]} {
  puts $report "\nMissing: [join $missing {, }]."
  set failed 1
} else {
  set worst [lindex [lsort -real -decreasing -index 1 [lmap type $types {list $type [lindex $farthest($type) 0]}]] 0]
  puts $report [format "\nThe farthest register is %s, %.1f um from the nearest %s." \
    [lindex $farthest([lindex $worst 0]) 1] [lindex $worst 1] [lindex $worst 0]]
}
close $report
puts [read [open $::env(REPORT)]]
if {$failed} {
  puts "spare report: FAIL"
  exit 1
}
puts "spare report: PASS"

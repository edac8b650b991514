# Stage 4.1: scan chains, stitched by location after global placement
source flow/scripts/common.tcl
read_db $build/4_gpl.odb
read_libraries

set block [ord::get_db_block]
set chain_count 16

# Clock branches
# Every scan flop is traced back to its root gate or scan clock mux. The
# enable flop of the clk_lane gate sits on the root ahead of the gates and
# goes with the clk_lane branch.
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set root [clock_root [$inst findITerm CLK] $branch_of_root]
  if {$root eq ""} { error "scan: no root gate found for [inst_name $inst]" }
  set branch [dict get $branch_of_root $root]
  if {$branch eq "root"} { set branch lane }
  dict lappend flops $branch $inst
}

# Chains per branch
# Every branch gets one chain, and each further chain goes to the branch whose
# chains are longest, which keeps the longest chain as short as it can be.
set chains_of {}
dict for {branch members} $flops { dict set chains_of $branch 1 }
for {set extra [expr {$chain_count - [dict size $chains_of]}]} {$extra > 0} {incr extra -1} {
  set longest ""
  set length 0
  dict for {branch members} $flops {
    set per_chain [expr {double([llength $members]) / [dict get $chains_of $branch]}]
    if {$per_chain > $length} {
      set longest $branch
      set length $per_chain
    }
  }
  dict incr chains_of $longest
}

# Order by location
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set strip [expr {round(3.0 * [$block getDbUnitsPerMicron])}]
proc serpentine {members} {
  global strip
  set keyed {}
  foreach inst $members {
    lassign [centre $inst] x y
    set row [expr {$y / $strip}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lappend ordered [lindex $entry 2] }
  return $ordered
}

# Leaf groups
# Each flop goes with the clock gate or mux that drives its clock pin, and a
# chain walks one such group before it moves to the next. Neighbours on
# different gates differ in clock arrival by up to the branch's skew, and
# every such pair cost a chain of hold buffers on its scan input.
proc leaf_gate {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver ""
    foreach candidate [[$iterm getNet] getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { error "scan: no driver ahead of [inst_name $inst]/CLK" }
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if {![string match BUF* $master] && ![string match INV* $master]} { return [inst_name $source] }
    foreach candidate [$source getITerms] {
      if {[$candidate isInputSignal]} { set iterm $candidate }
    }
  }
  error "scan: no clock gate within 16 cells of [inst_name $inst]/CLK"
}

proc group_centre {members} {
  set x 0
  set y 0
  foreach inst $members {
    lassign [centre $inst] inst_x inst_y
    incr x $inst_x
    incr y $inst_y
  }
  return [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
}

# Groups are taken in serpentine order of their centres, each group's flops
# in serpentine strips, and the walk is cut into the branch's chains.
set group_strip [expr {round(20.0 * [$block getDbUnitsPerMicron])}]
set chains {}
foreach branch [lsort [dict keys $flops]] {
  set groups {}
  foreach inst [dict get $flops $branch] { dict lappend groups [leaf_gate $inst] $inst }
  set keyed {}
  dict for {gate members} $groups {
    lassign [group_centre $members] x y
    set row [expr {$y / $group_strip}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $gate]
  }
  set walk {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend walk {*}[serpentine [dict get $groups [lindex $entry 2]]]
  }
  set count [dict get $chains_of $branch]
  for {set piece 0} {$piece < $count} {incr piece} {
    set first [expr {round(double([llength $walk]) * $piece / $count)}]
    set last [expr {round(double([llength $walk]) * ($piece + 1) / $count) - 1}]
    lappend chains [list $branch [lrange $walk $first $last]]
  }
  puts "scan: $branch holds [dict size $groups] clock gate groups"
}

# Ports
# Port pairs go to the branches in name order (fec_enc takes 0 to 8, fec_lane
# 9 and 10, lane 11, pclk 12 and smp 13 to 15 at the current counts), which
# the functional constraints follow. Inside a branch, chains are matched to
# pairs by height on the east edge, and each chain runs in the direction that
# puts its ends nearest its two pins.
proc port_centre {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {first second} {
  return [expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}]
}

set port_of {}
set next_port 0
foreach branch [lsort [dict keys $flops]] {
  set port_heights {}
  set chain_heights {}
  set position 0
  foreach chain $chains {
    if {[lindex $chain 0] eq $branch} {
      set total 0
      foreach inst [lindex $chain 1] { incr total [lindex [centre $inst] 1] }
      lappend chain_heights [list [expr {$total / [llength [lindex $chain 1]]}] $position]
      set index $next_port
      incr next_port
      set height [expr {[lindex [port_centre "scan_in\[$index\]"] 1] + [lindex [port_centre "scan_out\[$index\]"] 1]}]
      lappend port_heights [list $height $index]
    }
    incr position
  }
  foreach port [lsort -integer -index 0 $port_heights] chain [lsort -integer -index 0 $chain_heights] {
    dict set port_of [lindex $chain 1] [lindex $port 1]
  }
}

# A chain must not end on a synchronizer's first stage, whose output would
# then also feed the scan_out port. The last other flop takes the end.
proc first_stage {inst} { return [string match {*u_sync_*/stage\[0\]*} [inst_name $inst]] }

# Stitching
# SDFH has only QN, so every flop inverts and a chain of odd length inverts
# its data from scan_in to scan_out.
set summary [open $build/reports/scan_chains.txt w]
set order [open $build/reports/scan_order.txt w]
puts $summary [format "%-5s %-8s %6s %-12s %-12s %6s  %s" chain branch flops scan_in scan_out invert "first / last"]
set old_outputs {}
set position 0
foreach chain $chains {
  lassign $chain branch members
  set index [dict get $port_of $position]
  incr position
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set in_point [port_centre "scan_in\[$index\]"]
  set out_point [port_centre "scan_out\[$index\]"]
  set head [centre [lindex $members 0]]
  set tail [centre [lindex $members end]]
  if {[distance $head $in_point] + [distance $tail $out_point] > [distance $tail $in_point] + [distance $head $out_point]} {
    set members [lreverse $members]
  }
  for {set last [expr {[llength $members] - 1}]} {$last >= 0 && [first_stage [lindex $members $last]]} {incr last -1} {}
  if {$last < 0} { error "scan: chain $index holds only synchronizer first stages" }
  set members [concat [lreplace $members $last $last] [list [lindex $members $last]]]

  set net [$scan_in getNet]
  foreach inst $members {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[inst_name $inst]_scan"]
      $output connect $net
    }
  }

  dict set old_outputs [[$scan_out getNet] getName] 1
  $scan_out disconnect
  $scan_out connect $net

  set parity [expr {[llength $members] % 2}]
  puts $summary [format "%-5d %-8s %6d %-12s %-12s %6s  %s / %s" $index $branch [llength $members] \
    "scan_in\[$index\]" "scan_out\[$index\]" [expr {$parity ? "yes" : "no"}] \
    [inst_name [lindex $members 0]] [inst_name [lindex $members end]]]
  set step 0
  foreach inst $members { puts $order "$index [incr step] [inst_name $inst]" }
  puts "scan: chain $index on $branch, [llength $members] flops, inverting [expr {$parity ? "yes" : "no"}]"
}
close $summary
close $order

# The old scan_out net and its tie cell
foreach name [dict keys $old_outputs] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getBTerms]]} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match TIELO* [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
  }
  odb::dbNet_destroy $net
}

dict for {branch count} $chains_of {
  puts "scan: $branch [llength [dict get $flops $branch]] flops in $count chains"
}

read_constraints $sdc_func
check_constrained
write_db $build/4_1_stitch.odb

# Placement of new cells in the filled, routed database

namespace eval eco_rows {
  variable ready 0
}
if {![info exists ::eco_removed_fillers]} { set ::eco_removed_fillers {} }
if {![info exists ::eco_fill_count]} { set ::eco_fill_count 0 }

proc eco_is_filler {master} {
  return [expr {[$master getType] eq "CORE_SPACER" && [string match FILLER* [$master getName]]}]
}

# Row index
# Each row level keeps its row segments and the cells on it, fillers marked,
# so that a placement looks at a few levels instead of the whole block. The
# index is built once and kept up to date by eco_place. A session that
# places or removes cells by other means must call eco_rows_index again.
proc eco_rows_index {} {
  variable ::eco_rows::ready
  variable ::eco_rows::levels
  variable ::eco_rows::bottom
  variable ::eco_rows::pitch
  variable ::eco_rows::site
  variable ::eco_rows::cells
  variable ::eco_rows::segments
  variable ::eco_rows::windows
  variable ::eco_rows::fences

  set block [ord::get_db_block]
  set rows [$block getRows]
  if {[llength $rows] == 0} { error "eco_place: the block has no rows" }
  set first [lindex $rows 0]
  set site [[$first getSite] getWidth]
  set pitch [[$first getSite] getHeight]
  set bottom [[$first getBBox] yMin]
  foreach row $rows {
    set box [$row getBBox]
    if {[$box yMin] < $bottom} { set bottom [$box yMin] }
  }
  array unset segments
  array unset cells
  array unset windows
  foreach row $rows {
    set box [$row getBBox]
    if {[[$row getSite] getWidth] != $site || [$box dy] != $pitch} {
      error "eco_place: row [$row getName] is not on the single-height site grid"
    }
    set level [expr {([$box yMin] - $bottom) / $pitch}]
    lappend segments($level) [list [$box xMin] [$box xMax] [$row getOrient]]
    set cells($level) {}
  }
  set levels [lsort -integer [array names segments]]
  foreach level $levels { set segments($level) [lsort -integer -index 0 $segments($level)] }

  # Cells, fixed blocks and placement blockages by level
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set kind [expr {[eco_is_filler [$inst getMaster]] ? "filler" : "cell"}]
    eco_rows_add [$inst getBBox] $kind $inst
  }
  foreach blockage [$block getBlockages] {
    eco_rows_add [$blockage getBBox] cell NULL
  }
  foreach level $levels { set cells($level) [lsort -integer -index 0 $cells($level)] }

  # Fences: every box of every region, with its group
  set fences {}
  foreach region [$block getRegions] {
    set groups [$region getGroups]
    set group [expr {[llength $groups] ? [lindex $groups 0] : "NULL"}]
    foreach box [$region getBoundaries] {
      lappend fences [list [$region getName] $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set ready 1
}

proc eco_rows_add {box kind inst} {
  variable ::eco_rows::bottom
  variable ::eco_rows::pitch
  variable ::eco_rows::cells
  set low [expr {max(0, ([$box yMin] - $bottom) / $pitch)}]
  set high [expr {([$box yMax] - $bottom + $pitch - 1) / $pitch}]
  for {set level $low} {$level < $high} {incr level} {
    if {[info exists cells($level)]} {
      lappend cells($level) [list [$box xMin] [$box xMax] $kind $inst]
    }
  }
}

# Free windows of a level: row segments less every cell that is not a filler
proc eco_rows_windows {level} {
  variable ::eco_rows::segments
  variable ::eco_rows::cells
  variable ::eco_rows::windows
  if {[info exists windows($level)]} { return $windows($level) }
  set result {}
  foreach segment $segments($level) {
    lassign $segment from to orient
    set start $from
    foreach cell $cells($level) {
      lassign $cell left right kind
      if {$kind eq "filler" || $right <= $start || $left >= $to} continue
      if {$left > $start} { lappend result [list $start $left $orient $from] }
      set start [expr {max($start, $right)}]
    }
    if {$start < $to} { lappend result [list $start $to $orient $from] }
  }
  set windows($level) $result
  return $result
}

# Horizontal spans allowed on a level: inside the fence for a cell of a
# group, clear of every fence for any other cell
proc eco_rows_spans {level fence} {
  variable ::eco_rows::bottom
  variable ::eco_rows::pitch
  variable ::eco_rows::fences
  set low [expr {$bottom + $level * $pitch}]
  set high [expr {$low + $pitch}]
  set allowed {}
  set barred {}
  foreach box $fences {
    lassign $box name group left lower right upper
    if {$name eq $fence} {
      if {$lower <= $low && $high <= $upper} { lappend allowed [list $left $right] }
    } elseif {$lower < $high && $low < $upper} {
      lappend barred [list $left $right]
    }
  }
  if {$fence eq ""} { set allowed {{-1e18 1e18}} }
  return [list $allowed $barred]
}

# M2 over a new cell
# M2 wires of other nets run over filler sites. A cell with M2 shapes of its
# own (XOR2, the flops) then shorts to them, and the router reaches a pin of
# any new cell only through M2 above it, so every new cell goes where no M2
# wire or via of another net crosses its outline. A first trial put an XOR2
# pin under a wire and shorted the two nets, and a second left 45 shorts at
# spare pins under held wires.
set eco_m2_bin 1000

proc eco_m2_index {} {
  variable ::eco_rows::bottom
  variable ::eco_rows::pitch
  variable ::eco_rows::m2
  variable ::eco_rows::m2_ready
  array unset m2
  set bin $::eco_m2_bin
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || $wire eq ""} continue
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL" || $via eq ""} { set via [$shape getVia] }
          if {[[$via getBottomLayer] getName] ni {M1 M2}} continue
        } elseif {[[$shape getTechLayer] getName] ne "M2"} {
          continue
        }
        set box [$shape getBox]
        set entry [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        set low [expr {max(0, ([$box yMin] - $bottom) / $pitch)}]
        set high [expr {([$box yMax] - $bottom) / $pitch}]
        for {set level $low} {$level <= $high} {incr level} {
          for {set x [expr {[$box xMin] / $bin}]} {$x <= [$box xMax] / $bin} {incr x} {
            lappend m2($level,$x) $entry
          }
        }
      }
    }
  }
  set m2_ready 1
}

proc eco_m2_clear {master level left orient} {
  variable ::eco_rows::bottom
  variable ::eco_rows::pitch
  variable ::eco_rows::m2
  variable ::eco_rows::m2_ready
  if {![info exists m2_ready]} { eco_m2_index }
  set bin $::eco_m2_bin
  set x1 $left
  set x2 [expr {$left + [$master getWidth]}]
  set y1 [expr {$bottom + $level * $pitch}]
  set y2 [expr {$y1 + $pitch}]
  for {set x [expr {$x1 / $bin}]} {$x <= $x2 / $bin} {incr x} {
    if {![info exists m2($level,$x)]} continue
    foreach wire $m2($level,$x) {
      lassign $wire wx1 wy1 wx2 wy2
      if {$wx1 < $x2 && $x1 < $wx2 && $wy1 < $y2 && $y1 < $wy2} { return 0 }
    }
  }
  return 1
}

# Best site on one level for a cell of the given width, centred near x
proc eco_rows_best {level master x fence} {
  variable ::eco_rows::site
  set width [$master getWidth]
  lassign [eco_rows_spans $level $fence] allowed barred
  set best {}
  foreach window [eco_rows_windows $level] {
    lassign $window from to orient origin
    foreach span $allowed {
      set pieces [list [list [expr {max($from, [lindex $span 0])}] [expr {min($to, [lindex $span 1])}]]]
      foreach bar $barred {
        set kept {}
        foreach piece $pieces {
          lassign $piece left right
          lassign $bar bar_left bar_right
          if {$bar_right <= $left || $bar_left >= $right} {
            lappend kept $piece
            continue
          }
          if {$bar_left > $left} { lappend kept [list $left $bar_left] }
          if {$bar_right < $right} { lappend kept [list $bar_right $right] }
        }
        set pieces $kept
      }
      foreach piece $pieces {
        lassign $piece left right
        # Fence edges need not sit on the site grid
        set left [expr {$origin + (($left - $origin + $site - 1) / $site) * $site}]
        set right [expr {$origin + (($right - $origin) / $site) * $site}]
        if {$right - $left < $width} continue
        set nearest [expr {$origin + round(($x - $width / 2.0 - $origin) / double($site)) * $site}]
        set nearest [expr {min(max($nearest, $left), $right - $width)}]
        set places {}
        for {set place $left} {$place <= $right - $width} {incr place $site} {
          lappend places [list [expr {abs($place - $nearest)}] $place]
        }
        foreach candidate [lsort -integer -index 0 $places] {
          set place [lindex $candidate 1]
          set cost [expr {abs($place + $width / 2.0 - $x)}]
          if {$best ne "" && $cost >= [lindex $best 0]} break
          if {[eco_m2_clear $master $level $place $orient]} {
            set best [list $cost $place $orient]
            break
          }
        }
      }
    }
  }
  return $best
}

proc eco_connect_supplies {inst} {
  set block [ord::get_db_block]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {POWER GROUND}} continue
    set net [$block findNet [$mterm getName]]
    if {$net eq "NULL" || $net eq ""} { error "eco_place: no supply net [$mterm getName]" }
    $iterm connect $net
  }
}

# Place an unplaced instance at the free or filled site nearest to (x, y),
# the point where its centre should be, in um. Fillers under it are
# removed and the rest of their span is filled again in their flavour.
proc eco_place {inst x_um y_um} {
  variable ::eco_rows::ready
  variable ::eco_rows::levels
  variable ::eco_rows::bottom
  variable ::eco_rows::pitch
  variable ::eco_rows::site
  variable ::eco_rows::cells
  variable ::eco_rows::windows
  variable ::eco_rows::fences

  set block [ord::get_db_block]
  if {![string match *dbInst* $inst]} {
    set name $inst
    set inst [$block findInst $name]
    if {$inst eq "NULL" || $inst eq ""} { set inst [$block findInst [regsub -all {[][/]} $name {\\&}]] }
    if {$inst eq "NULL" || $inst eq ""} { error "eco_place: no instance $name" }
  }
  if {[$inst isPlaced]} { error "eco_place: [$inst getName] is already placed" }
  if {!$ready} { eco_rows_index }
  set dbu [$block getDbUnitsPerMicron]
  set x [expr {round($x_um * $dbu)}]
  set y [expr {round($y_um * $dbu)}]
  set master [$inst getMaster]
  set width [$master getWidth]
  if {[$master getHeight] != $pitch || $width % $site} {
    error "eco_place: [$master getName] is not a single-height cell on the site grid"
  }

  # Fence: the instance's own group, else the region that holds the point
  set fence ""
  set group [$inst getGroup]
  if {$group ne "NULL" && $group ne ""} {
    set fence [[$group getRegion] getName]
  } else {
    foreach box $fences {
      lassign $box name region_group left lower right upper
      if {$region_group ne "NULL" && $x >= $left && $x < $right && $y >= $lower && $y < $upper} {
        set fence $name
        set group $region_group
        break
      }
    }
  }

  # Nearest level first, outward until the vertical distance alone loses
  set target [expr {round(($y - $bottom - $pitch / 2.0) / double($pitch))}]
  set first [lindex $levels 0]
  set last [lindex $levels end]
  set best {}
  for {set step 0} {1} {incr step} {
    set candidates {}
    foreach level [lsort -unique [list [expr {$target - $step}] [expr {$target + $step}]]] {
      if {$level >= $first && $level <= $last} { lappend candidates $level }
    }
    set lowest [expr {min(abs($bottom + ($target - $step) * $pitch + $pitch / 2.0 - $y),
                          abs($bottom + ($target + $step) * $pitch + $pitch / 2.0 - $y))}]
    if {$best ne "" && $lowest > [lindex $best 0]} break
    if {$target - $step < $first && $target + $step > $last} break
    foreach level $candidates {
      if {![info exists cells($level)]} continue
      set found [eco_rows_best $level $master $x $fence]
      if {$found eq ""} continue
      lassign $found cost place orient
      set cost [expr {$cost + abs($bottom + $level * $pitch + $pitch / 2.0 - $y)}]
      if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $level $place $orient] }
    }
  }
  if {$best eq ""} { error "eco_place: no free site for [$inst getName] near $x_um $y_um" }
  lassign $best cost level left orient
  set right [expr {$left + $width}]
  set lower [expr {$bottom + $level * $pitch}]

  # Fillers under the cell, and what is left of each beside it
  set kept {}
  set refill {}
  foreach cell $cells($level) {
    lassign $cell from to kind filler
    if {$kind ne "filler" || $to <= $left || $from >= $right} {
      lappend kept $cell
      continue
    }
    set flavour [lindex [split [[$filler getMaster] getName] _] end]
    if {$from < $left} { lappend refill [list $from $left $flavour] }
    if {$to > $right} { lappend refill [list $right $to $flavour] }
    lappend ::eco_removed_fillers [$filler getName]
    odb::dbInst_destroy $filler
  }

  $inst setOrient $orient
  $inst setLocation $left $lower
  $inst setPlacementStatus PLACED
  eco_connect_supplies $inst
  lappend kept [list $left $right cell $inst]
  if {$fence ne "" && [$inst getGroup] eq "NULL"} { $group addInst $inst }

  # Refill in two-site fillers, and a one-site filler for an odd site
  set db [ord::get_db]
  foreach piece $refill {
    lassign $piece from to flavour
    set at $from
    while {$at < $to} {
      set filler_width [expr {$to - $at >= 2 * $site ? 2 * $site : $site}]
      set filler_name [expr {$filler_width == $site ? "FILLERxp5_ASAP7_75t_$flavour" : "FILLER_ASAP7_75t_$flavour"}]
      set filler_master [$db findMaster $filler_name]
      if {$filler_master eq "NULL" || [$filler_master getWidth] != $filler_width} {
        error "eco_place: $filler_name is not $filler_width wide"
      }
      while {[$block findInst eco_fill_$::eco_fill_count] ne "NULL"} { incr ::eco_fill_count }
      set filler [odb::dbInst_create $block $filler_master eco_fill_$::eco_fill_count]
      incr ::eco_fill_count
      $filler setOrient $orient
      $filler setLocation $at $lower
      $filler setPlacementStatus PLACED
      eco_connect_supplies $filler
      lappend kept [list $at [expr {$at + $filler_width}] filler $filler]
      incr at $filler_width
    }
  }
  set cells($level) [lsort -integer -index 0 $kept]
  unset -nocomplain windows($level)
  return [list [expr {$left / double($dbu)}] [expr {$lower / double($dbu)}] $orient]
}

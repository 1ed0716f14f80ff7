# clock cells and their places
# The balance steps strengthen clock buffers and add delay cells where the trees stand. In full rows
# the legalizer then moved such a cell up to 230 um, and its leaves got a long wire and a slow edge.
# New clock cells go onto free sites beside their place, and every legalization reports how far it
# moved the clock cells from where they were placed or sized.
proc clock_cells { } {
  set cells {}
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] ne "CLOCK" } {
      continue
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if { [$master isBlock] || ([$master isSequential] && ![regexp {lgcp} [$master getName]]) } {
        continue
      }
      lappend cells $inst
    }
  }
  return [lsort -unique $cells]
}

# A new clock cell goes onto the nearest free sites of its own row or the rows beside it, so that the
# legalizer has no reason to move it.
proc place_on_free_sites { name } {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set inst [$block findInst $name]
  set width [[$inst getMaster] getWidth]
  lassign [$inst getLocation] x y
  set reach [expr { 60 * $micron }]
  set used {}
  foreach other [$block getInsts] {
    set box [$other getBBox]
    if { $other == $inst || [$box xMax] < $x - $reach || [$box xMin] > $x + $reach
         || [$box yMax] < $y - $reach || [$box yMin] > $y + $reach } {
      continue
    }
    lappend used [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend used [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set best ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_y [$box yMin]
    if { abs($row_y - $y) > 2 * [$box dy] } {
      continue
    }
    set site [[$row getSite] getWidth]
    set start [expr { [$box xMin] + (($x - [$box xMin]) / $site) * $site }]
    for { set step 0 } { $step * $site < $reach } { incr step } {
      foreach candidate [list [expr { $start + $step * $site }] [expr { $start - $step * $site }]] {
        if { $candidate < [$box xMin] || $candidate + $width > [$box xMax] } {
          continue
        }
        set free 1
        foreach box_used $used {
          lassign $box_used low_x low_y high_x high_y
          if { $candidate < $high_x && $candidate + $width > $low_x && $row_y < $high_y && $row_y + [$box dy] > $low_y } {
            set free 0
            break
          }
        }
        if { $free } {
          set cost [expr { abs($candidate - $x) + abs($row_y - $y) }]
          if { $best == "" || $cost < [lindex $best 0] } {
            set best [list $cost $candidate $row_y [$row getOrient]]
          }
          break
        }
      }
      if { $best != "" && [lindex $best 0] <= $step * $site } {
        break
      }
    }
  }
  if { $best != "" } {
    lassign $best cost new_x new_y orient
    $inst setOrient $orient
    $inst setLocation $new_x $new_y
  }
}

proc clock_places { } {
  set places {}
  foreach inst [clock_cells] {
    if { [$inst getPlacementStatus] in {PLACED LOCKED} } {
      dict set places [$inst getName] [$inst getLocation]
    }
  }
  return $places
}

proc report_clock_moves { before } {
  set block [ord::get_db_block]
  set micron [expr { double([$block getDbUnitsPerMicron]) }]
  set row 3.78
  set over 0
  set largest 0.0
  set largest_name ""
  dict for {name place} $before {
    set inst [$block findInst $name]
    if { $inst == "NULL" } {
      continue
    }
    lassign $place x y
    lassign [$inst getLocation] now_x now_y
    set distance [expr { hypot($now_x - $x, $now_y - $y) / $micron }]
    if { $distance > $row + 0.01 } {
      incr over
    }
    if { $distance > $largest } {
      set largest $distance
      set largest_name $name
    }
  }
  puts [format "clock moves: %d clock cells legalized, %d moved over one row, largest %.2f um (%s)" \
    [dict size $before] $over $largest $largest_name]
}

# every legalization of this stage reports its clock moves
if { [info commands detailed_placement_step] eq "" } {
  rename detailed_placement detailed_placement_step
  proc detailed_placement { args } {
    set before [clock_places]
    detailed_placement_step {*}$args
    report_clock_moves $before
  }
}

foreach lef $::env(SPARE_LEF) {
  read_lef $lef
}
read_def $::env(SPARE_DEF)

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set limit [expr { $::env(SPARE_DISTANCE_LIMIT) * $micron }]
set failures {}

# a group and its cells
set group_cells {
  tielo sg13g2_tielo
  inv sg13g2_inv_2
  nand2 sg13g2_nand2_2
  nor2 sg13g2_nor2_2
  xor2 sg13g2_xor2_1
  mux2 sg13g2_mux2_2
  a21oi sg13g2_a21oi_2
  buf sg13g2_buf_4
  flop sg13g2_dfrbp_1
  tiehi sg13g2_tiehi
}

# the level's cells, fill and diodes aside, and its macros
set cell_count 0
set cell_area 0.0
set macro_area 0.0
set groups {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [$master getWidth] * [$master getHeight] / double($micron * $micron) }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
    continue
  }
  if { [regexp {^sg13g2_(fill|decap|antennanp)} [$master getName]] } {
    continue
  }
  incr cell_count
  set cell_area [expr { $cell_area + $area }]
  if { [regexp {^spare_(\d+)_(\w+)$} [$inst getName] -> group function] } {
    dict set groups $group $function $inst
  } elseif { [string match spare_* [$inst getName]] } {
    lappend failures "[$inst getName] is named like a spare but belongs to no group"
  }
}
if { [dict size $groups] == 0 } {
  lappend failures "no spare groups in [file tail $::env(SPARE_DEF)]"
}

# every group whole, numbered without a gap
set numbers [lsort -integer [dict keys $groups]]
for { set group 0 } { $numbers != "" && $group <= [lindex $numbers end] } { incr group } {
  if { ![dict exists $groups $group] } {
    lappend failures "group $group is missing"
  }
}
set spare_count 0
set spare_area 0.0
set centres {}
foreach group $numbers {
  set members [dict get $groups $group]
  foreach function [dict keys $members] {
    if { ![dict exists $group_cells $function] } {
      lappend failures "spare_${group}_$function is no function of a group"
    }
  }
  set x0 ""
  foreach {function cell} $group_cells {
    if { ![dict exists $members $function] } {
      lappend failures "group $group has no $function"
      continue
    }
    set inst [dict get $members $function]
    set master [$inst getMaster]
    if { [$master getName] != $cell } {
      lappend failures "[$inst getName] is [$master getName], not $cell"
    }
    incr spare_count
    set spare_area [expr { $spare_area + [$master getWidth] * [$master getHeight] / double($micron * $micron) }]
    if { ![$inst isPlaced] } {
      lappend failures "[$inst getName] is not placed"
    }
    set box [$inst getBBox]
    if { $x0 == "" } {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    } else {
      set x0 [expr { min($x0, [$box xMin]) }]
      set y0 [expr { min($y0, [$box yMin]) }]
      set x1 [expr { max($x1, [$box xMax]) }]
      set y1 [expr { max($y1, [$box yMax]) }]
    }

    # inputs on the group's own tie cells, outputs open, nets shared with no other cell
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if { [$mterm getSigType] in {POWER GROUND} } {
        continue
      }
      set pin "[$inst getName]/[$mterm getName]"
      set net [$iterm getNet]
      if { $net != "NULL" } {
        if { [llength [$net getBTerms]] } {
          lappend failures "$pin is on port net [$net getName]"
        }
        foreach other [$net getITerms] {
          if { ![string match spare_${group}_* [[$other getInst] getName]] } {
            lappend failures "$pin shares net [$net getName] with [[$other getInst] getName]"
          }
        }
      }
      if { $function in {tielo tiehi} } {
        continue
      }
      if { [$iterm isInputSignal] } {
        set tie [expr { [$mterm getName] == "RESET_B" ? "tiehi" : "tielo" }]
        set driver ""
        if { $net != "NULL" } {
          foreach other [$net getITerms] {
            if { [$other isOutputSignal] } {
              set driver [[$other getInst] getName]
            }
          }
        }
        if { $driver != "spare_${group}_$tie" } {
          lappend failures "$pin is not tied by spare_${group}_$tie"
        }
      } elseif { [$iterm isOutputSignal] && $net != "NULL" && [llength [$net getITerms]] > 1 } {
        lappend failures "$pin drives net [$net getName]"
      }
    }
  }
  if { $x0 != "" } {
    lappend centres [list $group [expr { ($x0 + $x1) / 2.0 }] [expr { ($y0 + $y1) / 2.0 }]]
  }
}

# The list that the spare step wrote, where given, shows that no later step moved, turned or resized
# a spare.
if { [info exists ::env(SPARE_PLACED)] && $::env(SPARE_PLACED) != "" } {
  set stream [open $::env(SPARE_PLACED)]
  set placed {}
  while { [gets $stream line] >= 0 } {
    if { [llength $line] == 5 } {
      dict set placed [lindex $line 0] [lrange $line 1 end]
    }
  }
  close $stream
  if { [dict size $placed] == 0 } {
    lappend failures "no spare cells in [file tail $::env(SPARE_PLACED)]"
  }
  set moved 0
  dict for {name entry} $placed {
    lassign $entry cell x y orient
    set inst [$block findInst $name]
    if { $inst == "NULL" } {
      lappend failures "$name was placed and is gone"
      continue
    }
    lassign [$inst getLocation] final_x final_y
    if { [[$inst getMaster] getName] != $cell || [$inst getOrient] != $orient || $final_x != $x || $final_y != $y } {
      lappend failures "$name was $cell at $x $y $orient, is [[$inst getMaster] getName] at $final_x $final_y [$inst getOrient]"
      incr moved
    }
  }
  puts "spare: [dict size $placed] spare cells placed, $moved of them moved, turned or resized since"
}

# standard-cell rows outside macros, their halos and placement blockages
set obstacles {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  set halo [$inst getHalo]
  if { $halo == "NULL" } {
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } else {
    lappend obstacles [list [expr { [$box xMin] - [$halo xMin] }] [expr { [$box yMin] - [$halo yMin] }] \
      [expr { [$box xMax] + [$halo xMax] }] [expr { [$box yMax] + [$halo yMax] }]]
  }
}
set stretches {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set free [list [list [$box xMin] [$box xMax]]]
  foreach obstacle $obstacles {
    lassign $obstacle ox0 oy0 ox1 oy1
    if { $oy0 >= [$box yMax] || $oy1 <= [$box yMin] } {
      continue
    }
    set left {}
    foreach stretch $free {
      lassign $stretch a b
      if { $ox1 <= $a || $ox0 >= $b } {
        lappend left $stretch
        continue
      }
      if { $ox0 > $a } {
        lappend left [list $a $ox0]
      }
      if { $ox1 < $b } {
        lappend left [list $ox1 $b]
      }
    }
    set free $left
  }
  foreach stretch $free {
    lappend stretches [list {*}$stretch [$box yMin]] [list {*}$stretch [$box yMax]]
  }
}
if { [llength $stretches] == 0 } {
  lappend failures "no free standard-cell rows"
}

# Farthest point of each row edge from the nearest group centre, exactly: the squared distance along
# a line is the lower envelope of one parabola per group, whose largest value on a stretch lies at
# its ends or where two parabolas of the envelope meet.
set worst [list 0.0 "" "" ""]
if { [llength $centres] } {
  foreach stretch $stretches {
    lassign $stretch a b y
    set parabolas {}
    foreach centre $centres {
      lassign $centre group cx cy
      lappend parabolas [list $cx [expr { ($y - $cy) * ($y - $cy) }] $group]
    }
    set parabolas [lsort -real -index 1 $parabolas]
    set parabolas [lsort -real -index 0 $parabolas]
    set envelope {}
    set starts {}
    foreach parabola $parabolas {
      lassign $parabola cx offset
      if { [llength $envelope] && [lindex $envelope end 0] == $cx } {
        continue
      }
      while { [llength $envelope] } {
        lassign [lindex $envelope end] px poffset
        set meet [expr { (($offset + $cx * $cx) - ($poffset + $px * $px)) / (2.0 * ($cx - $px)) }]
        if { [llength $envelope] > 1 && $meet <= [lindex $starts end] } {
          set envelope [lrange $envelope 0 end-1]
          set starts [lrange $starts 0 end-1]
        } else {
          break
        }
      }
      if { [llength $envelope] } {
        lappend starts $meet
      } else {
        lappend starts -1e30
      }
      lappend envelope $parabola
    }
    set points [list $a $b]
    foreach start [lrange $starts 1 end] {
      if { $start > $a && $start < $b } {
        lappend points $start
      }
    }
    foreach x $points {
      set nearest ""
      foreach parabola $parabolas {
        lassign $parabola cx offset group
        set squared [expr { ($x - $cx) * ($x - $cx) + $offset }]
        if { $nearest == "" || $squared < [lindex $nearest 0] } {
          set nearest [list $squared $group]
        }
      }
      set distance [expr { sqrt([lindex $nearest 0]) }]
      if { $distance > [lindex $worst 0] } {
        set worst [list $distance $x $y [lindex $nearest 1]]
      }
    }
  }
}
lassign $worst distance worst_x worst_y worst_group
if { $distance > $limit } {
  lappend failures [format "the row point at %.1f %.1f um is %.1f um from group %s, over %s um" \
    [expr { $worst_x / $micron }] [expr { $worst_y / $micron }] [expr { $distance / $micron }] $worst_group \
    $::env(SPARE_DISTANCE_LIMIT)]
}

# figures
set core [$block getCoreArea]
set core_area [expr { [$core dx] * double([$core dy]) / $micron / $micron }]
puts [format "spare: %s, %d groups, %d spare cells of %d cells (%.2f%%), %.0f um2" [$block getName] \
  [llength $centres] $spare_count $cell_count [expr { $cell_count ? 100.0 * $spare_count / $cell_count : 0 }] $spare_area]
puts [format "spare: utilization %.2f%% with the spares, %.2f%% of it theirs" \
  [expr { 100.0 * ($cell_area + $macro_area) / $core_area }] [expr { 100.0 * $spare_area / $core_area }]]
if { [llength $centres] } {
  puts [format "spare: farthest row point %.1f um from a group, at %.1f %.1f um, nearest group %s" \
    [expr { $distance / $micron }] [expr { $worst_x / $micron }] [expr { $worst_y / $micron }] $worst_group]
}
foreach failure [lrange $failures 0 49] {
  puts "spare: $failure"
}
if { [llength $failures] > 50 } {
  puts "spare: [expr { [llength $failures] - 50 }] more faults"
}
if { [llength $failures] } {
  puts "spare check: FAIL"
  exit 1
}
puts "spare check: pass"

proc spare_cover { limit_um results_dir } {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set limit [expr { $limit_um * $micron }]

  # cells and ties of group 0, west to east
  set members {}
  foreach inst [$block getInsts] {
    if { [regexp {^spare_0_(\w+)$} [$inst getName] -> function] } {
      lappend members [list [lindex [$inst getLocation] 0] $function $inst]
    }
  }
  if { [llength $members] == 0 } {
    error "spare cover: no group spare_0 in the block"
  }
  set group_cells {}
  set group_width 0
  set tie_names {}
  foreach member [lsort -integer -index 0 $members] {
    lassign $member x function inst
    set ties {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && [regexp {^spare_0_(\w+)$} [$net getName] -> tie] } {
        lappend ties [[$iterm getMTerm] getName] $tie
        if { $tie ni $tie_names } {
          lappend tie_names $tie
        }
      }
    }
    lappend group_cells $function [$inst getMaster] $ties
    incr group_width [[$inst getMaster] getWidth]
  }

  # group centres, the middle of each group's cells
  set extents {}
  foreach inst [$block getInsts] {
    if { ![regexp {^spare_(\d+)_\w+$} [$inst getName] -> group] } {
      continue
    }
    set box [$inst getBBox]
    if { [dict exists $extents $group] } {
      lassign [dict get $extents $group] x0 y0 x1 y1
      dict set extents $group [list [expr { min($x0, [$box xMin]) }] [expr { min($y0, [$box yMin]) }] \
        [expr { max($x1, [$box xMax]) }] [expr { max($y1, [$box yMax]) }]]
    } else {
      dict set extents $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set centres {}
  dict for {group extent} $extents {
    lassign $extent x0 y0 x1 y1
    lappend centres [list [expr { ($x0 + $x1) / 2.0 }] [expr { ($y0 + $y1) / 2.0 }]]
  }
  set next_group [expr { [tcl::mathfunc::max {*}[dict keys $extents]] + 1 }]

  # obstacles: placement blockages, and macros with their halos
  set obstacles {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set pin_boxes {}
  set clearance [expr { 20 * $micron }]
  set beside [expr { 5 * $micron }]
  set occupied {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if { ![[$inst getMaster] isBlock] } {
      if { [$inst isPlaced] } {
        dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
      }
      continue
    }
    set halo [$inst getHalo]
    if { $halo eq "NULL" } {
      lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
      lappend obstacles [list [expr { [$box xMin] - [$halo xMin] }] [expr { [$box yMin] - [$halo yMin] }] \
        [expr { [$box xMax] + [$halo xMax] }] [expr { [$box yMax] + [$halo yMax] }]]
    }

    # the same keep-out beside macro pins as the spare step
    foreach iterm [$inst getITerms] {
      if { [[$iterm getMTerm] getSigType] in {POWER GROUND} } {
        continue
      }
      set pin [$iterm getBBox]
      lappend pin_boxes [list [expr { [$pin xMin] - $clearance }] [expr { [$pin yMin] - $beside }] \
        [expr { [$pin xMax] + $clearance }] [expr { [$pin yMax] + $beside }]]
    }
  }

  # parts of low to high that none of the intervals covers
  set uncovered {{low high intervals} {
    set stretches {}
    foreach interval [lsort -integer -index 0 $intervals] {
      lassign $interval x0 x1
      if { $x0 > $low } {
        lappend stretches [list $low [expr { min($x0, $high) }]]
      }
      set low [expr { max($low, $x1) }]
      if { $low >= $high } {
        break
      }
    }
    if { $low < $high } {
      lappend stretches [list $low $high]
    }
    return $stretches
  }}
  # x spans of the boxes that cross a row
  set across {{boxes bottom top} {
    set intervals {}
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if { $y0 < $top && $y1 > $bottom } {
        lappend intervals [list $x0 $x1]
      }
    }
    return $intervals
  }}

  # free rows as the spare check takes them, each stretch on both edges of its row
  set rows {}
  set edges {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set bottom [$box yMin]
    set top [$box yMax]
    set free [apply $uncovered [$box xMin] [$box xMax] [apply $across $obstacles $bottom $top]]
    foreach stretch $free {
      lappend edges [list {*}$stretch $bottom] [list {*}$stretch $top]
    }
    if { [llength $free] } {
      lappend rows [list $bottom $top [$box xMin] [[$row getSite] getWidth] [$row getOrient] $free]
    }
  }
  if { [llength $edges] == 0 } {
    error "spare cover: no free standard-cell rows"
  }

  # Squared distance to the nearest centre at the points of an edge stretch where it can peak, farthest
  # first. Along the edge it is the lower envelope of one parabola per group, so its peaks lie at the
  # ends of the stretch and where two parabolas of the envelope meet.
  set farthest {{a b y centres} {
    set parabolas {}
    foreach centre $centres {
      lassign $centre cx cy
      lappend parabolas [list $cx [expr { ($y - $cy) * ($y - $cy) }]]
    }
    set parabolas [lsort -real -index 0 [lsort -real -index 1 $parabolas]]
    set envelope {}
    set starts {}
    foreach parabola $parabolas {
      lassign $parabola cx offset
      if { [llength $envelope] && [lindex $envelope end 0] == $cx } {
        continue
      }
      set meet -Inf
      while { [llength $envelope] } {
        lassign [lindex $envelope end] px poffset
        set meet [expr { ($offset + $cx * $cx - $poffset - $px * $px) / (2.0 * ($cx - $px)) }]
        if { [llength $envelope] == 1 || $meet > [lindex $starts end] } {
          break
        }
        set envelope [lrange $envelope 0 end-1]
        set starts [lrange $starts 0 end-1]
      }
      lappend envelope $parabola
      lappend starts $meet
    }
    set points [list $a $b]
    foreach start $starts {
      if { $start > $a && $start < $b } {
        lappend points $start
      }
    }
    set distances {}
    foreach x $points {
      set nearest Inf
      foreach parabola $envelope {
        lassign $parabola cx offset
        set nearest [expr { min($nearest, ($x - $cx) * ($x - $cx) + $offset) }]
      }
      lappend distances [list $nearest $x]
    }
    return [lsort -real -decreasing -index 0 $distances]
  }}

  # Every stretch is measured at first and after the last group. A stretch within the limit stays
  # within it as groups are added, so in between only the stretches still out of reach are measured.
  set all {}
  set reach {}
  for { set index 0 } { $index < [llength $edges] } { incr index } {
    lappend all $index
    lappend reach {}
  }
  set measure $all
  set whole 1
  set added {}
  set stranded {}
  set gaps {}
  set before ""
  while { 1 } {
    foreach index $measure {
      lassign [lindex $edges $index] a b y
      lset reach $index [apply $farthest $a $b $y $centres]
    }
    set open {}
    set worst -1.0
    set targets {}
    foreach index $all {
      set points [lindex $reach $index]
      set worst [expr { max($worst, [lindex $points 0 0]) }]
      if { [lindex $points 0 0] <= $limit * $limit } {
        continue
      }
      lappend open $index
      foreach point $points {
        lassign $point squared x
        if { $squared <= $limit * $limit } {
          break
        }
        set y [lindex $edges $index 2]
        if { [list $x $y] ni $stranded } {
          lappend targets [list $squared $x $y]
        }
      }
    }
    if { $before eq "" } {
      set before $worst
      set open_before [llength $open]
    }

    # the farthest point out of reach that has a free place within the limit, nearest that point
    set best ""
    foreach target [lsort -real -decreasing -index 0 $targets] {
      lassign $target squared far_x far_y
      set index 0
      foreach row $rows {
        lassign $row bottom top origin site orient free
        set middle [expr { ($bottom + $top) / 2.0 }]
        if { abs($middle - $far_y) > $limit } {
          incr index
          continue
        }

        # row gaps on the site grid that take a group, kept until a group goes into the row
        if { ![dict exists $gaps $index] } {
          set cells [expr { [dict exists $occupied $bottom] ? [dict get $occupied $bottom] : {} }]
          set blocked [concat [apply $across $pin_boxes $bottom $top] $cells]
          set fits {}
          foreach stretch $free {
            foreach gap [apply $uncovered {*}$stretch $blocked] {
              lassign $gap a b
              set a [expr { $origin + (($a - $origin + $site - 1) / $site) * $site }]
              set b [expr { $origin + (($b - $origin) / $site) * $site }]
              if { $b - $a >= $group_width } {
                lappend fits [list $a $b]
              }
            }
          }
          dict set gaps $index $fits
        }
        foreach gap [dict get $gaps $index] {
          lassign $gap a b
          set x [expr { $origin + round(($far_x - $group_width / 2.0 - $origin) / $site) * $site }]
          set x [expr { max($a, min($x, $b - $group_width)) }]
          set distance [expr { hypot($x + $group_width / 2.0 - $far_x, $middle - $far_y) }]
          if { $distance <= $limit && ($best eq "" || $distance < [lindex $best 0]) } {
            set best [list $distance $x $index]
          }
        }
        incr index
      }
      if { $best ne "" } {
        break
      }
      lappend stranded [list $far_x $far_y]
    }
    if { $best eq "" } {
      if { $whole } {
        break
      }
      set measure $all
      set whole 1
      continue
    }

    # new group, numbered after the last
    lassign $best distance x index
    lassign [lindex $rows $index] bottom top origin site orient
    set group $next_group
    incr next_group
    set nets {}
    foreach tie $tie_names {
      dict set nets $tie [odb::dbNet_create $block spare_${group}_$tie]
    }
    set start $x
    foreach {function master ties} $group_cells {
      set inst [odb::dbInst_create $block $master spare_${group}_$function]
      $inst setOrient $orient
      $inst setLocation $x $bottom
      $inst setPlacementStatus FIRM
      foreach {pin tie} $ties {
        [$inst findITerm $pin] connect [dict get $nets $tie]
      }
      incr x [$master getWidth]
    }
    dict lappend occupied $bottom [list $start $x]
    dict unset gaps $index
    lappend centres [list [expr { ($start + $x) / 2.0 }] [expr { ($bottom + $top) / 2.0 }]]
    lappend added $group
    puts [format "spare cover: group %d at %.2f %.2f um %s for the row point at %.1f %.1f um, %.1f um from a group before and %.1f um after" \
      $group [expr { $start / double($micron) }] [expr { $bottom / double($micron) }] $orient \
      [expr { $far_x / double($micron) }] [expr { $far_y / double($micron) }] [expr { sqrt($squared) / $micron }] \
      [expr { $distance / $micron }]]
    set measure $open
    set whole 0
  }
  global_connect

  # Nets are marked last, because a net marked dont_touch takes no new pins.
  foreach group $added {
    foreach {function master ties} $group_cells {
      [$block findInst spare_${group}_$function] setDoNotTouch 1
    }
  }
  foreach group $added {
    foreach tie $tie_names {
      [$block findNet spare_${group}_$tie] setDoNotTouch 1
    }
  }

  # places of every spare, old and new, for the spare check
  set stream [open [file join $results_dir spare_cells.txt] w]
  foreach inst [$block getInsts] {
    if { [string match spare_* [$inst getName]] } {
      puts $stream "[$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
    }
  }
  close $stream

  if { [llength $open] } {
    puts [format "spare cover: %d row stretches over %s um have no free place for a group within reach" \
      [llength $open] $limit_um]
  }
  puts [format "spare cover: %d groups added, farthest row point %.1f um from a group before and %.1f um after, row stretches over %s um %d before and %d after" \
    [llength $added] [expr { sqrt($before) / $micron }] [expr { sqrt($worst) / $micron }] $limit_um $open_before [llength $open]]
  return [llength $added]
}

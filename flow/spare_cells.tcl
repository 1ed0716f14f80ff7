set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]

# one group, west to east in its row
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
set group_width 0
set group_area 0.0
foreach {function cell} $group_cells {
  set master [$db findMaster $cell]
  if { $master == "NULL" } {
    error "spare: no cell $cell"
  }
  incr group_width [$master getWidth]
  set group_area [expr { $group_area + [$master getWidth] * [$master getHeight] / double($micron * $micron) }]
}
foreach inst [$block getInsts] {
  if { [string match spare_* [$inst getName]] } {
    error "spare: [$inst getName] is already in the block"
  }
}

# obstacles: macros with their halos, placement blockages, fixed cells
set obstacles {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set outline [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if { [[$inst getMaster] isBlock] } {
    set halo [$inst getHalo]
    if { $halo != "NULL" } {
      set outline [list [expr { [$box xMin] - [$halo xMin] }] [expr { [$box yMin] - [$halo yMin] }] \
        [expr { [$box xMax] + [$halo xMax] }] [expr { [$box yMax] + [$halo yMax] }]]
    }
    lappend obstacles $outline
  } elseif { [$inst isFixed] } {
    lappend obstacles $outline
  }
}

# Groups keep out of the row beside a pin of a macro or partition, and 20 um along it, where the
# pin's driver and diode are placed. A group on a partition's reset pin at the top pushed the pin's
# driver away, and the reset missed setup by 1.85 ns.
set clearance [expr { 20 * $micron }]
set beside [expr { 5 * $micron }]
set pin_boxes {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in {POWER GROUND} } {
      continue
    }
    set box [$iterm getBBox]
    lappend pin_boxes [list [expr { [$box xMin] - $clearance }] [expr { [$box yMin] - $beside }] \
      [expr { [$box xMax] + $clearance }] [expr { [$box yMax] + $beside }]]
  }
}

# the stretches of a row between low and high that no box covers
proc spare_subtract { stretches boxes low high } {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if { $y0 >= $high || $y1 <= $low } {
      continue
    }
    set left {}
    foreach stretch $stretches {
      lassign $stretch a b
      if { $x1 <= $a || $x0 >= $b } {
        lappend left $stretch
        continue
      }
      if { $x0 > $a } {
        lappend left [list $a $x0]
      }
      if { $x1 < $b } {
        lappend left [list $x1 $b]
      }
    }
    set stretches $left
  }
  return $stretches
}

# free stretches of each row on its site grid, rows of one height joined by their lower edge, and
# the parts of them that take groups
set lines {}
set slot_lines {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set low [$box yMin]
  set high [$box yMax]
  set origin [$box xMin]
  set site [[$row getSite] getWidth]
  set free [spare_subtract [list [list [$box xMin] [$box xMax]]] $obstacles $low $high]
  foreach {key stretches} [list lines $free slot_lines [spare_subtract $free $pin_boxes $low $high]] {
    foreach stretch $stretches {
      lassign $stretch a b
      set a [expr { $origin + (($a - $origin + $site - 1) / $site) * $site }]
      set b [expr { $origin + (($b - $origin) / $site) * $site }]
      if { $b - $a >= $site } {
        dict lappend $key $low [list $a $b [$row getOrient] $high $site]
      }
    }
  }
}
set line_bottoms [lsort -integer [dict keys $lines]]
set line_count [llength $line_bottoms]

# samples every 10 um along the middle of each row and at the ends of every stretch, group slots
# about every 10 um on the site grid of every second row
set sample_step [expr { 10 * $micron }]
set samples {}
set slots {}
for { set index 0 } { $index < $line_count } { incr index } {
  set bottom [lindex $line_bottoms $index]
  foreach stretch [dict get $lines $bottom] {
    lassign $stretch a b orient high site
    set middle [expr { ($bottom + $high) / 2 }]
    for { set x $a } { $x < $b } { incr x $sample_step } {
      lappend samples [list $x $middle]
    }
    lappend samples [list $b $middle]
  }
  if { $index % 2 || ![dict exists $slot_lines $bottom] } {
    continue
  }
  foreach stretch [dict get $slot_lines $bottom] {
    lassign $stretch a b orient high site
    set slot_step [expr { $site * max(1, $sample_step / $site) }]
    for { set x $a } { $x + $group_width <= $b } { incr x $slot_step } {
      lappend slots [list $x $bottom $orient [expr { $x + $group_width / 2 }] [expr { ($bottom + $high) / 2 }]]
    }
  }
}
if { [llength $slots] == 0 } {
  error "spare: no free row stretch holds a group"
}

# The cover is planned at 144 um, because every point of a row lies within 5.4 um of a sample (half
# a step along the row, half a row across it) and must lie within 150 um of a group.
set radius [expr { 144.0 * $micron }]
set bin_size [expr { int($radius) }]
set sample_bins {}
set index 0
foreach sample $samples {
  lassign $sample x y
  dict lappend sample_bins "[expr { $x / $bin_size }] [expr { $y / $bin_size }]" $index
  incr index
}
set slot_bins {}
set index 0
foreach slot $slots {
  dict lappend slot_bins "[expr { [lindex $slot 3] / $bin_size }] [expr { [lindex $slot 4] / $bin_size }]" $index
  incr index
}

# indices of the things binned in bins that lie within radius of x y
proc spare_near { bins items x y radius bin_size column } {
  set found {}
  set bin_x [expr { int($x) / $bin_size }]
  set bin_y [expr { int($y) / $bin_size }]
  set limit [expr { $radius * $radius }]
  for { set i [expr { $bin_x - 1 }] } { $i <= $bin_x + 1 } { incr i } {
    for { set j [expr { $bin_y - 1 }] } { $j <= $bin_y + 1 } { incr j } {
      if { ![dict exists $bins "$i $j"] } {
        continue
      }
      foreach index [dict get $bins "$i $j"] {
        set item [lindex $items $index]
        set dx [expr { [lindex $item $column] - $x }]
        set dy [expr { [lindex $item [expr { $column + 1 }]] - $y }]
        if { $dx * $dx + $dy * $dy <= $limit } {
          lappend found $index
        }
      }
    }
  }
  return $found
}

# a slot that overlaps none of the slots taken
proc spare_slot_free { slots taken slot group_width } {
  lassign [lindex $slots $slot] x bottom
  foreach other $taken {
    lassign [lindex $slots $other] other_x other_bottom
    if { $other_bottom == $bottom && abs($other_x - $x) < $group_width } {
      return 0
    }
  }
  return 1
}

# Hexagonal pattern at the pitch that covers the plane with this radius, tried in both orientations
# and at 16 offsets. Each point moves to the nearest free slot within half a radius, points over
# macros are dropped, the samples still out of reach get groups chosen greedily, and groups that
# add nothing are taken out again. The trial with the fewest groups wins.
set core [$block getCoreArea]
set pitch [expr { sqrt(3.0) * $radius }]
set row_pitch [expr { 1.5 * $radius }]
set best ""
foreach orientation {rows columns} {
  foreach offset_a {0.0 0.25 0.5 0.75} {
    foreach offset_b {0.0 0.25 0.5 0.75} {
      if { $orientation == "rows" } {
        set origin_a [$core xMin]
        set span_a [$core dx]
        set origin_b [$core yMin]
        set span_b [$core dy]
      } else {
        set origin_a [$core yMin]
        set span_a [$core dy]
        set origin_b [$core xMin]
        set span_b [$core dx]
      }
      set taken {}
      for { set j -1 } { $j * $row_pitch <= $span_b + $row_pitch } { incr j } {
        set b [expr { $origin_b + ($j + $offset_b) * $row_pitch }]
        for { set i -1 } { $i * $pitch <= $span_a + $pitch } { incr i } {
          set a [expr { $origin_a + ($i + $offset_a + ($j % 2) * 0.5) * $pitch }]
          lassign [expr { $orientation == "rows" ? [list $a $b] : [list $b $a] }] x y
          set nearest ""
          foreach slot [spare_near $slot_bins $slots $x $y [expr { $radius / 2 }] $bin_size 3] {
            if { ![spare_slot_free $slots $taken $slot $group_width] } {
              continue
            }
            set distance [expr { hypot([lindex $slots $slot 3] - $x, [lindex $slots $slot 4] - $y) }]
            if { $nearest == "" || $distance < [lindex $nearest 1] } {
              set nearest [list $slot $distance]
            }
          }
          if { $nearest != "" } {
            lappend taken [lindex $nearest 0]
          }
        }
      }

      # samples in reach of the pattern
      set reached [lrepeat [llength $samples] 0]
      foreach slot $taken {
        foreach sample [spare_near $sample_bins $samples [lindex $slots $slot 3] [lindex $slots $slot 4] $radius $bin_size 0] {
          lset reached $sample [expr { [lindex $reached $sample] + 1 }]
        }
      }

      # greedy groups for the rest
      while { 1 } {
        set missing {}
        set index 0
        foreach count $reached {
          if { $count == 0 } {
            lappend missing $index
          }
          incr index
        }
        if { [llength $missing] == 0 } {
          break
        }
        set candidates {}
        foreach sample $missing {
          lassign [lindex $samples $sample] x y
          foreach slot [spare_near $slot_bins $slots $x $y $radius $bin_size 3] {
            dict incr candidates $slot
          }
        }
        set choice ""
        dict for {slot count} $candidates {
          if { ($choice == "" || $count > [lindex $choice 1]) && [spare_slot_free $slots $taken $slot $group_width] } {
            set choice [list $slot $count]
          }
        }
        if { $choice == "" } {
          break
        }
        set slot [lindex $choice 0]
        lappend taken $slot
        foreach sample [spare_near $sample_bins $samples [lindex $slots $slot 3] [lindex $slots $slot 4] $radius $bin_size 0] {
          lset reached $sample [expr { [lindex $reached $sample] + 1 }]
        }
      }

      # groups whose samples all have another group in reach, those that reach fewest first
      set reaches {}
      foreach slot $taken {
        set within [spare_near $sample_bins $samples [lindex $slots $slot 3] [lindex $slots $slot 4] $radius $bin_size 0]
        lappend reaches [list $slot [llength $within] $within]
      }
      set kept {}
      foreach entry [lsort -integer -index 1 $reaches] {
        lassign $entry slot count within
        set needed 0
        foreach sample $within {
          if { [lindex $reached $sample] < 2 } {
            set needed 1
            break
          }
        }
        if { $needed } {
          lappend kept $slot
        } else {
          foreach sample $within {
            lset reached $sample [expr { [lindex $reached $sample] - 1 }]
          }
        }
      }
      set open [llength [lsearch -all -exact $reached 0]]
      if { $best == "" || $open < [lindex $best 1] || ($open == [lindex $best 1] && [llength $kept] < [llength [lindex $best 0]]) } {
        set best [list $kept $open "$orientation $offset_a $offset_b"]
      }
    }
  }
}
lassign $best kept open trial

# groups numbered from south-west to north-east
set places {}
foreach slot $kept {
  lappend places [lindex $slots $slot]
}
set places [lsort -integer -index 0 $places]
set places [lsort -integer -index 1 $places]
set group 0
foreach place $places {
  lassign $place x bottom orient
  set low [odb::dbNet_create $block spare_${group}_low]
  set high [odb::dbNet_create $block spare_${group}_high]
  foreach {function cell} $group_cells {
    set master [$db findMaster $cell]
    set inst [odb::dbInst_create $block $master spare_${group}_$function]
    $inst setOrient $orient
    $inst setLocation $x $bottom
    $inst setPlacementStatus FIRM
    incr x [$master getWidth]
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if { $function == "tielo" && $pin == "L_LO" } {
        $iterm connect $low
      } elseif { $function == "tiehi" && $pin == "L_HI" } {
        $iterm connect $high
      } elseif { [$iterm isInputSignal] } {
        $iterm connect [expr { $pin == "RESET_B" ? $high : $low }]
      }
    }
  }
  incr group
}
global_connect

# the places as built, for the check that no later step moves them
if { [info exists ::env(RESULTS_DIR)] } {
  set stream [open $::env(RESULTS_DIR)/spare_cells.txt w]
  foreach inst [$block getInsts] {
    if { [string match spare_* [$inst getName]] } {
      puts $stream "[$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
    }
  }
  close $stream
}

# Nets are marked last, because a net marked dont_touch takes no new pins.
set_dont_touch [get_cells spare_*]
set_dont_touch [get_nets spare_*]

# the cover that was built, over the same samples
set worst 0.0
foreach sample $samples {
  lassign $sample x y
  set nearest ""
  foreach place $places {
    set distance [expr { hypot([lindex $place 3] - $x, [lindex $place 4] - $y) }]
    if { $nearest == "" || $distance < $nearest } {
      set nearest $distance
    }
  }
  set worst [expr { max($worst, $nearest) }]
}
puts [format "spare: %d groups of %d cells, %.0f um2, hexagonal pattern %.0f um apart (%s), %d of %d samples out of reach, farthest %.1f um" \
  $group [expr { [llength $group_cells] / 2 }] [expr { $group * $group_area }] [expr { $pitch / $micron }] $trial \
  $open [llength $samples] [expr { $worst / $micron }]]

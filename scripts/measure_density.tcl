foreach lef $::env(DENSITY_LEF) {
  read_lef $lef
}
read_def $::env(DENSITY_DEF)
set block [ord::get_db_block]
set units [expr { double([$block getDbUnitsPerMicron]) }]
set bin [expr { int(20 * $units) }]
set window [expr { 20 * $units }]
set failures {}

# Standard cells, rows and blockers, each indexed by the bin of its lower left corner. Fill and
# decap cells carry no logic and stay out of the cell area.
set cells [dict create]
set blockers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if { [$master isBlock] } {
    lappend blockers $corners
  } elseif { [$master isCore] && [$master getType] ne "CORE_SPACER" } {
    dict lappend cells "[expr { [$box xMin] / $bin }] [expr { [$box yMin] / $bin }]" $corners
  }
}
foreach blockage [$block getBlockages] {
  if { ![$blockage isSoft] } {
    set box [$blockage getBBox]
    lappend blockers [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [expr { [$box yMin] / $bin }] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Cell area over the free site area of a window: row area in the window less what macros, partitions
# and hard blockages cover. Cells and rows are at most one bin tall and wide, so the search starts one
# bin below and left of the window.
proc density { x0 y0 x1 y1 } {
  global cells rows blockers bin
  set free 0.0
  for { set row_bin [expr { $y0 / $bin - 1 }] } { $row_bin <= $y1 / $bin } { incr row_bin } {
    foreach row [expr { [dict exists $rows $row_bin] ? [dict get $rows $row_bin] : {} }] {
      lassign $row row_x0 row_y0 row_x1 row_y1
      set low [expr { max($row_x0, $x0) }]
      set high [expr { min($row_x1, $x1) }]
      set height [expr { min($row_y1, $y1) - max($row_y0, $y0) }]
      if { $high <= $low || $height <= 0 } {
        continue
      }
      set covered {}
      foreach blocker $blockers {
        lassign $blocker block_x0 block_y0 block_x1 block_y1
        if { $block_y0 < $row_y1 && $block_y1 > $row_y0 && $block_x0 < $high && $block_x1 > $low } {
          lappend covered [list [expr { max($block_x0, $low) }] [expr { min($block_x1, $high) }]]
        }
      }
      set length [expr { $high - $low }]
      set reach $low
      foreach span [lsort -integer -index 0 $covered] {
        lassign $span start end
        set start [expr { max($start, $reach) }]
        if { $end > $start } {
          set length [expr { $length - ($end - $start) }]
          set reach $end
        }
      }
      set free [expr { $free + double($length) * $height }]
    }
  }
  set area 0.0
  for { set x [expr { $x0 / $bin - 1 }] } { $x <= $x1 / $bin } { incr x } {
    for { set y [expr { $y0 / $bin - 1 }] } { $y <= $y1 / $bin } { incr y } {
      if { ![dict exists $cells "$x $y"] } {
        continue
      }
      foreach cell [dict get $cells "$x $y"] {
        lassign $cell cell_x0 cell_y0 cell_x1 cell_y1
        set width [expr { min($cell_x1, $x1) - max($cell_x0, $x0) }]
        set height [expr { min($cell_y1, $y1) - max($cell_y0, $y0) }]
        if { $width > 0 && $height > 0 } {
          set area [expr { $area + double($width) * $height }]
        }
      }
    }
  }
  return [list $area $free]
}

proc microns { values } {
  global units
  return [lmap value $values { format %.1f [expr { $value / $units }] }]
}

set report [open $::env(DENSITY_REPORT) w]
puts $report "density of standard cells over free sites, [$block getName], $::env(DENSITY_DEF)"

# port buffers: the channel between their SRAMs and the box of their own cells
puts $report [format "%-12s %-8s %-34s %8s %8s" buffer window "box (um)" "free um2" density]
for { set port 0 } { $port < 4 } { incr port } {
  set memories {}
  set members {}
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if { ![string match "g_buffer\\\[$port\\\].u_buffer.*" $name] } {
      continue
    }
    set master [$inst getMaster]
    set box [$inst getBBox]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if { [$master isBlock] } {
      lappend memories $corners
    } elseif { [$master getType] ne "CORE_SPACER" } {
      lappend members $corners
    }
  }
  if { [llength $memories] != 2 || ![llength $members] } {
    lappend failures "g_buffer\[$port\]: [llength $memories] SRAMs and [llength $members] cells"
    continue
  }

  lassign [lsort -integer -index 1 $memories] lower upper
  lassign $lower lower_x0 lower_y0 lower_x1 lower_y1
  lassign $upper upper_x0 upper_y0 upper_x1 upper_y1
  set channel [list [expr { max($lower_x0, $upper_x0) }] $lower_y1 [expr { min($lower_x1, $upper_x1) }] $upper_y0]
  if { $upper_y0 <= $lower_y1 || [lindex $channel 2] <= [lindex $channel 0] } {
    lappend failures "g_buffer\[$port\]: the SRAMs do not face each other across a channel"
    continue
  }
  set cells_box [list [tcl::mathfunc::min {*}[lmap box $members { lindex $box 0 }]] \
    [tcl::mathfunc::min {*}[lmap box $members { lindex $box 1 }]] \
    [tcl::mathfunc::max {*}[lmap box $members { lindex $box 2 }]] \
    [tcl::mathfunc::max {*}[lmap box $members { lindex $box 3 }]]]

  # The box of the middle 90% of cell centres leaves out the few cells placed far from the channel.
  set centres_x [lsort -integer [lmap box $members { expr { ([lindex $box 0] + [lindex $box 2]) / 2 } }]]
  set centres_y [lsort -integer [lmap box $members { expr { ([lindex $box 1] + [lindex $box 3]) / 2 } }]]
  set low [expr { [llength $members] / 20 }]
  set high [expr { [llength $members] - 1 - $low }]
  set middle_box [list [lindex $centres_x $low] [lindex $centres_y $low] [lindex $centres_x $high] [lindex $centres_y $high]]
  set inside 0
  foreach box $members {
    lassign $box x0 y0 x1 y1
    if { $x0 >= [lindex $channel 0] && $x1 <= [lindex $channel 2] && $y0 >= [lindex $channel 1] && $y1 <= [lindex $channel 3] } {
      incr inside
    }
  }
  foreach {label box} [list channel $channel cells $cells_box middle $middle_box] {
    lassign [density {*}$box] area free
    set value [expr { $free > 0 ? [format %.3f [expr { $area / $free }]] : "none" }]
    puts $report [format "%-12s %-8s %-34s %8.0f %8s" "g_buffer\[$port\]" $label [microns $box] \
      [expr { $free / $units / $units }] $value]
  }
  puts $report "g_buffer\[$port\] cells: [llength $members], of them $inside inside the channel"
}

# Clock cells: buffers, inverters, gates and muxes with a pin on a clock net, each at the centre of a
# 20 um window.
set clock_cells [dict create]
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" } {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [regexp {^sg13g2_(buf|inv|s?lgcp|mux)} [[$inst getMaster] getName] -> kind] } {
      dict set clock_cells [$inst getName] $kind
    }
  }
}
if { ![dict size $clock_cells] } {
  lappend failures "no clock cells found"
}
set densities {}
set kinds [dict create]
dict for {name kind} $clock_cells {
  set box [[$block findInst $name] getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set half [expr { int($window / 2) }]
  lassign [density [expr { $x - $half }] [expr { $y - $half }] [expr { $x + $half }] [expr { $y + $half }]] area free
  if { $free > 0 } {
    lappend densities [list [expr { $area / $free }] $name [microns [list $x $y]]]
  }
  dict incr kinds $kind
}
set values [lmap entry $densities { lindex $entry 0 }]
if { [llength $values] } {
  set mean [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
  set ordered [lsort -real -decreasing -index 0 $densities]
  puts $report [format "clock cells: %d (%s), 20 um windows: mean %.3f, worst %.3f" [dict size $clock_cells] \
    [join [lmap {kind count} $kinds { list $kind $count }] ", "] $mean [lindex $ordered 0 0]]
  set dense [llength [lmap value $values { expr { $value > 0.9 ? 1 : [continue] } }]]
  set decile [lindex $ordered [expr { [llength $ordered] / 10 }] 0]
  puts $report [format "clock windows over 0.9: %d, top decile from %.3f" $dense $decile]
  foreach entry [lrange $ordered 0 9] {
    lassign $entry value name centre
    puts $report [format "clock window %.3f %-40s at %s" $value [string map {\\ {}} $name] $centre]
  }
}

foreach failure $failures {
  puts $report "failure: $failure"
}
close $report
puts [exec cat $::env(DENSITY_REPORT)]
if { [llength $failures] } {
  exit 1
}

# partition pin buffers
# A partition is closed against a load of one buffer on each output and a buffer's edge on each input,
# so every north data pin gets a buffer of its own in the window of rows straight above it. The pins
# are 3 to 4 um apart, so the buffers of a group are stacked over the window's rows. The repairs leave
# the buffers and their short pin nets alone. The PHY pins are met by the port buffers in the strip
# under each partition, and the clock pins by the trunk.
set ::block [ord::get_db_block]
set ::micron [$::block getDbUnitsPerMicron]
set ::rows [$::block getRows]
set block $::block
set micron $::micron
set skipped_pins {clk_sym clk_half clk_qtr}

# the window's rows above a partition, the trunk row under them left to the clock trunk
proc window_rows { edge } {
  set found {}
  foreach row $::rows {
    set box [$row getBBox]
    if { [$box yMin] < [$edge yMax] + 6 * $::micron || [$box yMin] > [$edge yMax] + 20 * $::micron } {
      continue
    }
    lappend found [list [$box yMin] $row]
  }
  return [lsort -integer -index 0 $found]
}

proc blocked { x_low x_high y_low y_high } {
  foreach blockage [$::block getBlockages] {
    set box [$blockage getBBox]
    if { $x_low < [$box xMax] && $x_high > [$box xMin] && $y_low < [$box yMax] && $y_high > [$box yMin] } {
      return 1
    }
  }
  return 0
}

set buffers {}
set pin_nets {}
set taken {}
set receive_pins {}
set window_rows_found {}
foreach partition [$block getInsts] {
  if { [[$partition getMaster] getName] ne "fec_port" } {
    continue
  }
  set edge [$partition getBBox]
  set window [window_rows $edge]
  foreach entry $window {
    dict set window_rows_found [lindex $entry 0] [lindex $entry 1]
  }
  set partition_name [$partition getName]
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    set pin_name [[$iterm getMTerm] getName]
    if { $net == "NULL" || [$net getSigType] ne "SIGNAL" || $pin_name in $skipped_pins } {
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    if { $pin_y < ([$edge yMin] + [$edge yMax]) / 2 } {
      if { [string match phy_rx_* $pin_name] } {
        lappend receive_pins [list $partition_name $pin_name $pin_x]
      }
      continue
    }
    set label [string map {[ _ ] {}} ${partition_name}_$pin_name]
    set sta_pin [get_pins $partition_name/$pin_name]
    if { [$iterm isOutputSignal] } {
      set buffer [insert_buffer -net [get_nets -of_objects $sta_pin] -buffer_cell sg13g2_buf_4 \
        -location [list [expr { double($pin_x) / $micron }] [expr { double($pin_y) / $micron }]] -buffer_name pin_out_$label -net_name pin_out_$label]
    } else {
      set buffer [insert_buffer -load_pins [list $sta_pin] -buffer_cell sg13g2_buf_4 \
        -location [list [expr { double($pin_x) / $micron }] [expr { double($pin_y) / $micron }]] -buffer_name pin_in_$label -net_name pin_in_$label]
    }
    set inst [$block findInst [get_full_name $buffer]]
    set width [[$inst getMaster] getWidth]

    # the free spot nearest above the pin, lowest row first
    set best ""
    foreach entry $window {
      lassign $entry row_y row
      set site [[$row getSite] getWidth]
      set origin [lindex [$row getOrigin] 0]
      set height [[$row getSite] getHeight]
      set centred [expr { $origin + (($pin_x - $width / 2 - $origin) / $site) * $site }]
      for { set step 0 } { $step < 40 } { incr step } {
        foreach x [list [expr { $centred + $step * $site }] [expr { $centred - $step * $site }]] {
          set free [expr { ![blocked $x [expr { $x + $width }] $row_y [expr { $row_y + $height }]] }]
          foreach used [dict get [dict merge [dict create $row_y {}] $taken] $row_y] {
            if { $x < [lindex $used 1] + $site && $x + $width + $site > [lindex $used 0] } {
              set free 0
            }
          }
          if { $free } {
            set cost [expr { abs($x + $width / 2 - $pin_x) + ($row_y - [$edge yMax]) }]
            if { $best == "" || $cost < [lindex $best 0] } {
              set best [list $cost $x $row_y $row]
            }
            break
          }
        }
        if { $free } {
          break
        }
      }
    }
    if { $best == "" } {
      error "pin buffers: no room above $partition_name/$pin_name"
    }
    lassign $best cost x y row
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    dict lappend taken $y [list $x [expr { $x + $width }]]
    lappend buffers [get_full_name $buffer]
    lappend pin_nets [get_full_name [get_nets -of_objects $sta_pin]]
  }
}
# PHY receive hold
# The flow times both corners in one session, where the port budgets take the reference register's
# late arrival, and it read about 0.1 ns more hold slack at the PHY receive pins than the sign-off at
# the fast corner (+0.003 ns at release 1.0). A delay cell ahead of each receive pin's port buffer
# holds the pins' margin. Setup has over 1 ns to spare on these paths at the slow corner.
set delays {}
foreach entry $receive_pins {
  lassign $entry partition_name pin_name pin_x
  set port_buffer [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins $partition_name/$pin_name]] -filter "direction == output"]]
  set label [string map {[ _ ] {}} ${partition_name}_$pin_name]
  lassign [[$block findInst [get_full_name $port_buffer]] getLocation] x y
  set delay [insert_buffer -load_pins [get_pins [get_full_name $port_buffer]/A] -buffer_cell sg13g2_dlygate4sd1_1 \
    -location [list [expr { double($x) / $micron }] [expr { double($y) / $micron }]] \
    -buffer_name receive_delay_$label -net_name receive_delay_$label]
  lappend delays [get_full_name $delay]
  lappend buffers [get_full_name $port_buffer]
  # The nets from the delay cell to the partition pin keep no other cell: a repair after the tree,
  # where the windows under the pins have room, put a pair of inverters between 41 port buffers and
  # their pins, which took up to 0.12 ns of the receive budget at the sign-off's slow corner. The
  # port's own net stays free, since the input's antenna diode joins it before global routing.
  lappend pin_nets [get_full_name [get_nets -of_objects [get_pins $partition_name/$pin_name]]]
  lappend pin_nets [get_full_name [get_nets -of_objects [get_pins [get_full_name $port_buffer]/A]]]
}
puts "pin buffers: [llength $delays] delay cells ahead of the PHY receive pins"

# The rest of each data window is closed, because registers that the placer put there were clocked
# over long leaf nets from the band above and came about 0.25 ns after the mean of their tree. The
# window over the clock and reset pins stays open for the top's copies of the phase and reset
# registers, which drive those pins. With it closed, the legalizer took them to the strip under the
# partitions, and the clk_sym tree that reached them there was 22 to 29 buffers deep.
set centres {}
foreach partition [$block getInsts] {
  if { [[$partition getMaster] getName] ne "fec_port" } {
    continue
  }
  foreach pin $skipped_pins {
    lassign [[$partition findITerm $pin] getAvgXY] found pin_x pin_y
    lappend centres [list [expr { $pin_x - 60 * $micron }] [expr { $pin_x + 60 * $micron }]]
  }
}
set closed 0
dict for {row_y row} $window_rows_found {
  set box [$row getBBox]
  set x [$box xMin]
  set used_here [expr { [dict exists $taken $row_y] ? [dict get $taken $row_y] : {} }]
  foreach used [lsort -integer -index 0 [concat $used_here $centres]] {
    lassign $used low high
    if { $low > $x } {
      odb::dbBlockage_create $block $x $row_y $low [$box yMax]
      incr closed
    }
    set x [expr { max($x, $high) }]
  }
  if { $x < [$box xMax] } {
    odb::dbBlockage_create $block $x $row_y [$box xMax] [$box yMax]
    incr closed
  }
}
puts "pin buffers: $closed blockages close the windows around them"

set_dont_touch [get_cells [concat $buffers $delays]]
set_dont_touch [get_nets $pin_nets]
puts "pin buffers: [llength $buffers] partition pins buffered in the windows above them"

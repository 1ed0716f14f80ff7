source [file join [file dirname [info script]] cts_prepare.tcl]
source [file join [file dirname [info script]] clock_room.tcl]

# partition clock pins wait for the trunk
# The tree builder would hang the partitions on the top's own tree. They are taken off here and fed
# by a trunk of placed buffers after the tree is built (top_cts_repair.tcl).
set ::partition_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getName] != "fec_port" } {
    continue
  }
  foreach pin {clk_sym clk_half clk_qtr} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if { $net == "NULL" } {
      continue
    }
    foreach driver [$net getITerms] {
      if { [$driver isOutputSignal] } {
        lappend ::partition_clock_pins [list [$inst getName] $pin [[$driver getInst] getName] [[$driver getMTerm] getName]]
      }
    }
    $iterm disconnect
  }
}
puts "cts: [llength $::partition_clock_pins] partition clock pins taken off the tree"

# root registers stay on the pin
# The builder counts the divider, the root synchronizer and a scan lockup latch as clk_sym sinks and
# delays them with the rest of the clk_sym tree, which delays every divided clock too. Everything on
# the pin's net but the matched delay waits off it and goes back once the tree is built.
set block [ord::get_db_block]
set matched_delay ""
foreach entry $::partition_clock_pins {
  if { [lindex $entry 1] == "clk_sym" } {
    foreach iterm [[[[$block findInst [lindex $entry 2]] findITerm A0] getNet] getITerms] {
      if { [$iterm isOutputSignal] } {
        set matched_delay [$iterm getInst]
      }
    }
  }
}
set ::root_clock_pins {}
foreach iterm [[[$block findBTerm clk_sym] getNet] getITerms] {
  set inst [$iterm getInst]
  if { $inst == $matched_delay } {
    continue
  }
  lappend ::root_clock_pins [list [$inst getName] [[$iterm getMTerm] getName]]
  $iterm disconnect

  # A lockup latch after the root registers stood by the next flop of its chain, and its clock wire
  # loaded the pin with 0.7 pF. It moves beside the root cells.
  if { [$inst getPlacementStatus] != "FIRM" } {
    $inst setLocation {*}[$matched_delay getLocation]
  }
}
puts "cts: [llength $::root_clock_pins] root sinks taken off the clock pin"

# host_clk is taken at the clk_half mux, ahead of the tree, and its buffer waits off the net as well
set host_driver ""
foreach iterm [[[[ord::get_db_block] findBTerm host_clk] getNet] getITerms] {
  if { [$iterm isOutputSignal] } {
    set host_driver [$iterm getInst]
  }
}
set ::host_clock_pin [list [$host_driver getName] A [[[$host_driver findITerm A] getNet] getName]]
[$host_driver findITerm A] disconnect

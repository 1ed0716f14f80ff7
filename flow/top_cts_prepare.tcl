source [file join [file dirname [info script]] cts_prepare.tcl]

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

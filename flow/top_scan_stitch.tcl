source [file join [file dirname [info script]] top_south_clear.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]

# no lockup latch ahead of the root registers
# The divider and the root synchronizer are clocked at the clk_sym pin, a whole tree earlier than the
# registers before them in the chain. A lockup latch there, open in the low phase of the tree's clock,
# would give their scan input half a cycle less, and the scan inputs are timed in the functional mode
# too; it missed setup by 1.26 ns. The register before the run drives the run directly, which leaves it
# a whole cycle less the tree's latency.
proc scan_source { iterm } {
  set net [$iterm getNet]
  while { $net != "NULL" && [llength [$net getBTerms]] == 0 } {
    set driver [scan_driver $net]
    if { $driver == "" } {
      return ""
    }
    set inst [$driver getInst]
    if { ![regexp {^sg13g2_(buf|inv_|dlygate)} [[$inst getMaster] getName]] } {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

set block [ord::get_db_block]
set root {}
foreach iterm [[[$block findBTerm clk_sym] getNet] getITerms] {
  if { [[$iterm getMTerm] getName] == "CLK" } {
    lappend root [$iterm getInst]
  }
}
set bypassed 0
foreach inst $root {
  set scan_data [$inst findITerm SCD]
  set latch [scan_source $scan_data]
  if { $latch == "" || [[$latch getMaster] getName] != "sg13g2_dllrq_1" } {
    continue
  }
  set latch_input [[$latch findITerm D] getNet]
  set latch_output [$scan_data getNet]
  $scan_data disconnect
  $scan_data connect $latch_input
  set tie_net [[$latch findITerm RESET_B] getNet]
  foreach iterm [$tie_net getITerms] {
    if { [$iterm getInst] != $latch } {
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  odb::dbInst_destroy $latch
  odb::dbNet_destroy $tie_net
  if { [llength [$latch_output getITerms]] == 0 } {
    odb::dbNet_destroy $latch_output
  }
  incr bypassed
}
puts "scan: $bypassed lockup latches ahead of the root registers taken out"

source [file join [file dirname [info script]] top_pin_buffers.tcl]

source [file join [file dirname [info script]] spare_cells.tcl]

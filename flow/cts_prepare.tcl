# The tree builder gives the SRAM clock pins a branch of their own, up to 1 ns ahead of the registers
# that drive their inputs. They are taken off the clock net here and hung on those registers' branch
# once the tree is built (cts_repair.tcl).
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if { ![string match RM_IHPSG13_* [[$inst getMaster] getName]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if { [string match *BIST* $pin] || ![string match *_CLK $pin] || [$iterm getNet] == "NULL" } {
      continue
    }
    lappend ::sram_clock_pins [list [$inst getName] $pin [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "cts: [llength $::sram_clock_pins] SRAM clock pins taken off the tree"

set block [ord::get_db_block]
set db [ord::get_db]
set scan_twin {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

set scan_enable [[$block findBTerm scan_en] getNet]
if { $scan_enable == "NULL" } {
  error "scan_en has no net to take the scan enables"
}

# swap each flop for its scan twin under the same name
# SCD takes the flop's own D until the chains are stitched after global placement.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![dict exists $scan_twin $master_name] } {
    continue
  }
  set twin [$db findMaster [dict get $scan_twin $master_name]]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$net isSpecial] } {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set data_net [dict get $connections D]

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_enable
  [$scan_inst findITerm SCD] connect $data_net
  incr swapped
}
puts "scan: $swapped flops replaced by scan flops"

# inferred clock gates come with their test enable tied low
set clock_gates {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "sg13g2_slgcp_1" } {
    lappend clock_gates $inst
  }
}
set gates 0
foreach inst $clock_gates {
  set test_enable [$inst findITerm SCE]
  set net [$test_enable getNet]
  if { $net == "NULL" } {
    $test_enable connect $scan_enable
    incr gates
    continue
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] == "sg13g2_tielo" } {
      $test_enable disconnect
      $test_enable connect $scan_enable
      if { [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0 } {
        odb::dbInst_destroy [$iterm getInst]
        odb::dbNet_destroy $net
      }
      incr gates
      break
    }
  }
}
puts "scan: $gates clock gates take scan_en as their test enable"

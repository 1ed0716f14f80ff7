set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]
set band_height [expr { 40 * $micron }]
set lockup_master [$db findMaster sg13g2_dllrq_1]
set tie_master [$db findMaster sg13g2_tiehi]

proc scan_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

proc scan_loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  return $loads
}

proc scan_is_buffer { inst } {
  return [regexp {^sg13g2_buf_} [[$inst getMaster] getName]]
}

# follow a clock net up through buffers, inverters, delay cells and clock gates to its source
proc scan_clock_root { net } {
  while { 1 } {
    set driver [scan_driver $net]
    if { $driver == "" } {
      return [$net getName]
    }
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if { [regexp {^sg13g2_(s?lgcp)_} $cell] } {
      set net [[$inst findITerm CLK] getNet]
    } elseif { [regexp {^sg13g2_(buf|inv|dlygate)} $cell] } {
      set net [[$inst findITerm A] getNet]
    } else {
      return [$net getName]
    }
    if { $net == "NULL" } {
      return "[$inst getName]/input"
    }
  }
}

proc scan_output_net { inst name } {
  set block [$inst getBlock]
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# the pin or buffer input that a tie cell holds low on the way to a scan output, if any
proc scan_tied_end { bterm } {
  set attach $bterm
  set net [$bterm getNet]
  if { $net == "NULL" } {
    return ""
  }
  set driver [scan_driver $net]
  while { $driver != "" && [scan_is_buffer [$driver getInst]] } {
    set attach [[$driver getInst] findITerm A]
    set net [$attach getNet]
    set driver [scan_driver $net]
  }
  if { $driver != "" && [[[$driver getInst] getMaster] getName] == "sg13g2_tielo" } {
    return [list $attach $net]
  }
  return ""
}

# follow a net up through buffers and inverter pairs to the port that drives it
proc scan_source_port { net } {
  while { $net != "NULL" } {
    if { [llength [$net getBTerms]] } {
      return [lindex [$net getBTerms] 0]
    }
    set driver [scan_driver $net]
    if { $driver == "" || ![regexp {^sg13g2_(buf|inv)_} [[[$driver getInst] getMaster] getName]] } {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

proc scan_bit_index { bterm } {
  regexp {\[(\d+)\]$} [$bterm getName] -> index
  return $index
}

# a partition's chain leaves on the top's scan output with the index of the scan input feeding it
set partitions {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] && ![string match RM_IHPSG13_* [$master getName]] } {
    lappend partitions $inst
  }
}
set partition_chains 0
foreach inst $partitions {
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if { ![regexp {^scan_in\[(\d+)\]$} $pin -> index] || [$iterm getNet] == "NULL" } {
      continue
    }
    set source [scan_source_port [$iterm getNet]]
    set output [$inst findITerm "scan_out\[$index\]"]
    set net [$output getNet]
    if { $source == "" || ($net != "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1) } {
      puts "scan: [$inst getName]/$pin not joined: source '$source' net [expr {$net == "NULL" ? "none" : [$net getName]}]"
      continue
    }
    set top_index [scan_bit_index $source]
    set end [scan_tied_end [$block findBTerm "scan_out\[$top_index\]"]]
    if { $end == "" } {
      continue
    }
    set attach [lindex $end 0]
    if { $net == "NULL" } {
      set net [odb::dbNet_create $block "[$inst getName]_scan_out_$index"]
      $output connect $net
    }
    $attach disconnect
    $attach connect $net
    set tie_net [lindex $end 1]
    if { [llength [scan_loads $tie_net]] == 0 && [llength [$tie_net getBTerms]] == 0 } {
      odb::dbInst_destroy [[scan_driver $tie_net] getInst]
      odb::dbNet_destroy $tie_net
    }
    incr partition_chains
  }
}
if { $partition_chains } {
  puts "scan: $partition_chains partition chains joined to the scan outputs"
}

# chain ends by query: inputs that feed no cell yet, outputs still tied low
set chain_inputs {}
set chain_outputs {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net == "NULL" } {
    continue
  }
  if { [string match {scan_in\[*\]} [$bterm getName]] } {
    set loads [scan_loads $net]
    if { [llength $loads] == 1 && [scan_is_buffer [[lindex $loads 0] getInst]] } {
      set buffer [[lindex $loads 0] getInst]
      set net [[$buffer findITerm X] getNet]
      if { $net == "NULL" } {
        set net [odb::dbNet_create $block "[$bterm getName]_buffered"]
        [$buffer findITerm X] connect $net
      }
      set loads [scan_loads $net]
    }
    if { [llength $loads] == 0 } {
      lappend chain_inputs [list [scan_bit_index $bterm] $net]
    }
  }
  if { [string match {scan_out\[*\]} [$bterm getName]] } {
    set end [scan_tied_end $bterm]
    if { $end != "" } {
      lappend chain_outputs [list [scan_bit_index $bterm] {*}$end]
    }
  }
}
set chain_inputs [lsort -integer -index 0 $chain_inputs]
set chain_outputs [lsort -integer -index 0 $chain_outputs]
if { [llength $chain_inputs] == 0 || [llength $chain_inputs] != [llength $chain_outputs] } {
  error "scan: [llength $chain_inputs] free scan inputs against [llength $chain_outputs] tied scan outputs"
}
set chain_count [llength $chain_inputs]

# scan flops by clock source
set flops {}
foreach inst [$block getInsts] {
  if { [regexp {^sg13g2_sdf} [[$inst getMaster] getName]] } {
    lappend flops $inst
  }
}

# a synchronizer's first stage is always followed by its second, so no chain ends on it
set second_stage {}
foreach inst $flops {
  if { [string match *first_stage* [$inst getName]] } {
    set net [[$inst findITerm Q] getNet]
    foreach load [scan_loads $net] {
      if { [[$load getMTerm] getName] == "D" && [regexp {^sg13g2_sdf} [[[$load getInst] getMaster] getName]] } {
        dict set second_stage [$inst getName] [$load getInst]
      }
    }
  }
}
set followers [dict values $second_stage]

set domains {}
foreach inst $flops {
  if { [lsearch -exact $followers $inst] >= 0 } {
    continue
  }
  set unit [list $inst]
  if { [dict exists $second_stage [$inst getName]] } {
    lappend unit [dict get $second_stage [$inst getName]]
  }
  lassign [$inst getLocation] x y
  set band [expr { $y / $band_height }]
  set key [expr { $band % 2 ? -$x : $x }]
  dict lappend domains [scan_clock_root [[$inst findITerm CLK] getNet]] [list $band $key $unit]
}

# serpentine order in bands within each clock, clocks one after another
set order {}
foreach domain [lsort [dict keys $domains]] {
  set units [lsort -integer -index 1 [dict get $domains $domain]]
  set units [lsort -integer -index 0 $units]
  foreach unit $units {
    lappend order [lindex $unit 2]
  }
}
set flop_count [llength $flops]

# cut into chains of equal length and stitch
proc scan_end_chain { attach net } {
  $attach disconnect
  $attach connect $net
}

set chain 0
set chain_lengths {}
set chain_length 0
set placed 0
set lockups 0
set previous_net [lindex $chain_inputs 0 1]
set previous_root ""
set previous_clock ""
foreach unit $order {
  foreach inst $unit {
    set clock_net [[$inst findITerm CLK] getNet]
    set root [scan_clock_root $clock_net]
    if { $previous_root != "" && $root != $previous_root } {
      # lockup latch open while the launching clock is low, on that clock's own branch
      set name "scan_lockup_${chain}_$lockups"
      set latch [odb::dbInst_create $block $lockup_master $name]
      set tie [odb::dbInst_create $block $tie_master "${name}_tie"]
      set tie_net [odb::dbNet_create $block "${name}_reset_b"]
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm D] connect $previous_net
      [$latch findITerm GATE_N] connect $previous_clock
      set latch_net [odb::dbNet_create $block "${name}_q"]
      [$latch findITerm Q] connect $latch_net
      lassign [$inst getLocation] x y
      foreach cell [list $latch $tie] {
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
      }
      set previous_net $latch_net
      incr lockups
    }
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous_net
    set previous_net [scan_output_net $inst "[$inst getName]_scan_q"]
    set previous_root $root
    set previous_clock $clock_net
    incr chain_length
    incr placed
  }
  if { $placed >= ($chain + 1) * $flop_count / $chain_count && $chain < $chain_count - 1 } {
    scan_end_chain [lindex $chain_outputs $chain 1] $previous_net
    lappend chain_lengths $chain_length
    incr chain
    set chain_length 0
    set previous_net [lindex $chain_inputs $chain 1]
    set previous_root ""
    set previous_clock ""
  }
}
scan_end_chain [lindex $chain_outputs $chain 1] $previous_net
lappend chain_lengths $chain_length

# the tie cells that held the scan outputs low may now drive nothing
foreach end $chain_outputs {
  set net [lindex $end 2]
  if { [llength [scan_loads $net]] == 0 && [llength [$net getBTerms]] == 0 } {
    set driver [scan_driver $net]
    if { $driver != "" } {
      odb::dbInst_destroy [$driver getInst]
    }
    odb::dbNet_destroy $net
  }
}
global_connect
puts "scan: [expr { $chain + 1 }] chains of $chain_lengths flops, $lockups lockup latches, clocks [lsort [dict keys $domains]]"

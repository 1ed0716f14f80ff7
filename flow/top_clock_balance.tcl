proc clock_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

proc location_of { inst } {
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$inst getLocation] x y
  list [expr { $x / double($micron) }] [expr { $y / double($micron) }]
}


proc partition_arrival { clock } {
  set total 0.0
  set count 0
  foreach pin [get_pins -quiet u_port*/$clock] {
    set total [expr { $total + [get_property $pin arrival_max_rise] }]
    incr count
  }
  expr { $total / $count }
}

proc partition_tree_latency { library pin } {
  set text [read [set stream [open $library]]]
  close $stream
  set start [string first "pin(\"$pin\")" $text]
  set body [string range $text $start [expr { $start + 8000 }]]
  set values {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    regexp "timing_type : $kind;.*?values\\(\"(\[-0-9.e\]+)\[,\"\]" $body -> value
    lappend values $value
  }
  expr { ([lindex $values 0] + [lindex $values 1]) / 2 }
}

# The divider and its root synchronizer are clocked at the pin by design and are left out.
proc tree_mean { clock } {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    set name [get_full_name [$pin instance]]
    if { [get_property [$pin instance] is_macro] || [string match u_clock_reset.divider* $name]
         || [string match u_clock_reset.u_sym_sync.* $name] } {
      continue
    }
    set total [expr { $total + [get_property $pin arrival_max_rise] }]
    incr count
  }
  expr { $count ? $total / $count : 0.0 }
}

# One cell of delay ahead of the loads: each size is tried in turn, and the one that brings the
# arrival nearest the aim stays, if any brings it nearer at all.
proc unbalance { buffer } {
  set inst [[ord::get_db_block] findInst [get_full_name $buffer]]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  foreach iterm [$output getITerms] {
    if { [$iterm getInst] != $inst } {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  {*}$::balance_parasitics
}

proc balance_step { name loads location measure aim } {
  set best ""
  set best_miss [expr { abs($aim - [$measure]) }]
  foreach cell {sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd3_1} {
    set buffer [insert_buffer -buffer_cell $cell -load_pins $loads -location $location \
      -buffer_name $name -net_name ${name}_net]
    {*}$::balance_parasitics
    set miss [expr { abs($aim - [$measure]) }]
    unbalance $buffer
    if { $miss < $best_miss } {
      set best $cell
      set best_miss $miss
    }
  }
  if { $best == "" } {
    return 0
  }
  set buffer [insert_buffer -buffer_cell $best -load_pins $loads -location $location \
    -buffer_name $name -net_name ${name}_net]
  set_dont_touch $buffer
  {*}$::balance_parasitics
  return 1
}

proc balanced_pins { } {
  partition_arrival $::balanced_clock
}

proc balanced_tree { } {
  tree_mean $::balanced_clock
}

# the clock mux's net, from the trunk root back through the delay ahead of it
proc mux_net { clock } {
  set net [[[[ord::get_db_block] findInst ${clock}_trunk_root] findITerm A] getNet]
  while { [string match ${clock}_trunk_balance* [[[clock_driver $net] getInst] getName]] } {
    set net [[[[clock_driver $net] getInst] findITerm A] getNet]
  }
  return $net
}

# the roots of the top's own tree, behind the delay cells already put ahead of them
proc tree_loads { clock } {
  set net [mux_net $clock]
  set host_net [[[ord::get_db_block] findBTerm host_clk] getNet]
  while { 1 } {
    set loads {}
    set next ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isOutputSignal] || [string match *_trunk_* [$inst getName]] || [string match host_clk_* [$inst getName]] } {
        continue
      }
      if { [string match ${clock}_tree_delay* [$inst getName]] } {
        set next [[$inst findITerm X] getNet]
        continue
      }
      set output [$inst findITerm X]
      if { $output != "NULL" && [$output getNet] == $host_net } {
        continue
      }
      lappend loads [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
    if { $next == "" } {
      return $loads
    }
    set net $next
  }
}

# The aim is the latest of the partitions' registers and the top's own trees. Each trunk gets delay
# ahead of it until its partitions' registers arrive there, and each of the top's trees gets delay
# at its root. Delay is only ever added.
proc balance_arrivals { } {
  set partition_library [lsearch -inline $::env(ADDITIONAL_SLOW_LIBS) *fec_port_slow.lib]
  set arrivals {}
  foreach clock {clk_sym clk_half clk_qtr} {
    set ::balanced_clock $clock
    dict set arrivals pins,$clock [balanced_pins]
    dict set arrivals latency,$clock [partition_tree_latency $partition_library $clock]
  }
  foreach clock {clk_sym clk_half} {
    set ::balanced_clock $clock
    dict set arrivals tree,$clock [balanced_tree]
  }
  return $arrivals
}

proc balance_aims { arrivals } {
  set ends {}
  foreach clock {clk_sym clk_half clk_qtr} {
    lappend ends [expr { [dict get $arrivals pins,$clock] + [dict get $arrivals latency,$clock] }]
  }
  foreach clock {clk_sym clk_half} {
    lappend ends [dict get $arrivals tree,$clock]
  }
  set ::balance_aim [tcl::mathfunc::max {*}$ends]
  set aims {}
  foreach clock {clk_sym clk_half clk_qtr} {
    dict set aims pins,$clock [expr { $::balance_aim - [dict get $arrivals latency,$clock] }]
  }
  foreach clock {clk_sym clk_half} {
    dict set aims tree,$clock $::balance_aim
  }
  return $aims
}

proc balance_apply { label aims } {
  set block [ord::get_db_block]
  foreach clock {clk_sym clk_half clk_qtr} {
    set root [get_cells ${clock}_trunk_root]
    unset_dont_touch $root
    set location [location_of [$block findInst ${clock}_trunk_root]]
    set ::balanced_clock $clock
    set added 0
    while { $added < 12 && [balance_step ${clock}_trunk_balance [get_pins ${clock}_trunk_root/A] $location \
                            balanced_pins [dict get $aims pins,$clock]] } {
      incr added
    }
    set_dont_touch $root
    puts [format "%s: %s partition pins at %.3f ns with %d delay cells, aim %.3f ns" \
      $label $clock [balanced_pins] $added [dict get $aims pins,$clock]]
  }
  foreach clock {clk_sym clk_half} {
    set location [location_of [[clock_driver [mux_net $clock]] getInst]]
    set ::balanced_clock $clock
    set added 0
    while { $added < 12 && [balance_step ${clock}_tree_delay [tree_loads $clock] $location balanced_tree \
                            [dict get $aims tree,$clock]] } {
      incr added
    }
    puts [format "%s: %s top registers at %.3f ns with %d delay cells, aim %.3f ns" \
      $label $clock [balanced_tree] $added [dict get $aims tree,$clock]]
  }
}

proc balance_trees { label } {
  balance_apply $label [balance_aims [balance_arrivals]]
}

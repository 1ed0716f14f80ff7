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

# The partition's mean register arrival of a clock from its pin, which its layout writes beside the
# timing view (flow/write_abstract.tcl). The view's clock tree paths give only the earliest and latest
# register, and their midpoint read clk_half's tree 0.13 ns shorter than its mean at the slow corner,
# so the top brought clk_half that much late (top_route_21.rst).
proc partition_tree_latency { library pin } {
  set file [file rootname $library]_latency.tcl
  set stream [open $file]
  set text [read $stream]
  close $stream
  set latencies {}
  foreach line [split $text "\n"] {
    if { [regexp {^(\S+) ([0-9.]+)$} $line -> clock value] } {
      dict set latencies $clock $value
    }
  }
  if { ![dict exists $latencies $pin] } {
    error "no latency of $pin in $file"
  }
  dict get $latencies $pin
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
# arrival nearest the aim stays, if any brings it nearer at all. The strong buffers give the small
# steps ahead of a large load such as a trunk root.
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
  foreach cell {sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd3_1} {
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
  place_on_free_sites [get_full_name $buffer]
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

# functional input and output of each clock mux
proc mux_pin { clock pin } {
  set name [dict get {clk_sym sym clk_half half clk_qtr qtr} $clock]
  get_pins u_clock_reset.u_${name}_mux.u_cell/$pin
}

proc mux_input_arrival { } {
  get_property [mux_pin $::balanced_clock A0] arrival_max_rise
}

# Delay is split at the clock muxes, so that both modes balance. Ahead of each mux's functional input,
# clk_sym's matched delay and the divider's outputs are brought to one arrival. Behind the muxes every
# branch, the partitions' registers through the trunk and the top's own registers through their tree,
# is brought to one delay from its mux's input, the mux included, since the mux's delay follows its
# load in both modes. In shift mode clk_scan enters the three muxes alike, so the branches that func
# balances are balanced there too. Delay is only ever added.
proc balance_arrivals { } {
  set partition_library [lsearch -inline $::env(ADDITIONAL_SLOW_LIBS) *fec_port_slow.lib]
  set arrivals {}
  foreach clock {clk_sym clk_half clk_qtr} {
    set ::balanced_clock $clock
    set input [mux_input_arrival]
    dict set arrivals input,$clock $input
    dict set arrivals latency,$clock [partition_tree_latency $partition_library $clock]
    dict set arrivals trunk,$clock [expr { [balanced_pins] + [dict get $arrivals latency,$clock] - $input }]
  }
  foreach clock {clk_sym clk_half} {
    set ::balanced_clock $clock
    dict set arrivals tree,$clock [expr { [balanced_tree] - [dict get $arrivals input,$clock] }]
  }
  return $arrivals
}

proc balance_aims { arrivals } {
  set inputs {}
  set branches {}
  foreach clock {clk_sym clk_half clk_qtr} {
    lappend inputs [dict get $arrivals input,$clock]
    lappend branches [dict get $arrivals trunk,$clock]
  }
  foreach clock {clk_sym clk_half} {
    lappend branches [dict get $arrivals tree,$clock]
  }
  dict set aims input [tcl::mathfunc::max {*}$inputs]
  dict set aims branch [tcl::mathfunc::max {*}$branches]
  return $aims
}

proc balance_apply { label aims } {
  set block [ord::get_db_block]

  # ahead of the muxes
  foreach clock {clk_sym clk_half clk_qtr} {
    set ::balanced_clock $clock
    set mux [$block findInst [get_full_name [[mux_pin $clock A0] instance]]]
    set added 0
    while { $added < 12 && [balance_step ${clock}_mux_balance [mux_pin $clock A0] [location_of $mux] \
                            mux_input_arrival [dict get $aims input]] } {
      incr added
    }
    puts [format "%s: %s mux input at %.3f ns with %d delay cells, aim %.3f ns" \
      $label $clock [mux_input_arrival] $added [dict get $aims input]]
  }

  # behind the muxes
  set ::balance_aim 0.0
  foreach clock {clk_sym clk_half clk_qtr} {
    set ::balanced_clock $clock
    set latency [partition_tree_latency [lsearch -inline $::env(ADDITIONAL_SLOW_LIBS) *fec_port_slow.lib] $clock]
    set aim [expr { [mux_input_arrival] + [dict get $aims branch] - $latency }]
    set root [get_cells ${clock}_trunk_root]
    unset_dont_touch $root
    set location [location_of [$block findInst ${clock}_trunk_root]]
    set added 0
    while { $added < 12 && [balance_step ${clock}_trunk_balance [get_pins ${clock}_trunk_root/A] $location \
                            balanced_pins $aim] } {
      incr added
    }
    set_dont_touch $root
    set ::balance_aim [tcl::mathfunc::max $::balance_aim [expr { [balanced_pins] + $latency }]]
    puts [format "%s: %s partition pins at %.3f ns with %d delay cells, aim %.3f ns" \
      $label $clock [balanced_pins] $added $aim]
  }
  foreach clock {clk_sym clk_half} {
    set ::balanced_clock $clock
    set location [location_of [[clock_driver [mux_net $clock]] getInst]]
    set aim [expr { [mux_input_arrival] + [dict get $aims branch] }]
    set added 0
    while { $added < 12 && [balance_step ${clock}_tree_delay [tree_loads $clock] $location balanced_tree $aim] } {
      incr added
    }
    set ::balance_aim [tcl::mathfunc::max $::balance_aim [balanced_tree]]
    puts [format "%s: %s top registers at %.3f ns with %d delay cells, aim %.3f ns" \
      $label $clock [balanced_tree] $added $aim]
  }
}

proc balance_trees { label } {
  balance_apply $label [balance_aims [balance_arrivals]]
}

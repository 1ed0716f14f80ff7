# clocks
create_clock -name clk_sym -period 5.714 [get_ports clk_sym]

# The top divides clk_sym and delivers all three clocks at one pin arrival, so the divided clocks are
# declared here with the divider's waveform: both rise with clk_sym at the edge that begins phase 0.
# Generated clocks would need a path back to clk_sym, which the partition does not hold.
create_clock -name clk_half -period 11.428 -waveform {0 5.714} [get_ports clk_half]
create_clock -name clk_qtr -period 22.856 -waveform {0 11.428} [get_ports clk_qtr]

# forwarded uplink clock
create_generated_clock -name phy_tx_clk -source [get_ports clk_qtr] -master_clock clk_qtr -divide_by 1 -combinational \
  [get_ports phy_tx_clk]

set_clock_uncertainty -setup 0.1715 [get_clocks clk_sym]
set_clock_uncertainty -setup 0.3429 [get_clocks clk_half]
set_clock_uncertainty -setup 0.6857 [get_clocks {clk_qtr phy_tx_clk}]
set_clock_uncertainty -hold 0.05 [all_clocks]

# scan is off in functional mode
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
# The top drives every data pin from an sg13g2_buf_4 of its own beside the pin and loads every output
# with one such buffer, so these are the budgets that the top keeps at each pin.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Budgets count from the mean clock arrival at the registers. The top builds its own trees and the
# partitions' to one insertion delay, so that arrival is the same at both levels.
source /opt/signoff/sdc.tcl

# phy receive
# The PHYs launch from trees that reach their registers where the neighbours' trees arrive, 5.1 ns from
# the block's clk_sym pin at the slow corner and 2.3 ns at the fast one. Less the top's root and trunk of
# 2.4 ns, that is 2.7 ns from this partition's clock pins, and 0.45 of it at the fast corner. The budget
# counts from the partition's own mean arrival, which is earlier, so the difference is added to the top's
# 2.4 ns (the PHY's 2.3 ns and 0.1 ns for the top's wire). The typical corner takes 0.65 of the slow
# arrival, the ratio of this block's own trees. A partition later than its neighbours keeps 2.4 ns.
set neighbour_arrival {slow 2.7 typ 1.76 fast 1.22}
set corners [lsort -unique [lmap cell [get_lib_cells */sg13g2_buf_4] { regexp -inline {slow|typ|fast} [get_full_name $cell] }]]

# The layout flow repairs both corners in one session, where setup binds at the slow one. The block's
# arrival is taken at the register that the budgets refer to, midway between its early and late
# arrival as the sign-off measures the mean; in a session of two corners its late one stands in.
set corner [expr { [llength $corners] == 1 ? $corners : "slow" }]

# Crossings between the three clocks. The top's trunks of the three clocks part at its root and run up
# to 2.4 ns to these pins at the slow corner, and their on-chip variation, 5% on each side, reaches the
# crossing registers unseen here. So does the spread of the four partitions' pin arrivals around the
# mean that the top balances, up to 0.1 ns at the slow corner. Hold at each crossing keeps both on top
# of the clocks' own 0.05 ns: 0.05 + 0.1 x 2.4 + 0.1 at the slow corner, with the top's share scaled by
# 0.65 at the typical corner and by 0.42 at the fast one, the ratios of the top's trunks. In a session
# of two corners the slow corner's larger figure stands.
set crossing_hold [dict get {slow 0.39 typ 0.27 fast 0.2} $corner]
foreach {launch capture} {clk_sym clk_half clk_half clk_sym clk_sym clk_qtr clk_qtr clk_sym clk_half clk_qtr clk_qtr clk_half} {
  set_clock_uncertainty -hold $crossing_hold -from [get_clocks $launch] -to [get_clocks $capture]
}
set reference [at_mean_arrival clk_sym]
set phy_rx_max 2.4
if { [llength $reference] == 4 } {
  set late [get_property [lindex $reference 3] arrival_max_rise]
  set early [get_property [lindex $reference 3] arrival_min_rise]
  set clock_arrival [expr { [llength $corners] == 1 ? ($late + $early) / 2 : $late }]
  set phy_rx_max [expr { max(2.4, 2.4 + [dict get $neighbour_arrival $corner] - $clock_arrival) }]
}

# Hold keeps 0 ns from this partition's mean arrival and takes no credit for the later neighbour trees,
# whose fast-corner arrival is an assumption, not a measured figure.
set phy_inputs [get_ports {phy_rx_symbol[*] phy_rx_erasure phy_rx_frame}]
set_input_delay {*}[at_mean_arrival clk_sym] -max $phy_rx_max $phy_inputs
set_input_delay {*}[at_mean_arrival clk_sym] -min 0.0 $phy_inputs

# phy uplink: the top's 9.1 ns, widened by 0.1 ns either way for the top's clock and data wires
set phy_outputs [get_ports {phy_tx_symbol[*] phy_tx_frame}]
set_output_delay -clock phy_tx_clk -max 9.2 $phy_outputs
set_output_delay -clock phy_tx_clk -min -0.1 $phy_outputs

# The top keeps its own copy of the phase and reset registers beside each partition's pins, so it needs
# 20% of the period for them. The resets leave those registers at phase 3 edges, so here they are clk_sym
# inputs with recovery timed.
set clock_unit_inputs [get_ports {div_phase[*] rst_sym_n rst_half_n rst_qtr_n}]
set_input_delay {*}[at_mean_arrival clk_sym] -max 1.143 $clock_unit_inputs
set_input_delay {*}[at_mean_arrival clk_sym] -min 0.0 $clock_unit_inputs

# Other north pins are registered on both sides, and the top keeps 60% of the period because its wires
# run up to the north edge and along it.
set north_sym_outputs [get_ports {dn_data[*] dn_valid dn_first dn_last dn_error stat_*}]
set_output_delay {*}[at_mean_arrival clk_sym] -max 3.429 $north_sym_outputs
set_output_delay {*}[at_mean_arrival clk_sym] -min 0.0 $north_sym_outputs

set north_half_inputs [get_ports {up_data[*] up_keep[*] up_last up_valid cfg_*}]
set_input_delay {*}[at_mean_arrival clk_half] -max 6.857 $north_half_inputs
set_input_delay {*}[at_mean_arrival clk_half] -min 0.0 $north_half_inputs

set_output_delay {*}[at_mean_arrival clk_half] -max 6.857 [get_ports up_ready]
set_output_delay {*}[at_mean_arrival clk_half] -min 0.0 [get_ports up_ready]

# test ports
set_input_delay {*}[at_mean_arrival clk_sym] -max 1.715 [get_ports {scan_in[*]}]
set_input_delay {*}[at_mean_arrival clk_sym] -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}[at_mean_arrival clk_sym] -max 1.715 [get_ports {scan_out[*]}]
set_output_delay {*}[at_mean_arrival clk_sym] -min 0.0 [get_ports {scan_out[*]}]

# Each multicycle path below names only capture registers whose load is gated by the divider phase, so a
# crossing that loads at every clk_sym or clk_half edge stays timed in one cycle.

# The deinterleaver's rx_enable_q and erasure_enable_q take the clk_half configuration only at the edges
# that begin phases 0 and 2, a whole clk_half cycle after launch, and hold at the launching edge. An
# assertion that each capture comes at a rising edge of the real clk_half guards it.
set_multicycle_path -setup 2 -end -from [get_clocks clk_half] -to [get_pins {u_deinterleaver.rx_enable_q*/D u_deinterleaver.erasure_enable_q*/D}]
set_multicycle_path -hold 1 -end -from [get_clocks clk_half] -to [get_pins {u_deinterleaver.rx_enable_q*/D u_deinterleaver.erasure_enable_q*/D}]

# The deinterleaver's capture_entry_q, capture_valid_q, capture_first_q and capture_restart_q take the
# memory side's clk_half word at the same edges. Assertions that each capture comes at a rising edge of
# the real clk_half, and that the word did not change at the clk_sym edge before it, guard it.
set_multicycle_path -setup 2 -end -from [get_clocks clk_half] -to [get_pins {u_deinterleaver.capture_*/D}]
set_multicycle_path -hold 1 -end -from [get_clocks clk_half] -to [get_pins {u_deinterleaver.capture_*/D}]

# The codeword buffer's capture_symbol_q takes the SRAM C read register at the same edges. Assertions on
# the real clk_half edge and on the word's stability before it guard it.
set_multicycle_path -setup 2 -end -from [get_clocks clk_half] -to [get_pins {u_codeword_buffer.capture_symbol_q*/D}]
set_multicycle_path -hold 1 -end -from [get_clocks clk_half] -to [get_pins {u_codeword_buffer.capture_symbol_q*/D}]

# The uplink FIFO's read_pointer_half_q takes the clk_qtr read pointer only at the clk_half edge that
# begins phase 0, two clk_half cycles after launch. Assertions that each capture comes where the real
# clk_qtr rises, and that the pointer did not change at the clk_half edge before it, guard it.
set_multicycle_path -setup 2 -end -from [get_clocks clk_qtr] -to [get_pins {u_uplink_encoder.u_fifo.read_pointer_half_q*/D}]
set_multicycle_path -hold 1 -end -from [get_clocks clk_qtr] -to [get_pins {u_uplink_encoder.u_fifo.read_pointer_half_q*/D}]

# data edges
set_max_transition 0.6 [current_design]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

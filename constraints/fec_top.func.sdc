# clocks
create_clock -name clk_sym -period 5.714 [get_ports clk_sym]

# The divided clocks are declared at the clock muxes behind the divider, because a generated clock on
# the divider register's own output stops the clock tree builder. Both rise with clk_sym at the edge
# that begins phase 0.
create_generated_clock -name clk_half -source [get_ports clk_sym] -divide_by 2 [get_pins u_clock_reset.u_half_mux.u_cell/X]
create_generated_clock -name clk_qtr -source [get_ports clk_sym] -divide_by 4 [get_pins u_clock_reset.u_qtr_mux.u_cell/X]

# forwarded clocks
create_generated_clock -name host_clk -source [get_pins u_clock_reset.u_half_mux.u_cell/X] -master_clock clk_half \
  -divide_by 1 -combinational [get_ports host_clk]
foreach port {0 1 2 3} {
  create_generated_clock -name phy${port}_tx_clk -source [get_pins u_port${port}/clk_qtr] -master_clock clk_qtr \
    -divide_by 1 -combinational [get_ports phy${port}_tx_clk]
}

set_clock_uncertainty -setup 0.1715 [get_clocks clk_sym]
set_clock_uncertainty -setup 0.3429 [get_clocks {clk_half host_clk}]
set_clock_uncertainty -setup 0.6857 [get_clocks {clk_qtr phy*_tx_clk}]
set_clock_uncertainty -hold 0.05 [all_clocks]

# scan is off, so the clock muxes pass the functional clocks
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# The root registers are clocked at the clk_sym pin, a whole tree before the register that the chain
# gives them, so their scan input gets a cycle less the tree's latency, and the cells' setup check on
# a scan input holds whatever the scan enable is. With scan_en at 0 these flops load D, so no value
# on their scan inputs reaches them in this mode; shift mode times those paths, and their hold stays
# timed here. The scan flops come with the layout, so the synthesized netlist has no such pins.
set root_scan_inputs [get_pins -quiet {u_clock_reset.divider*/SCD u_clock_reset.u_sym_sync.*/SCD}]
if { [llength $root_scan_inputs] } {
  set_false_path -setup -to $root_scan_inputs
}

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# phy receive
# The PHYs launch from trees balanced to the neighbours' arrival, 5.1 ns from the clk_sym pin at the slow
# corner and 2.3 ns at the fast one. The budget counts from this block's mean arrival, which is earlier,
# so the difference is added to the PHY's 2.3 ns. The typical corner takes 0.65 of the slow arrival,
# the ratio of this block's own trees. A block later than its neighbours keeps 2.3 ns.
set neighbour_arrival {slow 5.1 typ 3.32 fast 2.3}
set corners [lsort -unique [lmap cell [get_lib_cells */sg13g2_buf_4] { regexp -inline {slow|typ|fast} [get_full_name $cell] }]]

# The layout flow repairs both corners in one session, where setup binds at the slow one. The block's
# arrival is taken at the register that the budgets refer to, midway between its early and late
# arrival as the sign-off measures the mean; in a session of two corners its late one stands in.
set corner [expr { [llength $corners] == 1 ? $corners : "slow" }]
set reference [at_mean_arrival clk_sym]
set phy_rx_max 2.3
if { [llength $reference] == 4 } {
  set late [get_property [lindex $reference 3] arrival_max_rise]
  set early [get_property [lindex $reference 3] arrival_min_rise]
  set clock_arrival [expr { [llength $corners] == 1 ? ($late + $early) / 2 : $late }]
  set phy_rx_max [expr { max(2.3, 2.3 + [dict get $neighbour_arrival $corner] - $clock_arrival) }]
}

# Hold keeps 0 ns from this block's mean arrival and takes no credit for the later neighbour trees,
# whose fast-corner arrival is an assumption, not a measured figure.
set phy_inputs [get_ports {phy*_rx_symbol[*] phy*_rx_erasure phy*_rx_frame}]
set_input_delay {*}[at_mean_arrival clk_sym] -max $phy_rx_max $phy_inputs
set_input_delay {*}[at_mean_arrival clk_sym] -min 0.0 $phy_inputs

# phy uplink, against each forwarded clock at its pin
foreach port {0 1 2 3} {
  set phy_outputs [get_ports [list "phy${port}_tx_symbol\[*\]" phy${port}_tx_frame]]
  set_output_delay -clock phy${port}_tx_clk -max 9.1 $phy_outputs
  set_output_delay -clock phy${port}_tx_clk -min 0.0 $phy_outputs
}

# host streams
set host_inputs [get_ports {s_axis_tdata[*] s_axis_tkeep[*] s_axis_tlast s_axis_tdest[*] s_axis_tvalid m_axis_tready}]
set_input_delay {*}[at_mean_arrival clk_half] -max 5.7 $host_inputs
set_input_delay {*}[at_mean_arrival clk_half] -min 0.0 $host_inputs
set host_outputs [get_ports {m_axis_tdata[*] m_axis_tkeep[*] m_axis_tlast m_axis_tdest[*] m_axis_tuser[*] m_axis_tvalid s_axis_tready}]
set_output_delay {*}[at_mean_arrival clk_half] -max 5.7 $host_outputs
set_output_delay {*}[at_mean_arrival clk_half] -min 0.0 $host_outputs

# test ports
set_input_delay {*}[at_mean_arrival clk_sym] -max 1.715 [get_ports {scan_in[*]}]
set_input_delay {*}[at_mean_arrival clk_sym] -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}[at_mean_arrival clk_sym] -max 1.715 [get_ports {scan_out[*]}]
set_output_delay {*}[at_mean_arrival clk_sym] -min 0.0 [get_ports {scan_out[*]}]

# Every crossing between clk_sym, clk_half and clk_qtr at this level is timed in one cycle, so the top
# has no multicycle path. The partitions' phase-gated captures are timed inside their own views.

# The reset pins are asynchronous and reach only the first stages of their synchronizers here. Their
# delay is bounded to one clk_sym period, and the synchronizer takes the place of a hold check.
set reset_inputs [get_ports {rst_sym_n rst_half_n rst_qtr_n}]
set_max_delay 5.714 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# data edges
# The partitions are closed with a buffer's edge at their inputs, and the SRAM pins allow 0.6 ns, so
# no net of the top is slower than that.
set_max_transition 0.6 [current_design]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

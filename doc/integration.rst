Karlskrona-FEC integration notes
================================

Karlskrona-FEC is delivered as one hard block, ``fec_top``, with the partition
``fec_port`` placed inside it four times as ``u_port0`` to ``u_port3``. The block
sits between the four camera-link PHYs, which it faces on its south edge, and the
chip's CSI-2 bridge, which it faces on its north edge. It has one supply pair and
one functional clock input, clk_sym, from which it derives the clocks of the
bridge and of the PHYs' uplink serializers. The ports are listed in the
Karlskrona-FEC interface, and their behaviour is given there and in the
Karlskrona-FEC specification.


Views
-----

make writes every view below the build folder of the checkout (``build``). The
layout needs ``FLOW_HOME`` set to the OpenROAD-flow-scripts installation, and
``PDK_ROOT`` to the kit (``/opt/pdk`` by default).

.. list-table:: Views of the top
   :header-rows: 1
   :widths: 26 22 52

   * - view
     - make target
     - file
   * - GDS, partitions merged
     - ``fec_top-final``
     - ``build/flow/fec_top/results/ihp-sg13g2/fec_top/base/6_final.gds``
   * - DEF
     - ``fec_top-final``
     - ``6_final.def`` in the same folder
   * - netlist, with scan chains
     - ``fec_top-final``
     - ``6_final.v`` in the same folder
   * - SPEF
     - ``fec_top-final``
     - ``6_final.spef`` in the same folder
   * - synthesized netlist
     - ``synth-top``
     - ``build/synth/fec_top/synth.v``
   * - SDC, functional and shift
     - ``synth-top`` copies them
     - ``constraints/fec_top.func.sdc`` and ``constraints/fec_top.shift.sdc``,
       copied to ``build/synth/fec_top/func.sdc`` and ``shift.sdc``
   * - LEF and Liberty
     - none yet
     -

.. list-table:: Views of the partition
   :header-rows: 1
   :widths: 26 22 52

   * - view
     - make target
     - file in ``build/flow/fec_port/views``
   * - LEF abstract
     - ``fec_port-abstract``
     - ``fec_port.lef``
   * - Liberty, by corner
     - ``fec_port-abstract``
     - ``fec_port_slow.lib``, ``fec_port_typ.lib``, ``fec_port_fast.lib``
   * - GDS, DEF, netlist
     - ``fec_port-views``
     - ``fec_port.gds``, ``fec_port.def``, ``fec_port.v``
   * - SPEF, by corner
     - ``fec_port-views``
     - ``fec_port_slow.spef``, ``fec_port_typ.spef``, ``fec_port_fast.spef``
   * - SDC, functional and shift
     - ``fec_port-views``
     - ``fec_port.func.sdc``, ``fec_port.shift.sdc``

The corners are slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C. The kit's
fast SRAM views are at -55 C and are used with the -40 C cell views. The flow's
extraction rules have one model, so the three SPEF files of the partition are
copies of one extraction.

The constraints take their port delays from the clock arrival at the register
that lies nearest the mean arrival of its clock, through a procedure that they
read from the sign-off installation (``/opt/signoff/sdc.tcl``). A chip flow
without that file must supply the same procedure or replace the references with
the measured arrivals of the routed block.


Clocks
------

.. list-table:: Clock ports
   :header-rows: 1
   :widths: 16 8 30 14 32

   * - port
     - dir
     - connection
     - period
     - notes
   * - clk_sym
     - in
     - chip clock generator
     - 5.714 ns
     - root of every functional clock of the block
   * - clk_scan
     - in
     - test pin
     - 40 ns
     - used only in the shift mode
   * - host_clk
     - out
     - clock input of the bridge
     - 11.428 ns
     - clk_half, forwarded
   * - phyN_tx_clk
     - out
     - uplink serializer of PHY N
     - 22.856 ns
     - clk_qtr of partition N, forwarded

clk_sym must run while a reset pin is asserted, because the reset synchronizers
and the divider run on it. Inside the
block every tree reaches its registers and SRAMs at most 5.1 ns after the clk_sym
pin at the slow corner. The PHYs' receive registers and the bridge's registers
must be clocked at the block's mean register arrival, which the port budgets
below assume. The routed top will give that arrival at both corners, and no
routed top exists yet.

host_clk is taken from the clk_half multiplexer ahead of the tree, and delay
cells set its pin latency. The bridge clocks its registers from host_clk through
a tree of its own, so host_clk leaves the pin earlier than the block's clk_half
registers by the delay of that tree. The bridge's tree delay below is an
assumption, which chip integration must confirm.

.. list-table:: host_clk pin latency from the clk_sym pin
   :header-rows: 1
   :widths: 25 25 25 25

   * - corner
     - block register arrival
     - bridge tree (assumed)
     - host_clk pin latency
   * - slow_1p08V_125C
     - 5.1 ns
     - 1.5 ns
     - 3.6 ns
   * - fast_1p32V_m40C
     - 2.3 ns
     - 0.7 ns
     - 1.6 ns

The table is worked at the 5.1 ns target. The block's clock tree step sets the
pin latency to the measured mean clk_half arrival less 1.5 ns at the slow corner,
and the fast-corner latency follows from the same cells. Both must be measured
on the routed top.

Each partition forwards its clk_qtr to ``phyN_tx_clk``, and the PHY samples
``phyN_tx_symbol`` and ``phyN_tx_frame`` at the next rising edge. Their output
budget is counted against the forwarded clock at the pin, so the chip's wires
from the pins to the PHY must keep the clock and its data matched.

host_clk and every phyN_tx_clk stop low while rst_sym_n holds the divider, after
a full last pulse, and restart with a rising edge in the first cycle after the
release. In the shift mode they carry clk_scan.


Resets
------

The three reset pins are asynchronous and active low. Each is synchronized
inside the block, and every internal reset changes only at a clk_sym edge at
which no divided clock rises. An internal reset follows its pin within eight
clk_sym edges, so a pulse must last at least that long with clk_sym running. The
bridge shares rst_half_n, so its reset must come from the same net as the
block's rst_half_n pin.

.. list-table:: Each reset alone, as seen at the ports
   :header-rows: 1
   :widths: 14 34 52

   * - pin
     - resets
     - at the ports
   * - rst_sym_n
     - the whole block except the host open-packet records, divider included
     - host_clk and phyN_tx_clk stop low, ``m_axis_tvalid`` and
       ``s_axis_tready`` are low, PHY symbols are discarded. After the release
       the next beat of each TDEST whose output packet was open is a null beat,
       and the rest of an uplink packet open before the reset is discarded up
       to TLAST and counted.
   * - rst_half_n
     - receive paths, port buffers, arbiter, registers and counters, uplink
       router, uplink FIFOs and framers, host open-packet records
     - clocks run, ``m_axis_tvalid`` and ``s_axis_tready`` are low, PHY symbols
       are discarded, and the uplink sends idle symbols with the codeword
       sequence unbroken. After the release no packet is open on either
       stream.
   * - rst_qtr_n
     - uplink encoders, FIFOs and framers
     - phyN_tx_symbol is 0 and the next symbol after the release starts a
       codeword with phyN_tx_frame. ``s_axis_tready`` is low for every TDEST,
       and after the release the rest of an uplink packet to a port that was
       open during the reset is discarded up to TLAST and counted.

After rst_sym_n or rst_half_n each receive path locks again on the next frame
marker and suppresses 15 codewords. ``s_axis_tready`` is high by the second
clk_half cycle when the destination has room. The cycle-exact behaviour is given
in the Karlskrona-FEC specification, section Resets.

At power-up rst_sym_n and rst_half_n must be asserted together. rst_sym_n resets
the whole block except the host open-packet records (the uplink router's record
of the packet that the host has open and the output's open flag for each TDEST),
which only rst_half_n clears, so that they survive a rst_sym_n during which the
bridge keeps its state. After rst_sym_n alone at power-up they hold whatever the
power-up left, and the block may discard part of the host's first uplink packet
or send null beats that no packet needs. rst_qtr_n need not be asserted at
power-up. The two pins can be released in either order. If the bridge
synchronizes its reset on host_clk, rst_half_n must stay asserted for its
synchronizer's cycles after rst_sym_n is released, because host_clk is stopped
while rst_sym_n is asserted.

The configuration registers and counters are reset by rst_sym_n and rst_half_n.
CONTROL resets to every port enabled.


Scan
----

The block has 20 scan chains with their pins on the north edge. Chains 4p to
4p + 3 run through partition p, and chains 16 to 19 through the top's own
registers. The chains are stitched by location in the layout, and a lockup latch
is placed wherever a chain passes from one clock tree to another. The SRAMs are
not scanned, and their BIST inputs are held inactive.

.. list-table:: Test pins
   :header-rows: 1
   :widths: 22 12 66

   * - pin
     - dir
     - use
   * - scan_mode
     - in
     - 1 in the shift mode, 0 in functional operation
   * - scan_en
     - in
     - 1 to shift, 0 in functional operation
   * - clk_scan
     - in
     - shift clock, 25 MHz
   * - scan_in[19:0]
     - in
     - chain inputs
   * - scan_out[19:0]
     - out
     - chain outputs

In the shift mode scan_mode and scan_en are 1. The clock multiplexers then pass
clk_scan to every tree, the divider is bypassed, the clock gates are open, and
the reset synchronizers are bypassed, so the reset pins reach the asynchronous
clears directly. The reset pins must be held high and steady while the chains
shift. The divider and its reset synchronizer stay on the clk_sym pin, and the
shift constraints time clk_sym at the 40 ns scan period, so clk_sym must not run
faster than clk_scan in the shift mode.

In the placed partition each of its four chains holds 1,138 or 1,139 flops
(port_trial_1.rst). In the placed top each of chains 16 to 19 holds about 2,000
flops, so a full load takes about 2,000 clk_scan cycles. These lengths will move
with the routed levels. Of the test modes only shift is constrained and signed
off, and capture and test patterns are not part of the delivery.


Power
-----

The block has one supply pair, VDD and VSS, at 1.20 V (1.08 V at the slow
corner and 1.32 V at the fast one). The SRAMs' array supplies are joined to VDD
inside the block.

The top's supply pins are horizontal TopMetal2 straps, 10 um wide at a 40 um
pitch, which cross the whole block. The supplies enter only at the ends of these
straps on the west and the east edge of the block, so the chip grid must join
them there. These are the feed points of the block's analysis, and the straps
are wide because they carry each partition's current half the width of the die. The partitions take their supply
from the TopMetal2 straps through their own TopMetal1 pins. The block uses
Metal1 to Metal5 for signals and TopMetal1 and TopMetal2 for its grid over its
whole area, so the chip routes no signal across it.

The static IR drop limit is 3% a rail, from the feed points inward. It is shared
as 2.0% (24 mV) in the partition and 1.0% (12 mV) at the top, because the
partition is fed through the top's straps and the two drops add. The drop in the
chip grid up to the feed points is outside this budget.


Port budgets
------------

Every budget counts from the clock arrival at the block's reference register of
that clock (section Views), where the neighbours' registers must be clocked. The
minimum external delay is 0 throughout. An input may change at the reference
clock edge but not before it, and a register of the chip that captures an output
must need no more hold time than its wire from the pin gives it. The inputs are timed with an sg13g2_buf_4 driver and the outputs with a load
of 20 fF, and the chip must not drive more weakly or load more.

.. list-table:: External delays the chip must meet
   :header-rows: 1
   :widths: 34 20 46

   * - ports
     - clock
     - chip's share of the period
   * - phyN_rx_symbol, phyN_rx_erasure, phyN_rx_frame
     - clk_sym
     - input delay at most 2.3 ns
   * - phyN_tx_symbol, phyN_tx_frame
     - phyN_tx_clk at its pin
     - output delay at most 9.1 ns
   * - s_axis_tdata, s_axis_tkeep, s_axis_tlast, s_axis_tdest, s_axis_tvalid,
       m_axis_tready
     - clk_half
     - input delay at most 5.7 ns
   * - m_axis_tdata, m_axis_tkeep, m_axis_tlast, m_axis_tdest, m_axis_tuser,
       m_axis_tvalid, s_axis_tready
     - clk_half
     - output delay at most 5.7 ns
   * - scan_in, scan_out
     - clk_sym, and clk_scan in shift
     - 30% of the period (1.715 ns, and 12 ns in shift)
   * - other data ports in shift
     - clk_scan
     - 12 ns
   * - rst_sym_n, rst_half_n, rst_qtr_n
     -
     - at most 5.714 ns from the pin to the first synchronizer stage, and 20 ns
       to every asynchronous clear in shift, with no hold requirement


Partition abstract
------------------

The top is built and timed with the partition as a macro. Its LEF abstract
carries the outline, the pins and full obstructions on every layer that the
partition uses, and a Liberty model for each corner carries its timing from the
routed partition with propagated clocks and its extracted parasitics. The top's
GDS takes in the partition's GDS at the end of the flow. The chip needs none of
these views unless it times the block flat, in which case it reads the partition
netlist and parasitics under each ``u_portN`` instance, as ``make flat-timing``
does.

Figures at the top that cross a partition boundary rest on the abstract and are
estimates until flat timing of the routed block passes. All top placements so
far used the abstract of the placed, unrouted partition (top_trial_1.rst to
top_trial_4.rst), and the full obstruction of the abstract makes the top's
routing estimate next to partition pins pessimistic.


Known limitations
-----------------

The behaviour below is specified, and the chip must allow for it.

* Uplink traffic to a port whose tx_enable is 0 fills that port's FIFO and then
  holds ``s_axis_tready`` low for the whole stream, configuration included,
  until rst_qtr_n or rst_half_n clears the FIFO. The host must not send to a
  disabled port.
* A port whose FIFO is full blocks the whole uplink stream in the same way
  (head of line) until the PHY has taken enough symbols.
* A host pause inside an uplink packet, long enough for the FIFO and the framer
  to run empty, makes the framer send an idle symbol, which ends the packet as
  cut at the far end. The framer drops the rest of that packet, and no counter
  records it. The bridge must send each uplink packet without such gaps.
* The block takes at most one host word every other clk_half cycle.


Status
------

Every run of both testbenches passes on the RTL, and the testbench's pending
list is empty. No level has been signed off. The partition has been taken
through placement and a first clock tree (port_cts_trial.rst,
port_clock_tree.rst), and the top through detailed placement against the placed
partition's abstract. The top has no clock tree, routing, IR-drop or sign-off
figure yet, so the host_clk pin latency and the clock arrival that the port
budgets refer to are not yet measured, and no netlist with the per-partition
reset registers has been placed. The top's feed points are not yet declared in
its sign-off configuration. The project's own checks have not yet run on a
routed top with its clock tree, so their clock and flat timing results do not
yet say anything about the hand-off. The top's LEF and Liberty have no make
target yet, and the Makefile has no single target that builds both levels to
GDS.

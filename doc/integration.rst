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
   * - LEF and Liberty, by corner
     - ``handoff``
     - ``build/handoff/fec_top.lef``, ``fec_top_slow.lib``, ``fec_top_typ.lib``,
       ``fec_top_fast.lib``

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
extraction rules have one model. The slow and fast SPEF files carry its
capacitance scaled by 1.12 and 0.88, as the sign-off's extraction corners are,
and the resistance unchanged. The complete set for chip integration, resolved
constraints included, is written by ``make handoff`` (section Hand-off views).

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
and the divider run on it. Inside the block every tree reaches its registers and
SRAMs at most 5.1 ns after the clk_sym pin at the slow corner. The trees of all
three clocks, in the top and in the four partitions, are balanced to one
register arrival (section Measured clock arrival). The port budgets count from
that arrival, except at the PHY receive inputs, whose budget carries the later
arrival of the neighbours' trees (section Port budgets).

host_clk is taken from the clk_half multiplexer ahead of the tree, and delay
cells set its pin latency. The bridge clocks its registers from host_clk through
a tree of its own, so host_clk leaves the pin earlier than the block's clk_half
registers by the delay of that tree, and the bridge's registers are clocked
together with the block's. The bridge's tree delay below is an assumption, which
chip integration must confirm.

.. list-table:: host_clk pin latency from the clk_sym pin
   :header-rows: 1
   :widths: 25 25 25 25

   * - corner
     - block's clk_half registers
     - bridge tree (assumed)
     - host_clk pin latency
   * - slow_1p08V_125C
     - 3.7 ns
     - 1.5 ns
     - 2.2 ns
   * - fast_1p32V_m40C
     - 1.65 ns
     - 0.7 ns
     - 0.95 ns

The layout sets the pin latency to the routed mean clk_half arrival less 1.5 ns
at the slow corner, and the fast-corner latency follows from the same cells. The
project's clock report holds both within 0.3 ns of the table (section Measured
clock arrival).

Each partition forwards its clk_qtr to ``phyN_tx_clk``, and the PHY samples
``phyN_tx_symbol`` and ``phyN_tx_frame`` at the next rising edge. Their output
budget is counted against the forwarded clock at the pin, so the chip's wires
from the pins to the PHY must keep the clock and its data matched.

host_clk and every phyN_tx_clk stop low while rst_sym_n holds the divider, after
a full last pulse, and restart with a rising edge in the first cycle after the
release. In the shift mode they carry clk_scan.


Measured clock arrival
----------------------

The figures below come from the flat clock report of ``make signoff`` at commit
6a4d9a7, the layout of the RTL after release 1.2 (runs/signoff_make_11.rst). The report reads the
routed top flat with its four routed partitions, with each level's parasitics
as the sign-off extracted them, and counts as the specification's section How
skew is counted defines. Latencies are from the
clk_sym pin. The means are taken over the same sinks from the report's list of
sink latencies.

.. list-table:: Register and SRAM clock latency, all sinks of each clock
   :header-rows: 1
   :widths: 16 12 18 18 18 18

   * - clock
     - sinks
     - slow: earliest / mean / latest
     - slow: skew
     - fast: earliest / mean / latest
     - fast: skew
   * - clk_sym
     - 13,611
     - 3.506 / 3.692 / 3.763 ns
     - 0.256 ns
     - 1.454 / 1.570 / 1.603 ns
     - 0.149 ns
   * - clk_half
     - 11,008
     - 3.565 / 3.683 / 3.969 ns
     - 0.404 ns
     - 1.472 / 1.547 / 1.718 ns
     - 0.246 ns
   * - clk_qtr
     - 1,184
     - 3.612 / 3.642 / 3.670 ns
     - 0.059 ns
     - 1.511 / 1.527 / 1.542 ns
     - 0.031 ns

The divider and the root synchronizer, clocked at the pin, count only toward
insertion. The port budgets refer to the register nearest each clock's mean, so
the arrival that each budget assumes is the mean above. The host-stream
registers have a mean clk_half arrival of 3.648 and 1.552 ns (slow and
fast).

.. list-table:: Forwarded clocks, pin latency from the clk_sym pin
   :header-rows: 1
   :widths: 30 35 35

   * - pin
     - slow_1p08V_125C
     - fast_1p32V_m40C
   * - host_clk
     - 1.962 ns (specified 2.2 ns)
     - 0.805 ns (specified 0.95 ns)
   * - phy0_tx_clk to phy3_tx_clk
     - not measured for this layout
     - not measured for this layout

The phyN_tx_clk latencies are read flat at each port buffer's output, without
the on-chip variation derate, by a timing run on the same netlists and
parasitics as the clock report. At crossing registers, clk_sym lies within
0.150 ns and 0.140 ns of clk_half and clk_qtr at the slow corner, and within
0.102 and 0.036 ns at the fast corner, against 0.5 ns. The top's trunks bring
the three clocks to each partition's pins at the partition's mean register
arrival of each clock, which its layout writes beside its timing views
(1.317, 1.386 and 1.387 ns for clk_sym, clk_half and clk_qtr at the slow corner).


Resets
------

The three reset pins are asynchronous and active low. Each is synchronized
inside the block, and every internal reset changes only at a clk_sym edge at
which no divided clock rises. An internal reset follows its pin within eight
clk_sym edges, so a pulse must last at least that long with clk_sym running. In
simulation such a pulse also arms the RTL's crossing assertions, at any alignment
to the divider (Karlskrona-FEC specification, section Clocks). The
bridge shares rst_half_n, so its reset must come from the same net as the
block's rst_half_n pin.

.. list-table:: Each reset alone, as seen at the ports
   :header-rows: 1
   :widths: 14 34 52

   * - pin
     - resets
     - at the ports
   * - rst_sym_n
     - the whole block except the host open-packet records and the uplink
       input register, divider included
     - host_clk and phyN_tx_clk stop low, ``m_axis_tvalid`` and
       ``s_axis_tready`` are low, PHY symbols are discarded. After the release
       the next beat of each TDEST whose output packet was open is a closing beat,
       and the rest of an uplink packet open before the reset is discarded up
       to TLAST and counted.
   * - rst_half_n
     - receive paths, port buffers, arbiter, registers and counters, uplink
       router, uplink FIFOs and framers, host open-packet records, uplink input
       register
     - clocks run, ``m_axis_tvalid`` and ``s_axis_tready`` are low, PHY symbols
       are discarded, and the uplink sends idle symbols in the data slots with
       the codeword sequence unbroken. After the release no packet is open on
       either stream.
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
of the packet that the host has open and the output's open flag for each TDEST)
and the uplink input register, which only rst_half_n clears, so that they survive
a rst_sym_n during which the bridge keeps its state. After rst_sym_n alone at
power-up they hold whatever the power-up left, and the block may discard part of
the host's first uplink packet, pass on a word that the host never sent, or send
closing beats that no packet needs. rst_qtr_n need not be asserted at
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
shift. The divider and its reset synchronizer stay on the clk_sym pin, and their
flops lie in the chains between flops clocked by clk_scan. In the shift mode
clk_sym must therefore carry the clk_scan waveform (the same tester clock).

In the routed partition each of its four chains holds 1,130 or 1,131 flops, and
each of the top's chains 16 to 19 holds about 2,000, so a full load takes about
2,000 clk_scan cycles (``make scan-shift`` prints the exact lengths of the
routed netlists). To leave the shift mode, scan_mode and scan_en must fall and
rst_sym_n and rst_half_n must then be pulsed together, as at power-up, for at
least 8 clk_sym cycles. The root reset synchronizer also requests the reset
while scan_mode is high, so clk_sym must give it two edges in that time. Of the
test modes only shift is constrained and signed off, and capture and test
patterns are not part of the delivery.


Power
-----

The block has one supply pair, VDD and VSS, at 1.20 V (1.08 V at the slow
corner and 1.32 V at the fast one). The SRAMs' array supplies are joined to VDD
inside the block.

The top's supply pins are horizontal TopMetal2 straps, 10 um wide at a 40 um
pitch, which cross the whole block, and a narrow pair along the strip of rows
below the partitions. The supplies enter only at the ends of these straps on the
west and the east edge of the block, 2 um inside the die, so the chip grid must
join them there. The south edge faces the PHYs and the north edge the bridge,
and both carry the block's signal pins. These are the feed points of the block's
analysis (``signoff/fec_top.power.toml``, written by
``scripts/power_sources.py``). The partitions take their supply from the
TopMetal2 straps through their own TopMetal1 pins. The block uses Metal1 to
Metal5 for signals and TopMetal1 and TopMetal2 for its grid over its whole area,
so the chip routes no signal across it.

The static IR drop limit is 3% a rail, from the feed points inward. It is shared
as 2.0% (24 mV) in the partition and 1.0% (12 mV) at the top, because the
partition is fed through the top's straps and the two drops add. The drop in the
chip grid up to the feed points is outside this budget.


Port budgets
------------

Every budget counts from the clock arrival at the block's reference register of
that clock (section Views), where the neighbours' registers must be clocked,
except at the PHY receive inputs (see below). The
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


The PHYs clock their receive registers from trees balanced to the neighbours'
arrival, which lies later than the block's own mean clk_sym arrival. The
constraints therefore add that difference to the 2.3 ns at each corner, so the
timed input delay exceeds 2.3 ns while the PHY's share stays 2.3 ns after its
own clock edge. The fast-corner arrival is the 5.1 ns scaled by the kit's
fast-to-slow delay ratio of about 0.45 (Karlskrona-FEC specification, section
Clock trees), and the typical corner takes 0.65 of the slow figure, the ratio
of the block's own trees. The constraints read the block's mean clk_sym arrival
in each sign-off run (3.74 ns at the slow corner and 1.58 ns at the fast one in
release 1.2's flat clock report). The minimum input delay
stays 0 from the block's mean
arrival and takes no credit for the later neighbour trees, because their
arrival is an assumption that chip integration must confirm.

.. list-table:: Clock arrival that each budget assumes, from the clk_sym pin
   :header-rows: 1
   :widths: 22 26 26 26

   * - interface
     - clock
     - slow_1p08V_125C
     - fast_1p32V_m40C
   * - PHY receive
     - clk_sym, at the PHYs' registers
     - 5.1 ns, the neighbours' arrival
     - 2.3 ns, the neighbours' arrival
   * - PHY uplink
     - phyN_tx_clk
     - its edge at the block's pin
     - its edge at the block's pin
   * - host streams
     - clk_half
     - the block's mean arrival, with the bridge's registers at the host_clk
       pin latency plus 1.5 ns, within 0.3 ns of it
     - as at the slow corner, with 0.7 ns for the bridge's tree
   * - scan ports
     - clk_sym, clk_scan in shift
     - the block's mean arrival
     - the block's mean arrival

The host streams see the same kind of difference only as far as the bridge's
tree differs from its assumed delay, which the 0.3 ns bounds
(-0.038 and -0.002 ns at the slow and the fast corner in release 1.2). The
uplink counts from the forwarded clock at the pin, so the PHY's own tree lies
inside its 9.1 ns and no arrival is assumed.

Partition abstract
------------------

The top is built and timed with the partition as a macro. Its LEF abstract
carries the outline, the pins and full obstructions on every layer that the
partition uses. Its Liberty model for each corner is written from the routed
partition in a session of its own, with propagated clocks and the partition's
parasitics scaled to that corner, and from constraints without a driving cell.
Beside each Liberty model the same session writes each clock's mean register
arrival from its pin, which the top's trunk balance reads, because the model's
clock tree paths give only the earliest and the latest register. The partition
keeps a hold uncertainty at its crossings between clk_sym, clk_half and clk_qtr
for the top's trunk variation and pin spread (Karlskrona-FEC specification,
section Hold at crossings inside a partition).
The top's GDS takes in the partition's GDS at the end of the flow. The top's
timing rests on these Liberty models. The flat runs of ``make flat-timing`` and
``make clock-report``, which read the partition's netlist and parasitics under
each ``u_portN`` instance, confirm them (section Measured clock arrival). The
chip needs none of these views unless it times the block flat.


Partition pins
--------------

The partition is closed against what the top gives each of its pins, and its
functional constraints state it. Any change to the top, an ECO included, must
keep the same at every pin.

.. list-table:: What the top gives each partition pin
   :header-rows: 1
   :widths: 30 30 40

   * - pins
     - budget
     - how the top keeps it
   * - every input but the clock pins
     - driven as by an sg13g2_buf_4, with at most 20 fF added to the pin's own
       capacitance at the slow corner
     - on the north edge an sg13g2_buf_4 of its own in the window above the
       pin, on the south edge the top's port buffer under the partition
   * - every output
     - at most 20 fF added to the pin's own capacitance at the slow corner
     - as for the inputs, and a buffer beside the pin where the routed net adds
       more than 18 fF (the top's ECO)
   * - clk_sym, clk_half, clk_qtr
     - driven as by an sg13g2_buf_4
     - the top's trunk
   * - phy_rx_symbol, phy_rx_erasure, phy_rx_frame
     - hold at least +0.030 ns at the fast corner
     - a delay cell ahead of the port buffer, chosen per pin by the top's ECO
       (sg13g2_dlygate4sd1_1, sg13g2_buf_2 or sg13g2_buf_1) on the sign-off's
       extraction, and the port buffer an sg13g2_buf_4

Every north data pin of each partition has its sg13g2_buf_4 in a window of
three rows straight above the pin group, the reset pins at the centre of the
north edge included. The buffers are placed FIRM, and they and their nets to
the pins are marked dont_touch, so no repair of the top changes them. The PHY
pins are met by the top's port buffers in the strip under each partition, and
the clock pins by the trunk. ``make boundary-check`` reads the driving cell and
load budgets from the partition's constraints and holds every partition pin of the
routed top to them at the slow corner, and the PHY receive pins to their hold
margin at the fast corner in both modes.


Spare cells
-----------

Both levels carry groups of spare cells, so that a later logic change can be
made in the metal layers alone. A group holds inverters, NAND, NOR and XOR
gates, multiplexers, a21oi cells, buffers, flops with reset and tie cells
(Karlskrona-FEC specification, section Spare cells). Every point of each
level's standard-cell area lies within 150 um of a group. The spare cells stand
outside the scan chains and the netlist's logic, with their outputs open, and
are placed FIRM and marked dont_touch.

A metal-only ECO picks the spare cells nearest the change, disconnects their
inputs from the tie cells and connects them into the logic, and reroutes only
the nets that it touches. The front-end layers and every placed cell stay as
they are. A spare flop is clocked from the nearest leaf of the clock that its
new function needs, and its clock pin adds to that leaf's load, so the flat
clock report must be run again after such a change. A spare flop that enters
the logic is not in a scan chain.


Hand-off views
--------------

``make handoff`` writes the views that chip integration receives into
``build/handoff``, from the routed databases of both levels as they stand. It
does not start the layout flow, so both levels must be routed first. The
layout folders are ``build/flow/fec_port`` and ``build/flow/fec_top`` unless
``HANDOFF_PORT_WORK`` and ``HANDOFF_TOP_WORK`` name an earlier run, and
``HANDOFF_PORT_VIEWS`` names the partition views that the top was built with
(``views`` in the partition's folder by default). ``MANIFEST.txt`` lists every
view with its size and SHA-256, the commit and whether the working tree was
clean, and the layout run that it came from.

.. list-table:: Hand-off views in ``build/handoff``
   :header-rows: 1
   :widths: 16 30 54

   * - view
     - files
     - source
   * - GDS
     - ``fec_top.gds``, ``fec_port.gds``
     - the flow's ``6_final.gds`` of each level. The top's already holds the
       partition's layout. It is handed off only when it places the
       partition's cell four times, with the outline and cell instances of
       the partition's own GDS.
   * - netlist
     - ``LEVEL.v``, ``LEVEL.physical.v``
     - written from the routed database. ``LEVEL.v`` leaves out the fill,
       decap and antenna diode cells, and ``LEVEL.physical.v`` holds every
       cell with its supply pins.
   * - SPEF
     - ``LEVEL.slow.spef``, ``LEVEL.typ.spef``, ``LEVEL.fast.spef``
     - one extraction of the routed DEF with the platform's
       ``IHP_rcx_patterns.rules`` and the via resistance of the kit's
       technology LEF, run in OpenROAD as the sign-off extracts. The typical
       file is that extraction, and the slow and fast files carry 1.12 and
       0.88 times its capacitance with the same resistance, as in the sign-off
       extraction.
   * - LEF
     - ``fec_top.lef``, ``fec_port.lef``
     - the top's abstract written from its routed database. The partition's
       is the abstract that the top was built with.
   * - Liberty
     - ``fec_top_CORNER.lib``, ``fec_port_CORNER.lib``
     - the top's model written one corner a session from that corner's SPEF,
       with the functional constraints less their ``set_driving_cell`` lines
       and the partition's Liberty of the same corner. The partition's models
       are those that the top was built and timed with.
   * - SDC
     - ``LEVEL.MODE.CORNER.sdc``
     - the committed constraints of the mode, read in a timing session with the
       corner's views, SPEF and the routed DEF, and written back with every
       port budget's reference register and value resolved. The
       files need nothing from the sign-off installation. The reason for each
       exception stands in the committed constraints, which the files name.

LEVEL is ``fec_top`` or ``fec_port``, MODE is ``func`` or ``shift``, and
CORNER is ``slow``, ``typ`` or ``fast`` for slow_1p08V_125C, typ_1p20V_25C and
fast_1p32V_m40C. The reference register of a port budget is the one nearest the
mean clock arrival at that corner, so it can differ between the corners' SDC
files.

The top's Liberty, and any timing of the top through it, rests on the
partition's Liberty. That model is written from the flow's extraction of the
partition scaled to each corner, as the sign-off scales its own, so a partition
path seen through the top's Liberty can still differ somewhat from flat timing
of both netlists.

``make handoff-timing`` reads only the hand-off netlists with the supply pins,
SPEF files, SDC files and Liberty models, with the kit's cell and SRAM views,
and prints the worst setup and hold slack of each level, mode and corner, to be
set beside the sign-off figures. The partition's Liberty, on which the top's
timing rests, is confirmed by ``make flat-timing`` in ``make signoff`` at
commit 6a4d9a7, which read both levels' netlists and sign-off parasitics flat:
setup +0.238 ns at the slow corner against the top's sign-off +0.238 ns, and
hold +0.066 ns at the fast corner against the top's +0.042 ns
(runs/signoff_make_11.rst); release 1.2 read +0.211 against +0.179 ns and
+0.027 against +0.027 ns (runs/signoff_make_10.rst, run 2). At b854a54 flat hold had missed by
0.012 ns at crossings inside a partition, which the partition alone times with
its three clocks at one pin arrival. The partition now keeps a hold uncertainty
at those crossings (runs/top_route_21.rst).

``make handoff`` and ``make handoff-timing`` were not run for the layout of the
RTL after release 1.2. They ran on the clean checkout of the make signoff run of
release 1.2 (runs/signoff_make_10.rst, run 2) and wrote 32 views. The hand-off files alone give the worst setup and hold below, beside
the sign-off's:

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - level, mode
     - setup at slow, hand-off (sign-off)
     - hold at fast, hand-off (sign-off)
   * - fec_port, func
     - +0.502 ns (+0.502 ns)
     - +0.124 ns (+0.124 ns)
   * - fec_port, shift
     - +16.842 ns (+16.842 ns)
     - +0.129 ns (+0.129 ns)
   * - fec_top, func
     - +0.179 ns (+0.179 ns)
     - +0.027 ns (+0.027 ns)
   * - fec_top, shift
     - +12.908 ns (+12.908 ns)
     - +0.027 ns (+0.027 ns)

Release 1.0's views did not. Their SPEF came from the router's own extraction,
whose engine reads 1.8% more capacitance in all than the sign-off's on the same
DEF and rules (6% on the median net), and their constraints were resolved on the
netlist alone, where the partitions' and SRAMs' clock pins count as registers
of the clock and move the register nearest the mean arrival, from which the
PHY budgets count (``u_clock_reset.sym_reset[2]`` against the sign-off's
``u_clock_reset.g_copy[1].history[3]`` at the fast corner). Both now run in
OpenROAD from the routed DEF, as the sign-off does. With release 1.0's views
the top's fast hold read -0.004 ns against the sign-off's +0.003 ns at three
PHY receive inputs of partition 2 (runs/handoff_parasitics_trial.rst). In
the layout of the RTL after release 1.2 every PHY receive input has at least +0.042 ns (functional
mode) and +0.139 ns (shift mode) of hold at the fast corner in the sign-off's parasitics (``make
boundary-check``); release 1.2 had +0.139 and +0.256 ns. The views alone were not timed for this
layout.

``make antenna-strict`` runs a stricter copy of the kit's antenna deck on the
top's merged GDS (``ANTENNA_GDS``, the flow's ``6_final.gds`` of the top by
default). The kit's deck counts any source or drain on a net as its protecting
diode, even where only a higher metal joins it, so a net that crosses a
partition edge can pass while its lower layers are unprotected during
manufacture. The copy is made from the kit's deck at run time outside the
repository and counts a diode only on the layers where it is joined. The target
fails on any marker, which is any cumulative ratio at or above the deck's limit
of 200. On the merged top GDS of the make signoff runs at 19b7036 and 1abf934 it
found no marker in its 31 rules, in 45 and 44 minutes on one core, as on those
of 3140e1a and b854a54. An earlier routed partition alone took 13 minutes and
found none. Its result on release 1.2's merged GDS is not known, because it was not run.


Data latency
------------

The fixed-latency test ran on the final netlists of ``make signoff`` at
commit 6a4d9a7 (``make latency-final``, runs/signoff_make_11.rst).

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - figure
     - value
   * - partition, PHY pin to ``dn_data``, less the deinterleaver's structural
       delay of (15 - j) x 256 cycles on branch j
     - 626 clk_sym cycles for every byte of clean, corrected and
       failed codewords (limit 660), on the RTL and on the partition's final
       netlist
   * - top, ``dn_data`` to the output transfer, without contention
     - 9.5 clk_half cycles at most (limit 10), on the final
       netlists of the top and four partitions
   * - throughput
     - 1.000 decoded symbols per clk_sym cycle on every port


Requirements on the chip
------------------------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - item
     - requirement
   * - clock arrival at the neighbours
     - The PHYs' receive registers are clocked from clk_sym at 5.1 ns after the
       block's clk_sym pin at the slow corner and 2.3 ns at the fast one, the
       arrival that the PHY receive budget assumes. The bridge's registers are
       clocked from host_clk through a tree of 1.5 ns at the slow corner and
       0.7 ns at the fast one. The PHYs' uplink registers take
       ``phyN_tx_clk`` with their data, matched.
   * - supply
     - The chip grid joins the block's TopMetal2 straps at their ends on the
       west and east edges and keeps its own drop up to those points outside the
       block's 3% (2.0% partition, 1.0% top, from the feed points inward).
   * - reset sequencing
     - clk_sym runs while any reset pin is asserted. rst_sym_n and rst_half_n are
       asserted together at power-up and after scan, for at least 8 clk_sym
       cycles. The bridge shares rst_half_n (section Resets).
   * - scan
     - 20 chains on scan_in[19:0] and scan_out[19:0], chains 4p to 4p + 3
       through partition p, about 1,131 flops each in a partition and about
       2,000 in chains 16 to 19, shifted on clk_scan at 25 MHz (section Scan).
       In the shift mode clk_sym must carry the clk_scan waveform (the same
       tester clock).
   * - routing
     - No chip signal crosses the block, which uses Metal1 to TopMetal2 over its
       whole area.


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
* A null word carries no byte, so a run of them inside an uplink packet counts
  as a pause.
* The block takes at most one host word every other clk_half cycle.


Status
------

Release 1.2, the current release, is commit 5171384, whose flow files the later
commits keep. It rebuilds both levels from the RTL of release 1.0 to GDS under a
0.6 ns edge limit, with the partition pin budgets, pin buffers, the top's logic
kept out of the strip under the partitions, clock route rules and spare cells
described above (Karlskrona-FEC specification, section Release 1.2 rebuild).
``make signoff`` at that commit gave SIGNOFF PASS for both levels and for both
levels' ``signoff run --release``, with the project's own checks passing but
for the clock report (clk_half skew 0.646 ns against 0.6 ns), so the block is
not signed off (runs/signoff_make_10.rst, run 2). The hand-off figures above
are those of that run; the clock arrivals and latencies are those of the layout
of the RTL after release 1.2.

Release 1.1 (commit e6c9636), an ECO on the routed top of release 1.0, was never
signed off and is superseded by release 1.2. Its records stay in runs/
(signoff_make_6.rst, eco1_top_2.rst).

Release 1.0 is commit 1abf934 and was signed off. ``make signoff`` rebuilt both
levels from a clean checkout of it (runs/signoff_make_5.rst) and gave SIGNOFF
PASS for ``fec_port`` and for ``fec_top``, and every own check of the project
passed. ``signoff run --release`` then gave SIGNOFF PASS at both levels in the
same checkout. It is built from its own commit with ``git checkout 1abf934 &&
make fec_port-views fec_top-final`` (from a clean clone it took the partition to GDS in under 3 minutes and the top through detailed routing in 11 minutes before it was stopped).

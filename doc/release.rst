Karlskrona-FEC release notes
============================

RTL after release 1.2
---------------------

The RTL after release 1.2 mends three faults of it. A port's beat carries the
ends of several packets while its beats wait (the packed beat), so four ports of
back-to-back two-byte A-packets at line rate reach the output without a drop,
where release 1.2 dropped 4,155 of 5,760. Every resync gets its own stat_resync
report, up to the rates of the interface's section Status interface. The
crossing assertions that guard the partition's multicycle paths compare each
capture with the real divided clocks and fire when div_phase is one cycle off.

The output stream gives each byte its own end and error bit in ``m_axis_tuser``,
which is 32 bits wide, and data bytes always stand from byte 0, so an
AXI4-Stream component may remove or insert null bytes or pack transfers of one
TDEST (Karlskrona-FEC interface, section Output stream). A packet cut with no
byte pending ends in a closing beat of one 0x00 byte. The stream form is made
from the output register on the way to the pins, and the arbiter carries the
compact beat inside (Karlskrona-FEC specification, section Output arbitration).
The top's pins keep release 1.0's places, with 31 new TUSER pins west of the
output stream. The crossing assertions arm after any power-up reset of the
documented minimum, at any alignment of the reset pins to the divider.

To keep the top routable, each port buffer keeps two beats read from its SRAMs
instead of three (Karlskrona-FEC specification, section Port buffers), and the
Metal5 supply pairs over the eight buffer SRAMs stand at 32 um instead of 16 um
(section Power grid) (runs/layout_read_places.rst, runs/layout_user_bits.rst).

``make signoff`` at commit aa7a007 laid out the top of this RTL on the
partition's unchanged layout, and every project check on the layouts passed.
With the frozen check's exception widened to the two pins beside the new TUSER
pins at commit 44dfe58, the sign-off of both levels and both levels' ``signoff
run --release`` gave SIGNOFF PASS (runs/signoff_make_12.rst). The hand-off views
of this layout were not written.

Release 1.2
-----------

Release 1.2 is the last release with a layout of the top. It rebuilds both levels from the RTL of
release 1.0 to GDS, and supersedes release 1.1. Both levels carry a 0.6 ns edge
limit in both modes, the partition's constraints state the load and edge that
the top gives each pin, and the top gives every north data pin of each
partition a buffer of its own in a window of rows above it. The top's own logic
is lifted out of the partition band and the strip under it after global
placement, so that the strip holds only the PHY port buffers, their delay cells
and spare cells. A delay cell stands ahead of each PHY receive pin's port
buffer, on nets that no repair may change. The top's clock nets above the
leaves have routing rules of their own, new clock cells are placed on free
sites beside their place, the trunk's row is kept free for the trunk, and the
port buffer channel is 100 um. The test control nets are repaired with their
case analysis lifted, and both levels carry spare cells. An SRAM read data net
of the top whose routed load is over 48 fF, three quarters of the pin's 64 fF,
gets a buffer at the pin, because the router's extraction reads such nets about
10% lighter than the sign-off's. The top keeps
release 1.0's outline, ports, pins and pin order, which its sign-off
configuration checks in a ``[frozen]`` table (Karlskrona-FEC specification,
section Release 1.2 rebuild).

The routed top ends with an ECO on the sign-off's extraction (Karlskrona-FEC
specification, section ECO of the routed top), which sizes the PHY receive
cells per pin, repairs setup and edges, adds repeaters across the partition
band and spare groups, and fills the gaps between the pin windows.

Release 1.2 is commit 5171384, whose flow files the later commits keep
(f06bb03 takes back an ECO change tried after it). ``make signoff`` at that
commit (runs/signoff_make_10.rst, run 2) gave SIGNOFF PASS for both levels and
for both levels' ``signoff run --release``, and the project's own checks passed
but for the clock report (flat clk_half skew 0.646 ns at the slow corner against
0.6 ns). The block is therefore not signed off. ``make handoff`` writes release
1.2's views. Release 1.0 is built from its own commit with ``git checkout 1abf934 &&
make fec_port-views fec_top-final`` (from a clean clone it took the partition to GDS in under 3 minutes and the top through detailed routing in 11 minutes before it was stopped).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - release 1.0
     - release 1.1
     - release 1.2
   * - sign-off verdict, partition and top
     - SIGNOFF PASS, SIGNOFF PASS
     - SIGNOFF PASS, SIGNOFF FAIL (electrical)
     - SIGNOFF PASS, SIGNOFF PASS
   * - worst setup of the top, slow corner
     - +0.055 ns
     - +0.081 ns
     - +0.179 ns
   * - worst hold of the top
     - +0.003 ns
     - +0.043 ns
     - +0.027 ns
   * - worst setup and hold of the partition
     - +0.491 and +0.124 ns
     - as release 1.0
     - +0.502 and +0.124 ns
   * - PHY receive hold, fast corner, func and shift
     - +0.003 and +0.117 ns
     - +0.043 and +0.160 ns
     - +0.139 and +0.256 ns
   * - partition pins over 0.6 ns, slow corner
     - 674 pins on 163 nets, worst 1.10 ns
     - as release 1.0
     - none
   * - top pins over 0.6 ns, slow corner
     - 9,204 pins on 2,756 nets, worst 2.13 ns
     - 600 pins on 243 nets, worst 1.73 ns
     - none
   * - partition outputs over 20 fF
     - 125 of 168
     - 98 of 168
     - none of 168 with more than 20 fF added
   * - partition inputs outside their budget (edge of 0.071 ns up to 1.1,
       driver and 20 fF in 1.2)
     - 251 of 256
     - 46 of 256
     - none outside the driver budget and 20 fF added
   * - flat clock skew, slow: clk_sym, clk_half, clk_qtr
     - 0.323, 0.473, 0.156 ns
     - 0.368, 0.471, 0.144 ns
     - 0.375, **0.646**, 0.078 ns
   * - flat clock skew, fast: clk_sym, clk_half, clk_qtr
     - 0.162, 0.263, 0.094 ns
     - 0.182, 0.267, 0.091 ns
     - 0.235, 0.407, 0.030 ns
   * - clk_half skew, slow, in a second run of the clock and routing stages
     - 0.651 ns, same steps (top_route_22.rst)
     -
     - 0.646 ns, the tree, routing and ECO byte for byte the same at 4
       threads (runs/signoff_make_10.rst)
   * - latest insertion, slow
     - 3.936 ns
     - 3.941 ns
     - **4.306 ns**
   * - clk_sym against clk_half and clk_qtr at crossings, slow
     - 0.285, 0.258 ns
     - 0.297, 0.268 ns
     - 0.236, 0.145 ns
   * - clock cells moved over one row by legalization
     -
     -
     - new delay cells of the routed balance: 2 up to 20.3 um, 7 up to 31.5 um
   * - port buffer channel density, ports 0 to 3
     - 0.695, 0.681, 0.683, 0.672
     - 0.713, 0.713, 0.717, 0.691
     - 0.707, 0.722, 0.759, 0.703
   * - partition utilization, die
     - 53.2%, 1.940 mm2
     - as release 1.0
     - 54.1%, 1.940 mm2
   * - spare cells, partition and top
     - none
     - none
     - 410 cells in 41 groups and 870 in 87
   * - static IR drop, partition and top (VDD)
     - 0.071%, 0.317%
     - 0.071%, 0.314%
     - 0.054%, 0.172%
   * - power, typical corner, workload, top with partitions
     - 176.2 mW
     - 176.5 mW
     - 176.1 mW, the spares' leakage included
   * - latency, partition and top
     - 626 clk_sym, 9.5 clk_half cycles
     - as release 1.0
     - 626 clk_sym, 9.5 clk_half cycles
   * - hand-off timing against sign-off
     - top fast hold -0.004 against +0.003 ns
     - equal at every level, mode and corner
     - equal within 1 ps at every level, mode and corner (runs/signoff_make_10.rst)

The frozen check of the top against release 1.0's routed boundary passed 4 of 4
items (ports, pins, pin order, outline). The top's clock and routing
stages were run a second time at 4 threads against 8 from the placed top of
runs/signoff_make_10.rst, run 2: the tree, global route, detailed route and
routed balance and the ECO came out byte for byte the same, so both runs read
the same skew. The probe shows that the thread count does not move this
router's result, not how far the skew depends on the route.

Open items
~~~~~~~~~~

Release 1.2 is not signed off. This stood in the sign-off's pending list with its
figures and cause (runs/signoff_make_10.rst) until the layout of the RTL after
release 1.2 passed the clock report:

- flat clk_half skew 0.646 ns at the slow corner, over the specification's
  0.6 ns and the release's 0.5 ns: the head registers of g_buffer[2] behind one
  clock gate come last, and the ECO could not make that branch's buffers
  stronger in its full rows without breaking the edge limit

Also open: the latest insertion of 4.306 ns, 0.370 ns later than release 1.0's
and so more than the release's 2% of the period worse; the partition's
utilization of 54.1% against 53%; and new delay cells of the routed balance
that legalization put up to 31.5 um from the sites chosen for them. The hand-off
views of the layout after the ECO time as its sign-off does, within 1 ps at
every level, mode and corner.


Release 1.1
-----------

Release 1.1 is superseded by release 1.2 and was never signed off. It was an
ECO on the routed top of release 1.0. It gave each partition data pin a buffer
of its own, raised the hold margin at the PHY receive inputs, repaired most of
the top's slow data nets under a 0.6 ns edge limit in its own constraints
(``constraints/fec_top_eco1.sdc``), and handed off views that time as the
sign-off does. The RTL, the partition, the
clock trees and every released cell's place were those of release 1.0. The
ECO's scripts, constraints and sign-off configuration were removed from the
flow after e6c9636, so release 1.1 is built only from its own commit
(Karlskrona-FEC specification, section Release 1.1 ECO).

Release 1.1 is commit e6c9636, whose ``make signoff`` ran from a clean checkout
(runs/signoff_make_6.rst, runs/eco1_top_2.rst). SIGNOFF PASS for ``fec_port``,
and its release bars passed. The ECO'd top, ``fec_top_eco1``, passed every
check but electrical, which failed on the 0.6 ns edge limit alone, so release
1.1 is **not signed off**; its release bars were not run, since they admit
nothing open. Release 1.0 (commit 1abf934) remained the last signed-off release.
The commits after e6c9636 add records, documents, the hand-off default for the
top and a picture rule, and move the ECO's two calls that place and route its
edits into a hook in ``tools/``. A rerun of the ECO up to its routed repair gave
the same figures to the last digit after the move; ``make signoff`` was not run
again after it.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.0
     - release 1.1
   * - top sign-off verdict
     - SIGNOFF PASS
     - SIGNOFF FAIL, electrical only
   * - PHY receive hold, fast corner, func and shift
     - +0.003 and +0.117 ns
     - +0.043 and +0.160 ns
   * - worst setup of the top, slow corner
     - +0.055 ns
     - +0.081 ns (flat +0.102 ns)
   * - worst hold of the top
     - +0.003 ns
     - +0.043 ns
   * - top nets over 0.6 ns, slow corner
     - 2,756 nets, 9,204 pins
     - 243 nets, 600 pins
   * - partition outputs over 20 fF
     - 125 of 168
     - 98 of 168
   * - partition inputs slower than 0.071 ns
     - 251 of 256
     - 46 of 256
   * - hand-off timing against sign-off
     - top fast hold -0.004 against +0.003 ns
     - equal at every level, mode and corner
   * - frozen check
     -
     - 2,632 cells added, 845 resized in place, none moved, 8,783 nets
       rerouted; ports, pins, outline, clock trees and logic unchanged

At e6c9636 ``make handoff`` wrote release 1.1's views, the top from the ECO's
results with the ECO's constraints. The views held the same 32 files as in
release 1.0. Their SPEF files were extracted in OpenROAD from the routed DEF,
and their SDC files resolved there, as the sign-off does both, which release
1.2 keeps. The stricter antenna deck was not run on release 1.1's GDS.

Open items of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - figure and cause
   * - edges over 0.6 ns
     - 600 pins on 243 nets at the slow corner, worst 1.73 ns, 67 pins at the
       typical corner and 18 at the fast one. Their drivers stand in full rows
       and crowded wires, where the ECO can neither grow them in place nor add
       a buffer without moving released cells. The next rebuild of the top
       should carry the limit from placement on.
   * - partition pin loads and edges
     - 98 outputs over 20 fF, up to 204 fF, where the wire from the pin to its
       buffer detours through the strip kept for wires above the partitions;
       46 inputs slower than 0.071 ns, among them the 12 reset pins under the
       buffer SRAMs, which keep their released drivers because only the full
       trunk row is within reach. Routing the pin nets first with a length
       bound, and room in the trunk row beside the reset pins, are the next
       steps.
   * - clk_half skew against the route of one gated tree
     - 0.471 ns (slow) against 0.6 ns. A rerun of release 1.0's clock steps
       routed one net of port buffer 2's write-data tree through a 1.6 kohm
       detour and read 0.651 ns (runs/top_route_22.rst). The top's clock nets
       have no non-default rule, and the routed balance had to move
       strengthened buffers back because the rows around the port buffers are
       full. The clocks were frozen in this ECO, so this is the first item of
       the next rebuild.
   * - clock skew moved by the ECO
     - the trees are unchanged, but 215 registers grew to sg13g2_sdfrbpq_2,
       whose clock pin loads the leaves more: clk_sym's skew is 0.368 ns at
       the slow corner against 0.323 ns at release 1.0, within the record's 2%.
   * - no spare cells
     - the layout has no spare cells, so no metal-only ECO is possible on it.

Release 1.2 takes up every item above in its rebuild.


Release 1.0
-----------

Release 1.0 hands Karlskrona-FEC to chip integration as one hard block,
``fec_top``, with the partition ``fec_port`` placed four times inside it.
Release 1.0 is commit 1abf934. ``make signoff`` ran from a clean checkout of it
(runs/signoff_make_5.rst): SIGNOFF PASS for ``fec_port`` and for ``fec_top``, in
the functional and scan shift modes at the slow and fast corners, and every one
of the project's own checks passing. In the same checkout ``signoff run
--release`` then gave SIGNOFF PASS at both levels. The views are those of that
run. The commits between 1abf934 and the release 1.1 work add records and
documents only.

Commit 1abf934 differs from 19b7036 in documents and records only. ``make
signoff`` at 19b7036 had passed first (runs/signoff_make_4.rst), and the run at
1abf934 gave the same figures to the last printed digit; the top's release run
at 19b7036 was cut off by a shutdown of the machine before its verdict.

Views
~~~~~

``make handoff`` writes the views into ``build/handoff`` from the routed
databases of both levels, with ``MANIFEST.txt`` naming each file's size,
SHA-256, the commit and the layout run that made it. Views are built, never
committed.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - view
     - files, for ``fec_top`` and for ``fec_port``
   * - GDS
     - ``LEVEL.gds``; the top's holds the partition's layout four times
   * - netlist
     - ``LEVEL.v`` without and ``LEVEL.physical.v`` with fill, tap and antenna
       cells
   * - parasitics
     - ``LEVEL.slow.spef``, ``LEVEL.typ.spef``, ``LEVEL.fast.spef``
   * - abstract and timing model
     - ``LEVEL.lef``, ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``,
       one corner a session
   * - constraints
     - ``LEVEL.MODE.CORNER.sdc`` for func and shift at each corner, with the
       clock-dependent budgets resolved to numbers

The stricter antenna deck for partition pins (``make antenna-strict``) found no
marker on the merged top GDS of that run, in 45 minutes on one core.

Figures
~~~~~~~

Sign-off figures are from runs/signoff_make_5.rst, flat figures from the
project's own checks in the same run.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - fec_port
     - fec_top
   * - sign-off verdict, make signoff and release bars
     - SIGNOFF PASS, SIGNOFF PASS
     - SIGNOFF PASS, SIGNOFF PASS
   * - setup slack, slow corner
     - +0.491 ns
     - +0.055 ns (flat +0.138 ns)
   * - hold slack, worst corner and mode
     - +0.124 ns
     - +0.003 ns (flat +0.059 ns)
   * - clock slew, typical corner
     - 62.8 ps
     - 70.5 ps
   * - static IR drop
     - 0.071% (2.0% allowed)
     - 0.317% (1.0% allowed)
   * - utilization, die
     - 53.2%, 1.940 mm2
     - 10.68 mm2
   * - power, typical corner, workload
     - 39.4 mW
     - 176.2 mW, partitions included
   * - clock skew, flat, slow and fast
     -
     - clk_sym 0.323 and 0.162 ns, clk_half 0.473 and 0.263 ns, clk_qtr 0.156
       and 0.094 ns
   * - clk_sym against divided clocks at crossings
     -
     - 0.285 ns slow, 0.139 ns fast
   * - host_clk pin latency
     -
     - 2.122 ns slow, 0.873 ns fast
   * - latency
     - 626 clk_sym cycles, every codeword
     - 9.5 clk_half cycles at most

Measured clock arrival per clock, phyN_tx_clk latency and the requirements on the
chip are in the Karlskrona-FEC integration notes, sections Measured clock
arrival, Data latency and Requirements on the chip.

Open items
~~~~~~~~~~

The sign-off pending list is empty: no sign-off item is open.

Weaknesses that chip integration should know, none of them a sign-off miss:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - figure and cause
   * - hold at the PHY receive inputs of partition 2, fast corner
     - +0.003 ns at sign-off from ``phy2_rx_symbol[2]``; the hand-off views
       timed alone read three such inputs 4, 3 and 1 ps short. The routed repair
       adds no delay there that would cost setup below its 0.7 ns margin. The
       views' gap to the sign-off comes from their own extraction, about 2%
       more capacitance than the sign-off's, and from the register that the
       resolved SDC counts the PHY budget from: with the sign-off's parasitics
       in their place every hand-off figure but this one equalled the
       sign-off's, and this one read -0.008 ns (runs/handoff_parasitics_trial.rst;
       Karlskrona-FEC integration notes, section Hand-off views).
   * - clk_half skew against the route of one gated tree
     - 0.473 ns (slow) in the released layout against 0.6 ns. A rerun of the
       same clock steps routed one net of port buffer 2's write-data tree
       through a 1.6 kohm detour and read 0.651 ns; the flow's extraction does
       not price that detour as the sign-off's does (runs/top_route_22.rst). A
       change to the top's layout must be put through the flat clock report
       again.

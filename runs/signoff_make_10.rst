make signoff with the strip under the partitions cleared
=========================================================

Four runs of ``make signoff`` in clean clones on 2026-12-22, each with ``LAYOUT_CORES`` at its
default of 8. The first was seeded with the synthesis and partition of a run of 719c66d that had
started from an empty build folder; each later one was seeded with the build folder of the run
before it (synthesis and the partition do not change between them), so that it redid the top from
the stage its commit changed. Every run redid the partition's sign-off. The commits between them change only the
top's placement hooks and ECO (specification, sections Floorplan and ECO of the routed top).

=========== ========= ===================================================================
run         commit    what it changes against the one before
=========== ========= ===================================================================
run 1       b5010f2   the top's logic lifted out of the lower partition band and the strip
                      under the partitions after global placement; layout stages restart on
                      the checksums of their hooks (07832a2)
run 2       5171384   the PHY receive nets dont_touch from the delay cell to the partition pin
                      (48c9ba4, 2228a24); the ECO's late-branch rule covers clk_half
run 3       2eb0d2b   the ECO keeps a stronger clock buffer in place and lets its row's cells
                      move aside (e06ea23, 2eb0d2b); stopped for run 4
run 4       cb813df   as run 3, and a buffer may grow leftwards past a blockage
=========== ========= ===================================================================

Run 2 is release 1.2 as it stands: commit f06bb03 takes back the changes of runs 3 and 4, and the
flow's files at f06bb03 are those of 5171384.

Cause, read before run 1
------------------------

The routed top of runs/signoff_make_9.rst had four partition outputs of u_port2 over the 20 fF load
budget because the four rows of the strip below their pins were full. Reading the placed top of an
empty-folder run of 719c66d in the router's shell showed why: after global placement 225 of the
top's cells stood over the lower half of the partition band and 487 in the strip, and legalization
put all of them into the windows under the PHY pins (887 cells in the strip after detailed
placement, of which 144 are PHY port buffers and their delay cells). Under u_port2 alone they were
22 registers (the configuration router's uplink registers ``u_config.u_router.up_data_q``, the
port's phase and reset registers, ``u_clock_reset.g_copy[2]``), a clock gate, their logic and 33
sg13g2_buf_8 and 22 sg13g2_buf_16 repair buffers on nets that run 1.6 mm to the north area.
Lifting every such cell above the band in a copy of that placed database and legalizing it left 208
cells in the strip, all of them port buffers, delay cells and spare cells, at a mean of 126 um from
the lift point (at most 224 um), with 1% more wire by the placer's measure.

Run 1, b5010f2
--------------

Run 1 first took the top to its routed stages with ``LAYOUT_CORES=4`` (``make fec_top-final``), then
``make signoff`` redid the top at 8 threads from its first stage, because the partition's views had
been written again. The placement and routed-repair figures in this paragraph are those of the
first pass; the ECO and sign-off figures are those of ``make signoff``. After global placement, 456 cells were lifted and the 96 PHY port buffers kept. The strip held 254
cells after detailed placement; under u_port2 only its 24 port buffers, 12 delay cells and three
spare groups. The setup repair after placement met every end (the run of 719c66d left three), and
the routed repair kept +0.097 ns of setup and +0.100 ns of hold with no pin at a limit (719c66d:
+0.037 ns, +0.028 ns, six pins). Detailed routing ended clean. The ECO buffered two partition
outputs (u_port0 phy_tx_frame and phy_tx_symbol[8], 19.9 and 19.7 fF added), put in no band
repeater, and made no late clock branch stronger.

The partition gave SIGNOFF PASS. The top failed on slack alone: setup -0.031 ns at the slow corner,
13 ends from PHY receive ports into u_port0's pins (phy0_rx_symbol[3] worst). With room in the
strip, the repair after the tree had put a pair of inverters (sg13g2_inv_2, sg13g2_inv_4) between
41 port buffers and their partition pins, 0.117 ns of delay, and the boundary check found the same
41 inputs driven by an inverter, not the budget's sg13g2_buf_4. The flat clock report read clk_sym
0.325 ns and clk_half 0.630 ns at the slow corner: the 64 latest clk_half registers were all head
registers of g_buffer[2] behind one clock gate, whose two sg13g2_buf_8 stages drive 1,085 and
909 um of wire.

Run 2, 5171384
--------------

The top redid its placement from global placement on. The ECO made 32 clock buffers of late
branches stronger and sent 24 of them back to their old cells, because legalization moved them 5 to
68 um in full rows; all ten of the latest clk_half branch went back. It buffered the same two
partition outputs, added 10 cells, resized 84 and moved 44, routed 215 nets again and closed the
route at the third call, and made 9 drivers of edges over the aim stronger on the routed wires.

============================ ======
part                         result
============================ ======
synthesis                    pass
fec_port-layout              pass
fec_top-layout               pass
power-sources                pass
signoff-fec_port             pass
signoff-fec_top              pass
scan-shift                   pass
x-check                      pass
flat-timing (4 runs)         pass
clock-report                 FAIL
crossing-report              pass
floorplan-measure            pass
latency-final                pass
boundary-check               pass
spare-check                  pass
density-measure              pass
release-fec_port             pass
release-fec_top              pass
============================ ======

::

    SIGNOFF PASS fec_port: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS fec_top: 30 passed; not applicable: lock, rebuilt, faults, record
    SIGNOFF PASS fec_port: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS fec_top: 31 passed; not applicable: lock, rebuilt, faults

The last two lines are the release runs (``signoff run --release``).

.. list-table:: fec_top at sign-off, slow and fast corners
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - run 2 (5171384)
     - runs/signoff_make_9.rst (c9c235c)
   * - setup, func slow
     - +0.179 ns
     - +0.042 ns
   * - hold, func fast and shift fast
     - +0.027 and +0.027 ns
     - +0.017 and +0.017 ns
   * - pins over 0.6 ns
     - none
     - none
   * - cell area, wire length
     - 945,335 um2, 4.84 m
     - 967,545 um2, 5.08 m
   * - static drop (VDD), power (typical)
     - 0.172%, 176.1 mW
     - 0.260%, 176.1 mW
   * - clock slew, typical corner
     - 96.4 ps
     - 70.4 ps
   * - DRC, LVS, frozen boundary
     - clean, matched, 4 of 4
     - clean, matched, 4 of 4

The partition's sign-off gave the same figures as in the earlier runs: setup +0.502 ns,
hold +0.124 ns, utilization 54.08%, static drop 0.054%, power 39.3 mW.

Own checks of run 2
~~~~~~~~~~~~~~~~~~~

The boundary check passed in both modes at both corners with no pin outside: 168 outputs and 256
inputs at the slow corner, and the 48 PHY receive pins at the fast corner with at least +0.139 ns of
hold in the functional mode. The spare check passed: 87 groups at the top (870 cells) within
143.7 um of every row point, 41 in the partition within 146.9 um. The fixed latency is 626 clk_sym
and 9.5 clk_half.

.. list-table:: Flat clock report, run 2
   :header-rows: 1
   :widths: 16 28 12 28 12

   * - clock
     - slow: earliest / mean / latest
     - skew
     - fast: earliest / mean / latest
     - skew
   * - clk_sym
     - 3.620 / 3.735 / 3.995 ns
     - 0.375 ns
     - 1.522 / 1.578 / 1.757 ns
     - 0.235 ns
   * - clk_half
     - 3.659 / 3.797 / 4.306 ns
     - **0.646 ns**
     - 1.549 / 1.624 / 1.956 ns
     - 0.407 ns
   * - clk_qtr
     - 3.724 / 3.772 / 3.803 ns
     - 0.078 ns
     - 1.559 / 1.578 / 1.589 ns
     - 0.030 ns

Crossings: clk_sym against clk_half 0.236 ns, against clk_qtr 0.145 ns at the slow corner, 0.153
and 0.096 ns at the fast one. host_clk pin latency 2.316 ns slow (stated 2.2) and 0.958 ns fast
(stated 0.95). The clock report fails on clk_half, over the specification's 0.6 ns, and the
latest insertion of 4.306 ns, though within 5.1 ns, is 0.370 ns later than release 1.0's 3.936 ns,
more than the 2% of the period that release 1.2 allows against 1.0. The latest clk_half registers
are again g_buffer[2]'s head registers behind one clock gate, whose stronger buffers the ECO had to
take back.

Port buffer channel density (``make density-measure``), ports 0 to 3: 0.707, 0.722, 0.759, 0.703.

Runs 3 and 4
------------

Run 3 was stopped after its ECO for run 4. In run 4 the ECO kept 30 of the 32 stronger clock
buffers in place, the upper stages of the latest clk_half branch among them, by letting 135 logic
cells of their rows move aside, up to 13.4 um. The partition passed again; the top's sign-off failed
electrical on the edge limit: 8 pins over 0.6 ns at the slow corner (worst load_slew40352/A
1.211 ns, load_slew29172/X 1.141 ns, rebuffer25205/A 1.100 ns) and 3 at the typical one, on nets
among g_buffer[2]'s registers that the ECO had routed again (335 nets, against 215 in run 2; its
step on the routed wires made 3 drivers stronger and did not reach these). Setup (+0.035 ns) and hold
(+0.026 ns) met. The own checks that ended before the record was written read the flat clock report
as this:

=========== ================== ==================
clock       skew, slow         skew, fast
=========== ================== ==================
clk_sym     0.433 ns           0.282 ns
clk_half    0.473 ns           0.299 ns
clk_qtr     0.078 ns           0.030 ns
=========== ================== ==================

with clk_half's latest register at 4.132 ns against 4.306 ns in run 2, and clk_sym's at 4.053 ns,
so the stronger branch closes clk_half against both the specification's 0.6 ns and the release's
0.5 ns. The edge misses on the nets that it routed again keep it out of the release: commit f06bb03
takes the change back, the release stands on run 2, and the clk_half skew stays open. The next
attempt would keep the buffers in place and repair the edges of the moved cells' nets on the routed
wires before the sign-off.

Hand-off
--------

``make handoff`` and ``make handoff-timing`` ran in run 2's clone after its sign-off: 32 views,
each level, mode and corner timed from the hand-off files alone. Every figure equals the sign-off's
within 1 ps and with the same sign:

========= ===== ======= ================ ================
level     mode  corner  setup (sign-off)  hold (sign-off)
========= ===== ======= ================ ================
fec_port  func  slow    0.502 (0.502)    0.354 (0.354)
fec_port  func  typ     1.443 (1.443)    0.213 (0.213)
fec_port  func  fast    1.784 (1.784)    0.124 (0.124)
fec_port  shift slow    16.842 (16.842)  0.354 (0.354)
fec_port  shift typ     17.570 (17.570)  0.213 (0.213)
fec_port  shift fast    17.973 (17.973)  0.129 (0.129)
fec_top   func  slow    0.179 (0.179)    0.197 (0.197)
fec_top   func  typ     1.208 (1.208)    0.088 (0.088)
fec_top   func  fast    1.818 (1.818)    0.027 (0.027)
fec_top   shift slow    12.908 (12.908)  0.197 (0.197)
fec_top   shift typ     15.693 (15.693)  0.087 (0.087)
fec_top   shift fast    17.260 (17.260)  0.027 (0.027)
========= ===== ======= ================ ================

Probe at another thread count
-----------------------------

In another clone of 5171384, seeded with run 2's build folder, the top's results from the tree on
were deleted and ``make fec_top-final fec_top-eco`` ran with ``LAYOUT_CORES=4``. The tree
(``base/4_cts.odb``, md5 279a60f39c1904e250b489a33011dd54), the global route (``base/5_1_grt.odb``,
md5 708c970b9aa982160a048e589c96ecdf) and the detailed route (``base/5_2_route.odb``, md5
f90c9d79232d2ec1135505988bd56b66) came out byte for byte those of the 8-thread run, and so did the
routed balance and repair (``base/5_route.odb``, md5 872a27bcf0fb4ddc800332f74920c291, and
``base/6_final.def``, md5 4934fd7eaf5cd29ef26adcf906b13426), so both runs have the same trees on
the same routed wires up to the ECO, and the ECO's ``eco/6_final.def`` (md5
d34ca23da931abe59a8708fa4f3989ae) came out byte for byte as well, so both runs read the same skew
(clk_sym 0.375, clk_half 0.646, clk_qtr 0.078 ns at the slow corner). As in
runs/signoff_make_9.rst, the probe shows that the thread count does not move this router's result,
not how far the skew depends on one route. The clk_half miss is listed, not hidden.

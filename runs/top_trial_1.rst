fec_top, first placements with four placed partitions
======================================================

The first complete top netlist (31,518 cells with eight RM_IHPSG13_1P_256x64_c2_bm_bist and four
fec_port instances, 8,021 registers) was placed with ``make fec_top-timing`` against the abstract of
the placed partition from ``port_trial_1``: its LEF and one Liberty view for each corner, each
written in a session of its own. Timing is at the slow corner with ideal clocks and placement
parasitics, so paths into a partition end at the view's setup arc.

Floorplan
---------

The partition abstract is 1,230.24 x 1,496.88 um. Four of them with 30 um channels and the core
margins give a die of 5,031.36 um, and at 2.5:1 a height of 2,010.96 um. The partitions stand on
the south edge at y = 30.24 um, with their PHY pins straight below the partitions' own. Above each
partition its two buffer SRAMs face each other across a 60 um channel, and 153 um remain along the
north edge for the arbiter, the output registers and the configuration engine. The centres of the
named registers are where the plan puts them: ``u_arbiter`` at 2,557, 1,958 and the clock unit at
2,538, 1,728, both under the clock pins at the centre of the north edge, and each
``g_buffer[N]`` above its own partition.

Run 1: scan and host pins
-------------------------

The first floorplan spread the north pins over the whole edge in port order. Two paths missed::

  scan_out[14] (output)                   3.83    3.94   -0.12 (VIOLATED)
  u_port2/rst_half_n (fec_port)           8.07    8.32   -0.25 (VIOLATED)

``scan_out[14]`` leaves ``u_port3`` at the east end and ran 3.5 mm west to its pin, and the
128-bit output stream was spread over 2.4 mm west of the arbiter. The top's scan pins now sit straight
above the partition pins that they join (bits 4p to 4p + 3 over partition p), the host streams are
packed on both sides of the clock pins over the arbiter, and the top's own chains 16 to 19 and the
test controls follow the input stream.

Run 2: the divider phase fan-out
--------------------------------

With the pins moved, scan_out met, and the worst clk_sym path became the divider phase, which one
register at the clock unit sends to all four port buffers::

  Startpoint: u_clock_reset.phase[0]$_DFF_P_
     3    0.131    0.825    0.915    3.367 ^ rebuffer17530/Y (sg13g2_inv_1)
     1    0.125    0.769    1.083    4.450 v rebuffer18424/Y (sg13g2_inv_1)
  Endpoint: g_buffer[3].u_buffer.held_slot[11]$_DFFE_PP0P_
                                    -0.330   slack (VIOLATED)

Two inv_1 drive 131 fF and 125 fF of wire each. The flow's placement steps repair only slew,
capacitance and fanout, and these inverters were left from the timing-driven pass of global
placement. A setup repair on placement parasitics was added at the end of detailed placement
(``flow/place_repair.tcl``). The flow's own post-placement repair step was tried first and dropped,
because it also repairs hold on ideal clocks and put in 731 hold buffers that the clock tree would
make wrong.

Run 3: results
--------------

========== ========= ========= ========= ========= ============
clock      run 1     run 2     run 3     TNS run 3 limit (5%)
========== ========= ========= ========= ========= ============
clk_sym    -0.120    -0.330    +0.930    0.000     -0.286
clk_half   -0.250    -0.390    +0.480    0.000     -0.571
clk_qtr    +0.760    +0.290    +1.080    0.000     -1.143
========== ========= ========= ========= ========= ============

The worst path at the top is now the clk_half reset into the partitions, from
``u_clock_reset.half_reset_n`` through about ten buffers to ``u_port2/rst_half_n`` (+0.48 ns).
One register drives the resets of four partitions 5 mm apart and the top's own logic.

Placement
---------

The top's standard cells take 836,731 um2 of 1,563,408 um2 free after global placement (overflow
0.099), so the placer packs them at 0.54 everywhere. Its routing estimate reaches 1.05 of the track
capacity horizontally and 1.15 vertically in the worst 5% of the area. The top logic is more than
twice the plan's 14,000 cells, and the north band and the channels between the buffer SRAMs are
full in the layout picture. A trial global route of this placement overflowed, which
``top_trial_4.rst`` follows up.

Not checked
-----------

Clock tree, routing, hold with real clocks, the fast corner and flat timing through the partitions
were not run. Partition paths are seen only through the abstract, so every figure across the
boundary is an estimate.

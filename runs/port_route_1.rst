fec_port, first routed run
==========================

The netlist of 23,400 cells was taken from the floorplan to GDS with the new clock tree stage
(``runs/port_clock_tree.rst``), routing, antenna repair, fill cells and the final stage, and then
through the full sign-off. The tracks now follow the cells' grid (0.48 um columns on Metal2 and
Metal4, 0.42 um rows on Metal1, Metal3 and Metal5), and the partition's north pins moved onto
Metal4 tracks with them.

Clock tree and repair
---------------------

After the tree the constraints are read again with the tree marked as built, so the port budgets
count from the mean register arrival, and setup and hold are repaired. With estimated wires the
partition met setup by 0.040 ns at the slow corner and hold by 0.221 ns (slow) and 0.102 ns (fast).
The clock report of ``scripts/clock_report.tcl`` passed at both corners:

=========== ======================= ========== =====================
clock       insertion, slow (ns)    skew (ns)  skew, fast (ns)
=========== ======================= ========== =====================
clk_sym     1.388 to 1.514          0.125      0.098
clk_half    1.340 to 1.537          0.197      0.103
clk_qtr     1.327 to 1.365          0.038      0.024
=========== ======================= ========== =====================

Global route
------------

With a layer adjustment of 0.3 the global route ended 6 tracks over capacity on 5 gcell edges, all
at the north-east corner of SRAM B (705 to 750 um, 530 to 560 um). The west column is closed by SRAM A,
the deinterleaver channel and SRAM B up to 562 um, so every wire between the channel and the logic
above SRAM B turns round that corner, where a TopMetal1 strap and its via stacks also take vertical
tracks. Cell density there is 0.57, as elsewhere. At 0.25 the route has 2 tracks over the adjusted
capacity on Metal4 at the same corner, with free tracks on both edges, and usage is 17% overall.
The router rated the corner (705.6, 532.8) to (734.4, 561.6) um at 109% of what detailed routing can
fill, and no other part of the die above 100%.

The detailed route then ended with no violations, and 45 antenna violations were repaired with
diodes. The corner is left as it is, because the detailed router fills it.

Routed timing and the repair on the routed database
---------------------------------------------------

The first reports of the routed database showed hold misses of 0.40 ns at the SRAM inputs, but they
were timed without wires: the router's extraction reaches the timer only through a SPEF file that
is written and read again. Timed with wires, one mode and corner a session, hold at the SRAM inputs
was still short, so the routed database now gets a last repair before the fill cells go in
(``tools/layout_eco.tcl``). After it:

===== ====== ============= ============= ============= =============
mode  corner setup WNS     setup TNS     hold WNS      hold TNS
===== ====== ============= ============= ============= =============
func  slow   -0.026        -0.048        +0.335        0.000
func  fast   +0.985        0.000         +0.115        0.000
shift slow   +17.629       0.000         +0.335        0.000
shift fast   +18.309       0.000         +0.090        0.000
===== ====== ============= ============= ============= =============

The setup miss was on ``div_phase[0]`` to ``phase_q[0]``, which carried five delay cells (1.57 ns)
from the shift mode's hold repair. That repair was wrong: the shift constraints were read before the
shift mode had scenes, so their port budgets found no register arrivals and counted from an ideal
clock. ``port_route_3`` reads them after the scenes are defined.

Sign-off
--------

The design area was 997,593 um2 at 56% utilization. Sign-off passed slack in every mode and corner
(39 of 39), routing, antennas, the grid, placement and LVS. It failed on these lines::

   FAIL  clocks       slew/func/typ_1p20V_25C: 150.12 ps (at most 150), u_deinterleaver.odd_write_new_q[7]$_DFF_PN0_/CLK; 5 of 4525 pins over
   FAIL  parasitics   52 of 29102 loaded nets have no or partial parasitics (unrouted or open?): div_phase[0], div_phase[1], ...
   FAIL  electrical   port_buffers: 3 ports meet logic with no buffer or pad between: scan_out[0], scan_out[2], scan_out[3]
   ERROR power        the parasitics do not fit the layout (instance input_diode_div_phase\[0\]:A not found)
   FAIL  structure    latch: 2 latches not listed under [[allow]] what = "latch": scan_lockup_0_0, scan_lockup_1_1

* The slow clock pins sit on the leaf that also clocks SRAM B. Its ``sg13g2_buf_2`` drives the wire
  to the SRAM's clock pins as well and reached 205 ps at the SRAM and 153 ps at the registers.
* The antenna diodes at the inputs were named after their ports, brackets included, which the
  extracted parasitics cannot name back. Power and drop could not run for the same reason.
* Each scan chain ends on a register whose output also feeds its own logic, so the port had no cell
  of its own.
* The lockup latches of the scan chains need an entry under ``[[allow]]``.

All four layout faults are mended in ``port_route_3``.

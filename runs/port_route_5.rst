fec_port, routed partition for hand-off
=======================================

This run is the partition that the top builds on. It starts from the netlist of 23,400 cells that
synthesis wrote against the current constraints, in which the phase and reset inputs keep 20% of
the clk_sym period at the top. ``port_route_4`` ran the whole flow on it, and ``port_route_5``
repeated it from the global route with a buffer at every port that meets logic, so that scan inputs
are covered as well as scan outputs (``runs/port_route_3.rst``). The database, its views and the
hand-off files are in ``build/flow/fec_port``, written by ``make fec_port-views``.

Clock tree
----------

The tree builder made 773 buffers on clk_sym (9 levels), 239 on clk_half and 61 on clk_qtr. The
SRAMs went onto leaves that clock 4 or 5 of their input registers each. Root buffers brought the
three trees to one latency: two on clk_half and five on clk_qtr. On the routed database, with the
flow's extraction, ``scripts/clock_report.tcl`` gave:

=============== ============== ============= ============== =============
clock           slow (ns)      skew, slow    fast (ns)      skew, fast
=============== ============== ============= ============== =============
clk_sym         1.346 to 1.469 0.123         0.574 to 0.662 0.087
clk_half        1.383 to 1.510 0.127         0.606 to 0.665 0.059
clk_qtr         1.376 to 1.404 0.028         0.598 to 0.613 0.014
=============== ============== ============= ============== =============

At the crossing registers clk_sym and clk_half arrive within 0.108 ns of each other at the slow
corner and 0.042 ns at the fast one. No crossing register pair joins clk_sym and clk_qtr directly.
The insertion from the partition's pins is at most 1.51 ns, within the 2.7 ns of the partition's
share.

Route
-----

The global route ended 2 tracks over the adjusted capacity on two gcell edges at the north-east
corner of SRAM B, with free tracks on both, as in ``port_route_1``. The detailed route ended with no
violations and the antenna check found none. The design area is 995,755 um2 at 56% utilization,
with 29,023 cells besides fill, 1,081 of them clock buffers and 4,328 repair buffers and inverters.

Timing
------

=========================== =============== =============== ===============
mode, corner                flow, setup     sign-off, setup sign-off, hold
=========================== =============== =============== ===============
func, slow_1p08V_125C       +0.543          +0.371          +0.340
func, fast_1p32V_m40C       +1.642          +1.680          +0.113
shift, slow_1p08V_125C      +16.593         +16.490         +0.340
shift, fast_1p32V_m40C      +18.289         +18.325         +0.113
=========================== =============== =============== ===============

Total negative slack is zero everywhere. The worst setup path at the slow corner ends at a clock gate
enable (``clockgate$_409/GATE``), and the worst hold at the slow corner is SRAM A's data input
``A_DIN[24]``, where the SRAM asks for 1.0 ns of hold. The flow's hold figures were +0.331 (slow) and
+0.139 (fast).

Sign-off
--------

Static drop is 0.05% on VDD, against 2.0%, at the 240 declared feed points of each rail.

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

The full sign-off passed 27 checks, DRC with the extra rules and LVS among them, and failed two::

   FAIL  structure    4 of 6 items passed, 42 s
           fail latch: 2 latches not listed under [[allow]] what = "latch": scan_lockup_0_0, scan_lockup_1_1
           fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": scan_mode
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for fec_port: run once with --record, and commit it
   figures: synth_cells=23397 die_area_um2=1.8347e+06 ... power_mw=39.087 period_ns=5.714 setup_slack_ns=0.37124 hold_slack_ns=0.11323

The lockup latches come from the scan stitching, and scan_mode is read by nothing inside the
partition. The run was repeated with ``--record``, which wrote ``runs/signoff.csv`` and failed on
structure alone. The sign-off configuration then listed the two latches and the unread input under
``[[allow]]``, and the structure check run alone passed 7 of 7. Power at the typical corner over the
bench's workload is 39.1 mW, and the static drop is 0.05% on VDD against the partition's 2.0%, at the
240 declared feed points of each rail. Density rules were not checked. A later run of every check
but DRC with the new configuration passed structure, slack, electrical, parasitics and the layout checks up
to gate simulation, and then stopped without a verdict, so no single run has passed every check yet.

Not done
--------

The global route still ends 2 tracks over the adjusted capacity at the corner of SRAM B. The SPEF
files of the hand-off come from the flow's rules, which have one model, so the slow, typical and
fast files are the same. Sign-off extracts its own, with the capacitance scaled by 1.12 and 0.88.

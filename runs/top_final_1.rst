fec_top, routed with four routed partitions
===========================================

The top netlist of 31,505 cells was taken from the floorplan to GDS against the partition's
routed run r5 (its LEF, a Liberty view per corner written one corner a session with the tree
built, and its GDS), with the clock tree of ``runs/top_clock_tree.rst`` and the floorplan of
``runs/top_global_route.rst``. The flow on 4 cores takes 12 minutes from the floorplan to the
merged GDS. Figures are from the flow's own extraction unless the sign-off report is named.

Runs
----

========= ================================================= ========= ========= ========== ===========
run       change                                            setup     hold      clk_half   clk_sym to
                                                            slow (ns) fast (ns) skew (ns)  clk_half (ns)
========= ================================================= ========= ========= ========== ===========
final_1   first routed run                                  +0.790    +0.052    0.716      0.620
final_2   two root buffers at the pin, trees balanced       +0.719    +0.050    0.439      0.531
          again on the global route
final_3   trees balanced once more on extracted wires       +0.062    +0.050    0.653      0.693
          after detailed routing
final_4   as final_2                                        +0.719    +0.050    0.439      0.531
========= ================================================= ========= ========= ========== ===========

Skews and the crossing figure are from ``scripts/clock_report.tcl`` on the flat netlist of both
levels with extracted parasitics at the slow corner. In ``final_1`` the trunk came out 0.4 to
0.5 ns faster on extracted wires than on the placement wires that balanced it, and the partitions'
clk_half registers arrived 0.5 ns ahead of the top's own. The port buffer that the routing step
puts on every input that meets logic also drove the twelve root sinks of clk_sym, over the fanout
limit of 8::

   port_buffer_clk_sym/X                     8     12     -4 (VIOLATED)

The pin now drives two equal buffers, the divider sharing the first with the matched delay, and
the trees are balanced a second time on the wires of the global route. ``final_3`` tried a third
balance after detailed routing, with its aims taken from an extraction and its steps measured on
placement wires; the router joined the new cells cleanly, but the flat report moved the wrong way,
and the step was taken out again. ``final_4`` reproduced ``final_2`` exactly.

Results of final_4
------------------

================================ ============================================
item                             result
================================ ============================================
global route                     no gcell edge over its free tracks; 11,152 tracks over the 0.3-adjusted capacity
detailed route                   0 violations; 166 antenna violations mended by diodes
antenna diodes before routing    432 at the partition pins, 117 at the top's inputs
routed repair, func slow         setup +0.719, hold +0.070
routed repair, func fast         setup +2.461, hold +0.050
routed repair, shift slow, fast  hold +0.166, +0.050
design area                      8,949,368 um2, 90% of the core with the partitions and SRAMs
================================ ============================================

======== ============================== ================== ================= ===============
clock    insertion, slow (ns)           skew, slow (ns)    skew, fast (ns)   limit (ns)
======== ============================== ================== ================= ===============
clk_sym  3.240 to 3.611                 0.371              0.132             5.1, 0.6
clk_half 3.366 to 3.805                 0.439              0.230             5.1, 0.6
clk_qtr  3.575 to 3.603                 0.028              0.014             5.1, 0.6
======== ============================== ================== ================= ===============

At the crossing registers clk_sym and clk_half differ by 0.531 ns at the slow corner, 31 ps over
the 0.5 ns target, and by 0.130 ns at the fast one; clk_sym against clk_qtr is 0.154 and 0.053 ns.
The worst pair is a copy of the reset state on a gated clk_sym branch of the top and a clk_half
register beside port 0's SRAMs::

   clk_sym -> clk_half  3239  0.531  0.50  FAIL  u_clock_reset.half_reset[4]$_DFFE_PP_/CLK ->
                                                 g_buffer[0].u_buffer.memory_address[3]$_DFF_PP0_/CLK

The top's own clk_sym registers average 3.32 ns against 3.57 ns for the partitions' and 3.53 ns
for the top's clk_half registers, so the global route still priced the top's clk_sym tree about
0.25 ns later than extraction finds it.

host_clk leaves its driver at 2.253 ns at the slow corner and 0.951 ns at the fast one. With the
bridge's assumed tree of 1.5 and 0.7 ns that is 0.27 and 0.09 ns from the mean clk_half arrival at
the 192 host-stream registers (3.483 and 1.559 ns), inside the 0.3 ns allowed.

Not checked
-----------

The stricter antenna deck for partition pins was not run on the merged GDS. The partition
registers' arrivals come from its routed netlist and SPEF read flat in the clock report, but the
top's timing in the flow uses the partition's Liberty views.

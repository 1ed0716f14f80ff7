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
final_5   nets named apart from their buffers, slew and      +0.530    +0.110    0.821      0.520
          capacitance margins of 20%, routed hold margin 0.1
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

Sign-off of final_5
-------------------

``final_5`` was handed to the full sign-off (``build/signoff-top``). Its routed repair met setup
by +0.530 ns and hold by +0.174 ns at the slow corner and +0.110 ns at the fast one, and the shift
mode by +0.342 and +0.110 ns; the sign-off's own timing passed all 45 items in both modes at three
corners. The flat clock report moved the other way from ``final_4`` at the slow corner (clk_sym
3.506 to 4.121 ns, clk_half 3.380 to 4.201 ns, crossing 0.520 ns), while the fast corner passes
(skews 0.200 and 0.350 ns, crossing 0.264 ns), so the balance on global-route wires is not yet a
reliable stand-in for extraction.

================ ======= ==========================================================================
check            result  figure
================ ======= ==========================================================================
slack            PASS    45 of 45
lvs              PASS    11 of 11
drc              PASS    main rules; the partitions and SRAMs as black boxes, the kit's extra rules left out
routing          PASS    no marker, no open or short
antenna          PASS
equiv, rtl       PASS
crossings        PASS
power            PASS
electrical       FAIL    max_cap21773/X 313.1 fF (300); scan_out[2] and scan_out[6] without a buffer
clocks           FAIL    slew 255 ps at the typical corner on 7 SRAM leaf pins (150)
ir               FAIL    VDD 2.55%, VSS 1.24% (1%)
structure        FAIL    scan_lockup_0_1 not yet allowed
gatesim          FAIL    the deinterleaver SRAM assertion, on the synthesized netlist as well
levels           FAIL    the partition's last sign-off failed, and its RTL changed since
================ ======= ==========================================================================

The verdict was SIGNOFF FAIL with 24 checks passed. Sign-off's own figures: setup slack +0.099 ns,
hold slack +0.031 ns, power 175.5 mW with each partition at 39.1 mW, die 10.1 mm2.

The drop is worst in the rows under and between the partitions, which reach the TopMetal2 straps
only through long Metal1 rails because the top's TopMetal1 straps stop at the partitions. Straps
over those rows are the next change of the grid.

Not checked
-----------

The stricter antenna deck for partition pins was not run on the merged GDS. The partition
registers' arrivals come from its routed netlist and SPEF read flat in the clock report, but the
top's timing in the flow uses the partition's Liberty views.

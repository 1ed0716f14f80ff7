make signoff from an empty build folder, hand-off and thread-count probe at c9c235c
===================================================================================

``make signoff`` ran in a clean clone of commit c9c235c with an empty build folder (no seeding),
``LAYOUT_CORES`` at its default of 8, from 11:26 to 14:01 UTC. Synthesis passed at 11:41, the
partition's layout and views at 11:45, the top's layout with its ECO at 12:41, the partition's
sign-off at 13:03, the top's at 13:33, and the checks and release runs by 14:01. Commit c9c235c
differs from 5699916 (runs/signoff_make_8.rst) in records only.

Every figure came out as in runs/signoff_make_8.rst: the run rewrote ``runs/signoff.csv`` with the
same 30 values, so the committed file did not change.

=================== ========================================================================
part                result
=================== ========================================================================
signoff-fec_port    SIGNOFF PASS, 28 passed; setup +0.502 ns slow, hold +0.124 ns fast
release-fec_port    SIGNOFF PASS
signoff-fec_top     SIGNOFF PASS, 30 passed; setup +0.042 ns slow, hold +0.017 ns fast,
                    176.14 mW
release-fec_top     SIGNOFF PASS
scan-shift, x-check pass
flat-timing (4)     pass
crossing-report     pass
floorplan-measure   pass
latency-final       pass (626 clk_sym, 9.5 clk_half)
spare-check         pass
density-measure     pass
clock-report        FAIL: clk_half 11,392 sinks, earliest 3.369, latest 3.970 ns, skew 0.600 ns
                    at the slow corner (limit 0.60)
boundary-check      FAIL: func slow, 168 outputs and 256 inputs, 4 outside
                    (u_port2 phy_tx_frame 22.2 fF, phy_tx_symbol[7] 46.2, [8] 40.2, [9] 47.7 fF
                    added, budget 20 fF); PHY receive hold passes in both modes at the fast corner
=================== ========================================================================

Cause of the boundary miss
--------------------------

The routed top (``eco/6_final.odb`` of this run) was read in the router's shell. u_port2's PHY
transmit pins lie on the partition's south edge at y 30.24 um, x 3716 to 3831 um. Below them the
south strip has four rows (y 11.34 to 22.68 um), and from x 3580 um to the hard blockage that
starts at 3851.36 um these rows hold no free site wider than 1.44 um but one of 5.76 um at
(3760.80, 15.12). They are filled by the routed repair's buffers of the nets that cross the band
(sg13g2_buf_8, buf_16 and inv_16 among them), clock buffers of clk_sym, the port buffers of
u_port2's transmit outputs and spare group 7. The ECO's buffer for each of the four nets was asked
for at the pin and found no free site within its 60 um search, so legalization put it at x 3556 to
3572 um, 190 to 250 um west of the pin: the pin's net then runs 208 to 264 um (phy_tx_symbol[7:9])
where it ran to the port buffer before the ECO (23.4 to 35.2 fF added then). phy_tx_frame is driven
by the routed repair's buffer at x 3763.68 um, 68 um from its pin (84 um of wire).

The remedy lies in the floorplan, not in the ECO: room kept free in the strip below each partition
output pin through placement and repair (or the band-crossing buffers held out of the gap west of
the blockage). It was not tried; the row stays in signoff/pending.

Hand-off
--------

``make handoff`` and ``make handoff-timing`` ran in the same clone from 14:21 to 14:38: 32 views at
commit c9c235c, each level, mode and corner timed from the hand-off files alone. Every figure
equals the sign-off's within 1 ps and with the same sign:

========= ===== ======= ================ ================
level     mode  corner  setup (sign-off)  hold (sign-off)
========= ===== ======= ================ ================
fec_port  func  slow    0.502 (0.502)    0.354 (0.354)
fec_port  func  typ     1.443 (1.443)    0.213 (0.213)
fec_port  func  fast    1.784 (1.784)    0.124 (0.124)
fec_port  shift slow    16.842 (16.842)  0.354 (0.354)
fec_port  shift typ     17.570 (17.570)  0.213 (0.213)
fec_port  shift fast    17.973 (17.973)  0.129 (0.129)
fec_top   func  slow    0.042 (0.042)    0.119 (0.119)
fec_top   func  typ     1.129 (1.129)    0.084 (0.084)
fec_top   func  fast    1.770 (1.770)    0.017 (0.017)
fec_top   shift slow    11.429 (11.429)  0.119 (0.119)
fec_top   shift typ     14.741 (14.741)  0.084 (0.084)
fec_top   shift fast    16.588 (16.588)  0.017 (0.017)
========= ===== ======= ================ ================

The partition's timing views are written one corner a session (flow/write_abstract.tcl), so the
fast view carries the fast clock-to-output.

Probe at another thread count
-----------------------------

In a second clone of c9c235c, seeded with this run's build folder, the top's results from the tree
on were deleted and ``make fec_top-final`` and ``make fec_top-eco`` ran with ``LAYOUT_CORES=4``
(tree and routing 14:23 to 15:13; the ECO step, restarted once after a seeding mistake, to 15:52). The routed top
(``base/5_route.odb``, md5 2e574725172b1044d37515ffcf0c76fb, and ``base/6_final.def``, md5
241001e4cc408452df30ba1aded5018c) and the ECO's ``eco/6_final.def`` (md5
808eae009ad95bc4fa46288624c51350) came out byte for byte those of the 8-thread run, so both runs
read the same skew (clk_sym 0.558, clk_half 0.600, clk_qtr 0.074 ns at the slow corner). As in
runs/rebuild12_trials.rst, the probe shows that the thread count does not move this router's result,
not how far the skew depends on one route. The clk_half miss is listed, not hidden.

fec_top, power grid over every row and the grown outline
========================================================

The partition's outline was grown to the locked die area (1,262.40 x 1,534.68 um, from the routed
area at 53%), which took the top to 5,160.00 x 2,063.88 um. The same run, ``top_route_6``, was the
first with the top grid that reaches the rows under the partitions. Figures are from ``signoff run
signoff/fec_top.toml --only ir,slack,clocks,electrical`` on the routed top, at commit 0775539's
grid with the earlier RTL of the partition.

Cause
-----

In the whole sign-off of ``top_final_5`` every cell over 1% of drop lay in the strip of rows below
the partitions, where the PHY port buffers and a few clock buffers sit::

    FILLER_2_10389  Metal1  4997.04  22.68  1.169434
    clkbuf_4_1_0_net9634  Metal1  5000.13  22.51  1.169434
    1258 of 104254 pins below 1.188 V, all at y < 100 um

The partitions cut the top's TopMetal1 straps to stubs in that strip, and no VDD TopMetal2 strap
crossed it, so the strip's rails reached the grid only in the 30 um channels, where a TopMetal1
strap stood in some channels and not in others.

Fix
---

A TopMetal2 pair of 4 um straps now runs inside the strip, the main TopMetal2 straps start above
it, and the TopMetal1 pitch is the partitions' pitch over 21 (61.55 um), placed so that one pair
stands in the middle of every channel (``flow/pdn.tcl``). The feed points are written by
``scripts/power_sources.py`` from the routed top.

======================== ============ ============
figure                   top_final_5  top_route_6
======================== ============ ============
drop on VDD, worst       2.55%        0.12%
drop on VSS, worst       1.24%        under 0.12%
clock slew, worst (typ)  255 ps       104 ps
pins over 300 fF (slow)  1            3
hold, worst (fast)       +0.031 ns    -0.082 ns
======================== ============ ============

The three pins over 300 fF (worst 306.4 fF) and the hold misses were mended in the next runs: the
routed repair now keeps the flow's slew and capacitance margins, and the cuts are priced at the
kit's resistance (``top_route_7.rst``). DRC, LVS and the rest of the sign-off were not run on this
layout.

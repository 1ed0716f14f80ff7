Top layout with two read places and thinner SRAM supply pairs
===============================================================

Every top layout of the packed beats had stopped in global routing (layout_packed_beats.rst), and
the probe of top_sram_access_probe.rst showed that the congestion is one of area. The runs below took
that area out while keeping every SRAM input on a register beside the SRAM, and took the top to
sign-off. All ran on 2026-12-23 on one machine, the partition laid out first at 8 threads (its
netlist is that of every commit since 33992fb).

Read places (be5a67e)
---------------------

The port buffer's read queue holds two beats read from the SRAMs instead of three, with one-bit
pointers (specification, section Port buffers). A scratch run of the same change with the old
two-bit pointers read the top's synthesis at 32,491 cells and passed global routing with 18,218
tracks of congestion left, tightest 140%; it was not taken further.

================================ =============== =============== ===============
figure                           top_p2          top_p6          top_p7
                                 (ce409c8)       (be5a67e)       (6a4d9a7)
================================ =============== =============== ===============
threads                          8               8               4
SRAM supply pairs, Metal5 pitch  16 um           16 um           32 um
top cells, synthesis             34,900          32,660          32,660
free core at global placement    54.5%           50.8%           50.8%
wire after global placement      4.96 m          3.79 m          3.79 m
global route                     stopped,        13,968 over,    13,298 over,
                                 59,115 over     tightest 135%   tightest 137%
detailed route                   \-              clean           clean
routed balance                   \-              stopped         passed
ECO                              \-              \-              passed, clean
================================ =============== =============== ===============

The synthesis figures are those of the synthesis script with the partition's timing view.

Routed balance of top_p6
------------------------

The routed balance makes the drivers of slow test control edges stronger where they stand and routes
their nets again incrementally. In top_p6 that step (18 drivers) left the route with faults that
stopped the extraction: 920 violations after the first detailed routing call, 488 after the second
and 90 after the third, all Metal2 to Metal5 shorts and spacing faults within 60 um of the west end
of port 1's SRAM pin edges (x 1536 to 1620 um, y 1716 to 1826 um), where global routing had left
its tightest area. The router's own diagnosis named too many wires over the SRAM and, among the
cures, thinner supply straps across it (its message is quoted in tools/README.rst, section Layout).

Commit 2babe8a allowed six calls: the faults fell to 28, 20 and 17, each call longer than the one
before (the sixth took 5.6 minutes), and the run was stopped. Commit bb4f01a routed the whole layout
again from new guides after two calls: the counts went from 142,666 down to 28 and back to 114 over
its rounds, and that run was stopped too. The ECO got the same fallback in 47dc091.

Supply pairs over the buffer SRAMs (6a4d9a7)
--------------------------------------------

The SRAM's abstract blocks Metal1 to Metal3 over the whole macro and about half of Metal4, so Metal5
is the only horizontal routing layer that crosses it, and the macro grid's pairs (2 um straps, 2 um
apart, 16 um pitch) took 37% of its tracks there. At a
32 um pitch the same netlist (top_p7, at 4 threads) routed clean, and every incremental step after
it extracted without a fault: the routed balance made 3 clk_half buffers stronger, 18 test control
drivers, buffered 82 SRAM outputs at the pin and swapped the 48 PHY receive delay cells; the ECO made
16 late clock buffers stronger, added 8 cells, resized 111, moved 65, routed 215 nets again (one
fault left after the first call, none after the second), and made 2 edge drivers stronger on the
routed wires. Its estimate on the sign-off's extraction read setup +0.245 ns at the slow corner and
hold +0.052 ns at the fast one.

top_p7 ran at 4 threads in a scratch clone, beside the 8-thread runs, so the top's count is pinned
at 4 (LAYOUT_CORES_fec_top), and a rebuild repeats that run. Release 1.2's top gave the same layout at
4 and 8 threads (release notes); whether the current top does was not checked, and top_p6 and top_p7
differ in the supply pairs as well, so they say nothing about the thread count. The build
folder of ``make signoff`` repeated every stage of top_p7 from the partition's views on and gave the
same figures.

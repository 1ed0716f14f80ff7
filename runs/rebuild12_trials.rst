Trial layouts of the release 1.2 rebuild
========================================

The rebuild was laid out in the working tree from commit 7b12467 on, partition first, then the top,
each run starting from the first stage whose hook changed. Ideas were judged at the tree and at
global routing where the run allowed it. The figures below come from the flow's logs
(``build/flow/LEVEL/logs``) and, where named, from ``signoff run --only``.

Before the first run, release 1.0's partition was timed with the sign-off's parasitics of the run at
e6c9636 and its functional constraints with ``set_max_transition 0.6`` added: 674 pins on 163 nets
were over 0.6 ns at the slow corner, the worst 1.10 ns at ``u_deinterleaver.access_q[12]``. Release
1.0's top had 9,204 pins on 2,756 nets over the limit (runs/eco1_top_2.rst).

Partition
---------

``port_1`` carried the 0.6 ns limit and the 0.1 ns input edge budget in the partition's constraints,
with the outline held at release 1.0's. ``signoff run --only slack,electrical`` passed: setup
+0.880 ns at the slow corner, hold +0.114 ns, no edge over 0.6 ns. ``port_2`` added the spare groups
(41 groups of 10 cells, 6,546 um2, farthest row point 143.3 um from a group at placement); the
placed partition passed the flow's placement checks at 53.3% and the floorplan check.

Top
---

=========== ==================================================== ==========================================
run         change                                               outcome
=========== ==================================================== ==========================================
top_1       0.6 ns limit, pin windows and buffers, PHY receive   tree stage stopped: the room kept beside
            delay cells, clock rule at twice width and spacing   every clock cell failed the legalizer's
            above the leaves, clock room kept by padding         check at the fixed root cells; 98 clock
                                                                 cells moved over one row, up to 166 um,
                                                                 the trunk repeaters in the full row above
                                                                 the partitions
top_2       trunk row blocked until the trunk is built, padding  global routing stopped: a diode could not
            taken out, new clock cells on free sites             join a dont_touch pin net
top_3       diode joins the pin net with its mark lifted         global routing 13,174 tracks over (release
                                                                 1.0: 9,689); detailed routing left 3,848
                                                                 faults, 2,526 shorts, nearly all in port
                                                                 2's channel (x 2,800 to 3,600 um, y 1,700
                                                                 to 1,850 um)
top_4       twice the spacing above the leaves, twice the width  13,818 tracks over; detailed routing left
            on the trunks only                                   4,004 faults after seven rounds; stopped
top_5/6     port buffer channel 100 um (was 80)                  12,086 tracks over, 0.8% of the die over
                                                                 100%; detailed routing closed; sign-off
                                                                 frozen passed, slack -0.48 ns on the scan
                                                                 input of a root register, 142 pins over
                                                                 0.6 ns, up to 2.2 ns on test control nets,
                                                                 two SRAM outputs over 64 fF
top_7       rest of the pin windows closed after the buffers     tree stage back at release 1.0's aims
                                                                 (partition pins 2.53 to 2.61 ns, top
                                                                 registers 3.84 to 3.89 ns); routed; one
                                                                 short after an incremental route of the
                                                                 routed balance stopped the extraction
top_8       test control nets repaired with the case analysis    112 edges over the limit found and buffered
            lifted; SRAM read nets buffered by routed load       after the tree; routed balance at a mean of
                                                                 4.28 ns (release 1.0: 3.80 ns); the
                                                                 extraction stopped twice after its routes;
                                                                 stopped
run_10      tree built under the cells' own edge limit           aims later, partition pins 3.42 ns, top
                                                                 registers 4.78 ns; taken back
top_11      spare cells at the top, edge margin 12%              the top's copies of the phase and reset
                                                                 registers were legalized into the strip
                                                                 under the partitions, and the clk_sym tree
                                                                 that reached them was 22 to 29 buffers deep
top_12/13   window over the clock and reset pins kept open and   see below
            widened to 50 um each side; false path on the root
            registers' scan inputs for setup in the functional
            mode
=========== ==================================================== ==========================================

In top_8, the routed top's own clk_half tree ran 16 buffers from the mux to an SRAM leaf, where
release 1.0's ran 8, and the partition pins came about 0.7 ns later than release 1.0's on the
routed wires, with the trunks at twice the width. The routed balance brings every branch to the
latest one, so both raised the block's register arrival. The trunks went back to the default width
and keep twice the spacing.

The scan input of the first root register is driven by a register of the top's tree, which is
clocked a whole tree later. Release 1.0 met that path at a mean register arrival of 3.80 ns; at
4.2 ns and more it missed. With scan_en held at 0 the path carries no value in
the functional mode, and shift mode times it at 40 ns, so its setup check is dropped in the
functional constraints for the root registers alone.

Second run of the clock and routing stages
------------------------------------------

The top of the ``make signoff`` run at b503dfa was taken from its placed database through the tree,
routing and the routed stages a second time, in a clone of fd1a433 with ``LAYOUT_CORES=4`` against
the run's 8 (``probe12``, 01:28 to 02:27). The routed ``6_final.def`` came out byte for byte the same
as the run's own (md5 8d28c138495abaffe62316d406e89bcc for both), so the flat skew of both is the same
figure (runs/signoff_make_7.rst). The thread count does not move this router's result; the probe
does not show how far the skew depends on the route, since nothing in the route changed.

ECO of the routed top, trials on the second layout
==================================================

The trials ran on the second layout of release 1.2's top (commit 5e56674, routed stage taken again
at 03:02, runs/signoff_make_7.rst), copied into a work folder, with ``make fec_top-eco`` at 8 threads
unless named.

Extraction
----------

The routed top was extracted by openroad as the hand-off extracts it (42 s) and scaled by 1.12 and
0.88. Timed one mode and corner a session in OpenSTA, it gave the sign-off's figures to the
picosecond::

    eco timing: func slow setup -0.195 hold 0.120, 48 ports
    eco timing: func fast setup 1.734 hold 0.032, 48 ports

(sign-off: -0.1950 ns setup at the slow corner, +0.0319 ns hold at the fast one). The ECO's own
session, both corners and both modes with these parasitics read per corner, read the same
-0.195 ns and +0.032 ns before any change.

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - trial
     - steps
     - result
   * - 1
     - PHY receive cells, setup repair at 0.08 ns, edges, hold at 0.04 ns
     - 1,579 cells added, 693 resized; the edge repair after the setup repair took setup from
       -0.001 to -0.583 ns by its estimates, and the hold repair put in 1,169 buffers where four
       ends were under its margin; stopped
   * - 2
     - edges first, hold only where an end misses, resized cells that legalization moved over
       20 um sent back
     - setup -0.032 ns by its estimates, 193 hold buffers from the router's repair with no end
       missing; the route ended with 17 faults, which the extraction refused; stopped
   * - 3
     - a second setup round, the router's price of area lowered, hold repair skipped while no end
       misses; routed again by hand
     - sign-off ``--only slack,electrical``: setup +0.037 ns, hold +0.032 ns at the fast corner,
       19 pins over 0.6 ns (worst 0.771 ns at rebuffer22637/A)
   * - 4 to 6
     - partition outputs, nets across the partition band, edges with the scan case analysis
       lifted, late clock branches, blockages, spare cover, route checked
     - 574 cells added, 520 resized; the route kept faults where resized cells sent back had kept
       the orientation of another row (VDD to VSS on Metal1) and where spare groups stood in the
       strip north of the pin windows (more nets than tracks)

The 19 slow pins of trial 3 lie on three kinds of net. Seven nets cross the partition band from the
south strip to the north area, between partitions or east of the last one, 1.6 mm without a
buffer, since the band's channels have rows but no cells and the repairs find no place in them
(net34635, driven by an sg13g2_buf_8 at 2542.6 1674.5 um and loaded at 2550.7 22.7 um, read
0.771 ns). The others are scan enable nets, constant under the functional case analysis, so that
the repairs saw no edge on them, while the sign-off limits their edges as well. Both now have steps
of their own (Karlskrona-FEC specification, section ECO of the routed top).

The PHY receive step moved every pin from -0.094 to -0.018 ns of setup (erasure and the upper
symbol bits) or +0.032 to +0.077 ns of hold (the lowest symbol bits) to at least +0.040 ns of setup
and +0.054 ns of hold, each against its one-corner figures.

The late-branch step found, at 0.2 ns over the mean, four buffers behind one clock gate of the reset
registers of the top's own copy (``clkbuf_0__00757_`` drove 0.30 pF of wire to four leaves, the
latest register ``qtr_reset[4]`` at 3.894 ns of a clk_sym spread from 3.280 ns) and 32 leaf and
branch buffers of clk_half in the port buffers.

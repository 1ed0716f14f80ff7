Karlskrona-FEC release 1.0
==========================

Release 1.0 hands Karlskrona-FEC to chip integration as one hard block,
``fec_top``, with the partition ``fec_port`` placed four times inside it.
Release 1.0 is the commit that carries this note. ``make signoff`` was run from a
clean checkout at commit 3140e1a (runs/signoff_make_2.rst): SIGNOFF PASS for
``fec_port``, every one of the project's own checks passing, and ``fec_top``
failing its sign-off on clock slew at four register clock pins (223.7 ps against
150 ps). The block is not signed off, and ``signoff run --release`` was not run.
A trial at commit 63c9c9d missed the same pins and was taken back at d443769,
so the release commit's flow is that of the run at 3140e1a, and the views are
those of that run.

Views
-----

``make handoff`` writes the views into ``build/handoff`` from the routed
databases of both levels, with ``MANIFEST.txt`` naming each file's size,
SHA-256, the commit and the layout run that made it. Views are built, never
committed.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - view
     - files, for ``fec_top`` and for ``fec_port``
   * - GDS
     - ``LEVEL.gds``; the top's holds the partition's layout four times
   * - netlist
     - ``LEVEL.v`` without and ``LEVEL.physical.v`` with fill, tap and antenna
       cells
   * - parasitics
     - ``LEVEL.slow.spef``, ``LEVEL.typ.spef``, ``LEVEL.fast.spef``
   * - abstract and timing model
     - ``LEVEL.lef``, ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``,
       one corner a session
   * - constraints
     - ``LEVEL.MODE.CORNER.sdc`` for func and shift at each corner, with the
       clock-dependent budgets resolved to numbers

The stricter antenna deck for partition pins (``make antenna-strict``) found no
marker on the merged top GDS of that run, in 41 minutes on one core.

Figures
-------

Sign-off figures are from runs/signoff_make_2.rst, flat figures from the
project's own checks in the same run.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - fec_port
     - fec_top
   * - setup slack, slow corner
     - +0.491 ns
     - +0.073 ns (flat +0.138 ns)
   * - hold slack, worst corner and mode
     - +0.124 ns
     - +0.009 ns (flat +0.041 ns)
   * - clock slew, typical corner
     - 62.8 ps
     - 223.7 ps at 4 pins, over 150 ps
   * - static IR drop
     - 0.071% (2.0% allowed)
     - 0.317% (1.0% allowed)
   * - utilization, die
     - 53.2%, 1.940 mm2
     - 10.68 mm2
   * - power, typical corner, workload
     - 39.4 mW
     - 176.2 mW, partitions included
   * - clock skew, flat, slow and fast
     -
     - clk_sym 0.331 and 0.168 ns, clk_half 0.537 and 0.347 ns, clk_qtr 0.159
       and 0.095 ns
   * - clk_sym against divided clocks at crossings
     -
     - 0.283 ns slow, 0.139 ns fast
   * - host_clk pin latency
     -
     - 2.122 ns slow, 0.873 ns fast
   * - latency
     - 626 clk_sym cycles, every codeword
     - 9.5 clk_half cycles at most

Measured clock arrival per clock, phyN_tx_clk latency and the requirements on the
chip are in the Karlskrona-FEC integration notes, sections Measured clock
arrival, Data latency and Requirements on the chip.

Open items
----------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - figure and cause
   * - clock slew at the typical corner, fec_top
     - 223.7 ps against 150 ps at four register clock pins behind port buffer 2's
       write-data clock gate. The routed balance strengthens a late leaf to
       sg13g2_buf_16 and lets legalization move it, and this one landed 170 um
       from its registers. Attempts: the leaf trim (af50b94, not put through the
       clocks check), the walk past shared nets (3140e1a, 223.7 ps), the walk
       stopped at shared nets (63c9c9d, 205.8 ps, taken back).

Karlskrona-FEC release 1.0
==========================

Release 1.0 hands Karlskrona-FEC to chip integration as one hard block,
``fec_top``, with the partition ``fec_port`` placed four times inside it.
Release 1.0 is the commit that carries this note. ``make signoff`` was run from a
clean checkout at commit b854a54, which gave SIGNOFF PASS for ``fec_port`` and
for ``fec_top`` in both modes at both corners, DRC and LVS included. Two of the
project's own checks failed in that run, so the block is not signed off, and
``signoff run --release`` was not run. The commits from b854a54 to the release
change the top's routed clock balance and its SRAM output buffers, the
documents and the records; ``make signoff`` has not been run at the release
commit, and its views are those of the run at b854a54.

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
marker on the merged top GDS of that run.

Figures
-------

Sign-off figures are from runs/signoff_make_1.rst, flat figures from the
project's own checks in the same run.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - fec_port
     - fec_top
   * - setup slack, slow corner
     - +0.885 ns
     - +0.155 ns (flat +0.155 ns)
   * - hold slack, worst corner and mode
     - +0.113 ns
     - +0.039 ns (flat -0.012 ns, func fast)
   * - static IR drop
     - 0.066% (2.0% allowed)
     - 0.264% (1.0% allowed)
   * - utilization, die
     - 53.2%, 1.940 mm2
     - 10.68 mm2
   * - power, typical corner, workload
     - 39.1 mW
     - 174.8 mW, partitions included
   * - clock skew, flat, slow and fast
     -
     - clk_sym 0.442 and 0.170 ns, clk_half 0.709 and 0.362 ns, clk_qtr 0.172
       and 0.085 ns
   * - clk_sym against divided clocks at crossings
     -
     - 0.449 ns slow, 0.174 ns fast
   * - host_clk pin latency
     -
     - 2.290 ns slow, 0.949 ns fast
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
   * - flat hold, func mode, fast corner
     - -0.012 ns at 25 endpoints from the top's reset copies into partition 2
       and port buffer 0. The top's routed repair times the partition by its
       timing view, which reads up to 0.05 ns kinder than flat timing there, and
       stopped at +0.035 ns against its 0.1 ns aim.
   * - flat clk_half skew, slow corner
     - 0.709 ns against 0.6 ns, from the top's own gated clk_half branches. The
       release commit trims the outlying leaves on the routed wires, which gave
       0.508 ns in a partial run (runs/top_route_15.rst), not yet in a
       ``make signoff`` run.

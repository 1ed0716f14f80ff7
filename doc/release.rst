Karlskrona-FEC release 1.0
==========================

Release 1.0 hands Karlskrona-FEC to chip integration as one hard block,
``fec_top``, with the partition ``fec_port`` placed four times inside it.
Release 1.0 is commit 1abf934. ``make signoff`` ran from a clean checkout of it
(runs/signoff_make_5.rst): SIGNOFF PASS for ``fec_port`` and for ``fec_top``, in
the functional and scan shift modes at the slow and fast corners, and every one
of the project's own checks passing. In the same checkout ``signoff run
--release`` then gave SIGNOFF PASS at both levels. The views are those of that
run. Commits after 1abf934 add records and documents only.

Commit 1abf934 differs from 19b7036 in documents and records only. ``make
signoff`` at 19b7036 had passed first (runs/signoff_make_4.rst), and the run at
1abf934 gave the same figures to the last printed digit; the top's release run
at 19b7036 was cut off by a shutdown of the machine before its verdict.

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
marker on the merged top GDS of that run, in 45 minutes on one core.

Figures
-------

Sign-off figures are from runs/signoff_make_5.rst, flat figures from the
project's own checks in the same run.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - fec_port
     - fec_top
   * - sign-off verdict, make signoff and release bars
     - SIGNOFF PASS, SIGNOFF PASS
     - SIGNOFF PASS, SIGNOFF PASS
   * - setup slack, slow corner
     - +0.491 ns
     - +0.055 ns (flat +0.138 ns)
   * - hold slack, worst corner and mode
     - +0.124 ns
     - +0.003 ns (flat +0.059 ns)
   * - clock slew, typical corner
     - 62.8 ps
     - 70.5 ps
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
     - clk_sym 0.323 and 0.162 ns, clk_half 0.473 and 0.263 ns, clk_qtr 0.156
       and 0.094 ns
   * - clk_sym against divided clocks at crossings
     -
     - 0.285 ns slow, 0.139 ns fast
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

The sign-off pending list is empty: no sign-off item is open.

Weaknesses that chip integration should know, none of them a sign-off miss:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - figure and cause
   * - hold at the PHY receive inputs of partition 2, fast corner
     - +0.003 ns at sign-off from ``phy2_rx_symbol[2]``; the hand-off views
       timed alone read three such inputs 4, 3 and 1 ps short. The routed repair
       adds no delay there that would cost setup below its 0.7 ns margin. The
       views' gap to the sign-off comes from their own extraction, about 2%
       more capacitance than the sign-off's, and from the register that the
       resolved SDC counts the PHY budget from: with the sign-off's parasitics
       in their place every hand-off figure but this one equalled the
       sign-off's, and this one read -0.008 ns (runs/handoff_parasitics_trial.rst;
       Karlskrona-FEC integration notes, section Hand-off views).
   * - clk_half skew against the route of one gated tree
     - 0.473 ns (slow) in the released layout against 0.6 ns. A rerun of the
       same clock steps routed one net of port buffer 2's write-data tree
       through a 1.6 kohm detour and read 0.651 ns; the flow's extraction does
       not price that detour as the sign-off's does (runs/top_route_22.rst). A
       change to the top's layout must be put through the flat clock report
       again.

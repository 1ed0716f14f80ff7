make signoff with the top's ECO
===============================

First run, 101feb9
------------------

``make signoff`` started on a clean clone of commit ee461bb at 05:47 UTC with ``LAYOUT_CORES`` at 8.
Synthesis and the partition's layout passed by 05:53, and the top's routed stages reproduced the
second layout of runs/signoff_make_7.rst exactly: the ECO's one-corner sessions read -0.195 ns of
setup at the slow corner and +0.032 ns of hold at the fast one, as that layout's sign-off did. Before
the clone reached the ECO it took the commits up to 101feb9, which change only the ECO stage and
signoff/pending (runs/eco_top_1.rst gives the trials that led to them). The ECO ran from 06:33 to
07:00 and its route closed at the second call.

.. list-table:: The ECO at 101feb9
   :header-rows: 1
   :widths: 40 60

   * - step
     - result
   * - PHY receive pins
     - 48 port buffers sg13g2_buf_1 to sg13g2_buf_4; delay cells sg13g2_dlygate4sd1_1 at the
       lowest symbol bits and the frames, sg13g2_buf_1 or sg13g2_buf_2 elsewhere; setup from
       -0.094 ns at worst to at least +0.040 ns, hold at least +0.054 ns, each against the pin's
       one-corner figures
   * - late clk_sym branches
     - 4 buffers behind the reset registers' clock gate made stronger
   * - partition outputs
     - 4 outputs of u_port2 buffered (35.2, 27.7, 25.5 and 23.4 fF added)
   * - band nets
     - 4 repeaters in the channels, 12 nets on twice the width
   * - repairs
     - 574 cells added, 513 resized, 172 moved; setup +0.026 ns by the stage's own timing
   * - blockages, spares
     - 344 blockages between the pin windows taken out; 18 spare groups added, farthest row point
       from 254.0 to 144.4 um
   * - route
     - 1,797 nets routed again, 17 faults after the first call (more nets than tracks on Metal5
       above the SRAMs of port buffer 2), none after the second

The sign-off of that top, from 07:02::

    PASS  slack        45 of 45 items passed
    FAIL  electrical   17 of 19 items passed
            fail slew/func/slow_1p08V_125C: 2 pins over; worst rebuffer26230/A 0.6069 ns (at most
                 0.6), rebuffer15489/A 0.604 ns (at most 0.6)
    ERROR lvs          11 of 12 items passed
            error inside/fec_port: nothing shows that this macro is clean: give its SPICE as
                 netlist, or give its gds and sign that off first

Setup and hold met at every corner in both modes (setup +0.037 ns at the slow corner, hold
+0.032 ns at the fast one), and every other check that had ended passed, frozen, clocks,
exceptions, routing, power, drop and mutants among them. The two slow pins lie on nets that the
ECO had left within its 5% margin: one it had rerouted around the crowded gcells at the SRAM pins,
and one 650 um net over the SRAMs, where the resizer finds no place for a buffer. Commit 065c778
adds a step that extracts the routed top, scales it to the slow corner and strengthens the driver
of every edge within 2% of the limit.

LVS stopped because the top's run reached it at 27 minutes while the partition's run, started side
by side, had not yet recorded its sign-off. That partition run was stopped at 07:13 to free the
cores for the next run, and commit 5699916 makes the top's run wait for the partition's record.

Second run, 5699916
-------------------

``make signoff`` ran in a clean clone of commit 5699916 from 07:14 to 08:55, with its build folder
seeded from the first run's synthesis, partition and routed top (the commits between change
nothing that those read, and the sources were dated before the results so that make kept them).
Make redid the top's GDS merge and the ECO, then every sign-off run and check. The ECO ran from 07:16
to 07:50; its route closed at the second call, and the new step on the routed wires made two
drivers stronger (``rebuffer15488`` to sg13g2_inv_16, ``rebuffer26229`` to sg13g2_inv_8) and
routed them clean.

============================ ======
part                         result
============================ ======
synthesis                    pass
fec_port-layout              pass
fec_top-layout               pass
power-sources                pass
signoff-fec_port             pass
signoff-fec_top              pass
scan-shift                   pass
x-check                      pass
flat-timing (4 runs)         pass
clock-report                 FAIL
crossing-report              pass
floorplan-measure            pass
latency-final                pass
boundary-check               FAIL
spare-check                  pass
density-measure              pass
release-fec_port             pass
release-fec_top              pass
============================ ======

Both levels gave SIGNOFF PASS, and both passed ``signoff run --release``::

    SIGNOFF PASS fec_top: 31 passed; not applicable: rebuilt, faults, record

.. list-table:: fec_top at sign-off
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - 5699916
     - second layout, 5e56674
   * - setup, slow corner
     - +0.042 ns
     - -0.195 ns
   * - hold, fast corner
     - +0.017 ns
     - +0.032 ns
   * - pins over 0.6 ns, slow corner
     - none
     - 25, up to 0.771 ns
   * - DRC, LVS
     - clean, matched
     - LVS error (no partition record), DRC not ended
   * - static drop, power (typical)
     - 0.260%, 176.1 mW
     - 0.259%, 176.1 mW
   * - clock slew, typical corner
     - 70.4 ps
     - 70.1 ps

The partition's figures are those of the first run's layout: setup +0.502 ns, hold +0.124 ns,
utilization 54.08%, static drop 0.054%, power 39.3 mW.

Own checks
----------

Flat timing passed in both modes at both corners, and the crossing report, scan shift, the
four-state check, the fixed latency (626 clk_sym, 9.5 clk_half) and the floorplan measure passed.
The spare check passed at both levels: the top has 87 groups (870 cells, 1.66% of its cells) with
every row point within 144.4 um of one, the partition 41 groups within 146.9 um.

=========== ================== ================== ===================
clock       skew, slow         skew, fast         second layout, slow
=========== ================== ================== ===================
clk_sym     0.558 ns           0.252 ns           0.613 ns
clk_half    0.600 ns (fail)    0.347 ns           0.547 ns
clk_qtr     0.074 ns           0.030 ns           0.074 ns
=========== ================== ================== ===================

clk_sym against clk_half at the crossing registers read 0.444 ns at the slow corner (0.505 ns
before) and 0.160 ns at the fast one. The clock report fails clk_half's 0.600 ns against its limit
of 0.6 ns; the release's own target of 0.5 ns is missed by clk_sym and clk_half. The ECO strengthened
only clk_sym's late branches (four buffers behind the reset registers' clock gate), and its reroutes
in the port buffers made the latest clk_half registers (``g_buffer[1]`` head data) about 0.05 ns
later. host_clk's pin latency is 2.102 ns against the stated 2.2 ns.

The boundary check passed every input and the PHY receive hold at the fast corner (at least
+0.064 ns in the functional mode, +0.200 ns in shift mode), and failed four outputs of u_port2
(phy_tx_frame and phy_tx_symbol[7:9], 22.2 to 47.7 fF added against 20 fF). The ECO had put a
buffer on each of those nets, at x 3556 to 3572 um in the strip under the partition, and the cause
of the long nets to them was not found before this record was written.

Not run on this layout: ``make handoff`` and ``make handoff-timing``, and the probe of another
thread count (the one of runs/signoff_make_7.rst was on the routed stage before the ECO).

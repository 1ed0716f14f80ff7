make signoff of the per-byte user bits
======================================

``make signoff`` at commit aa7a007 on 2026-12-23, in /work/main with its build folder. The partition's
netlist is byte-identical to that of the layout before (its RTL changed in simulation-only logic),
so its stages were all up to date and only its three timing views were written again, one corner a
session. The top was laid out again from its floorplan stage at 4 threads and repeated top_u6 of
runs/layout_user_bits.rst; it took 29 minutes through the ECO, and the sign-off runs and checks
about 50 minutes more.

=========================== ======
part                        result
=========================== ======
synthesis                   pass
fec_port-layout             pass
fec_top-layout              pass
power-sources               pass
signoff-fec_port            pass
signoff-fec_top             FAIL
scan-shift                  pass
x-check                     pass
flat-timing (4 runs)        pass
clock-report                pass
crossing-report             pass
floorplan-measure           pass
latency-final               pass
boundary-check              pass
spare-check                 pass
density-measure             pass
release-fec_port            pass
release-fec_top             FAIL
=========================== ======

Both top runs failed on one item of the frozen check::

    pin_order  fail  2 changes: m_axis_tdata[0] (was top edge after scan_out[7], is top edge after
               m_axis_tuser[31]), m_axis_tvalid (was top edge after m_axis_tuser, is top edge after
               m_axis_tuser[0])

The ports and pins items passed with the exception of the TUSER pins, so no pin of release 1.0
moved; the two pins only have a new neighbour on the edge. Commit 44dfe58 adds them to the exception
with the reason, and the top's two runs were run again on the same layout with ``make -o
signoff-port-record signoff-top-run && make signoff-top-release``:

============================ ======
part                         result
============================ ======
signoff-fec_top              pass
release-fec_top              pass
============================ ======

::

    SIGNOFF PASS fec_port: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS fec_port: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS fec_top: 31 passed; not applicable: rebuilt, faults, record
    SIGNOFF PASS fec_top: 32 passed; not applicable: rebuilt, faults

The second and fourth lines are the release runs. ``make signoff-summary`` then listed every part
of the first table as passed, the own checks of aa7a007 among them (the layouts did not change).

Figures
-------

Top: setup +0.168 ns at the slow corner, hold +0.064 ns at the fast corner, edges at most 0.567 ns
against 0.6 ns, clock slew 84.3 ps at the typical corner, static drop 0.180%, DRC clean, LVS matched,
frozen 5 of 5, cell area 948,516 um2, wire 4.66 m, 33,007 cells at synthesis, 177.7 mW, coverage
99.5% of lines and 98.6% of branches, mutants 100% and 100% in control logic (one set aside, one
equivalent). The partition read setup +0.865 ns, hold +0.133 ns, utilization 54.4%, 0.060% drop and
39.6 mW, as before.

Own checks: flat timing setup +0.168 ns (func slow), hold +0.064 ns (func fast and shift fast),
+0.270 ns (func slow), +13.188 and +17.380 ns setup in shift. The boundary check passed in both
modes at both corners: 168 outputs and 256 inputs at the slow corner, and the 48 PHY receive pins at
the fast corner with at least +0.149 ns of hold in the functional mode and +0.152 ns in shift. Spare
check: 88 groups at the top within 143.7 um of every row point, 41 in the partition within 146.9 um.
Fixed latency on the final netlists: 626 clk_sym in the partition for every byte, and 19 clk_sym
cycles (9.5 clk_half) at the top without other beats.

.. list-table:: Flat clock report
   :header-rows: 1
   :widths: 16 28 12 28 12

   * - clock
     - slow: earliest / latest
     - skew
     - fast: earliest / latest
     - skew
   * - clk_sym
     - 3.714 / 3.841 ns
     - 0.127 ns
     - 1.571 / 1.627 ns
     - 0.056 ns
   * - clk_half
     - 3.653 / 4.005 ns
     - 0.351 ns
     - 1.506 / 1.748 ns
     - 0.242 ns
   * - clk_qtr
     - 3.715 / 3.781 ns
     - 0.067 ns
     - 1.547 / 1.579 ns
     - 0.032 ns

Crossings: clk_sym against clk_half 0.178 ns and against clk_qtr 0.070 ns at the slow corner, 0.115
and 0.065 ns at the fast one. host_clk pin latency 2.098 ns slow (stated 2.2) and 0.860 ns fast
(stated 0.95).

Not run
-------

``make handoff``, ``make handoff-timing`` and ``make antenna-strict`` were not run on this layout.

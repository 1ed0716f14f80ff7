make signoff of the RTL after release 1.2
==========================================

``make signoff`` at commit 6a4d9a7 on 2026-12-23, in /work/main with its build folder. The folder
held the synthesis of both levels, the partition's layout (8 threads) and the top's layout of
top_p7 (4 threads, runs/layout_read_places.rst), copied in from the scratch clone that made it. The
grid script had just become a tracked input and was newer than the partition's grid stage, so the
run laid out the partition again from that stage, which wrote its views again, and the top again
from its first layout stage; both came out with the figures of the runs before them. The partition
took 3 minutes, the top 27 minutes through its ECO.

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

The top's sign-off failed on one group::

    FAIL  gatesim      0 of 24 items passed, 343 s
    fail synth/test=workload: fails from seed2, seed3, ones: %Error: port_deinterleaver.sv:682:
    Assertion failed in fec_top_tb.dut.u_u_port3.u_deinterleaver: port_deinterleaver: memory word
    changed at the clk_sym edge before its capture
    SIGNOFF FAIL fec_top (not signed off): 30 passed; failed: gatesim; not applicable: rebuilt,
    faults, record

Every run of both netlists stopped 6 or 17 ns after its start, in the first clk_sym cycles, at
crossing assertions of fec_port, port_deinterleaver and uplink_encoder. From a random start state
the top's reset register of a partition can hold its reset pin low at one clk_sym edge and let it
go before the real reset arrives, and the partition's assertions were armed by a single low edge
while the divider was still in its random state. Release 1.2's top passed the same group because its
crossing assertions could not fail. The top's release run failed on gatesim again and on levels,
since the partition's RTL had been changed under it by the mend below while it ran.

Commit bb8a3bd arms the partition's assertions only after a reset held for seven clk_sym edges in a
row, as the top's own assertions are armed. The sign-off's gatesim group on the top, run alone,
then failed once more, on seed 2 in uplink_fifo (read pointer), whose checks the reset arms without
a clock; with the arming of the unit around it added to uplink_fifo and the two-port SRAM wrapper,
it passed 24 of 24. The partition's synthesized netlist is byte-identical before and after, so the
layouts stand, and the sign-off runs of both levels were run again on them at bb8a3bd with
``make -j2 signoff-port-runs signoff-top-run && make signoff-top-release``:

============================ ======
part                         result
============================ ======
signoff-fec_port             pass
release-fec_port             pass
signoff-fec_top              pass
release-fec_top              pass
============================ ======

::

    SIGNOFF PASS fec_port: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS fec_top: 31 passed; not applicable: rebuilt, faults, record
    SIGNOFF PASS fec_port: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS fec_top: 32 passed; not applicable: rebuilt, faults

The last two lines are the release runs. ``make signoff-summary`` then listed every part of the
table above as passed, the own checks of 6a4d9a7 among them (the layouts did not change).

Figures
-------

Top, from the sign-off at 6a4d9a7 (the same layout as the runs again): setup +0.238 ns at the slow
corner, hold +0.042 ns at the fast corner, edges at most 0.566 ns against 0.6 ns, clock slew 66.1 ps
at the typical corner, static drop 0.173% (VDD) and 0.158% (VSS), DRC clean, LVS matched, frozen
outline and pins 4 of 4, cell area 939,660 um2, wire 4.71 m, 32,648 cells at synthesis, 176.6 mW.
The partition read setup +0.865 ns, hold +0.133 ns, utilization 54.4%, 0.060% drop and 39.6 mW, as
before.

Own checks: flat timing setup +0.238 ns (func slow), hold +0.066 ns (func fast), +0.260 ns (func
slow), +13.427 and +17.270 ns setup in shift. The boundary check passed in both modes at both
corners: 168 outputs and 256 inputs at the slow corner, and the 48 PHY receive pins at the fast
corner with at least +0.042 ns of hold in the functional mode and +0.139 ns in shift. Spare check:
86 groups at the top within 143.7 um of every row point, 41 in the partition within 146.9 um. Fixed
latency on the final netlists: 626 clk_sym in the partition for every byte, and 19 clk_sym cycles
(9.5 clk_half) at the top without other beats.

.. list-table:: Flat clock report
   :header-rows: 1
   :widths: 16 28 12 28 12

   * - clock
     - slow: earliest / mean / latest
     - skew
     - fast: earliest / mean / latest
     - skew
   * - clk_sym
     - 3.506 / 3.692 / 3.763 ns
     - 0.256 ns
     - 1.454 / 1.570 / 1.603 ns
     - 0.149 ns
   * - clk_half
     - 3.565 / 3.683 / 3.969 ns
     - 0.404 ns
     - 1.472 / 1.547 / 1.718 ns
     - 0.246 ns
   * - clk_qtr
     - 3.612 / 3.642 / 3.670 ns
     - 0.059 ns
     - 1.511 / 1.527 / 1.542 ns
     - 0.031 ns

Crossings: clk_sym against clk_half 0.150 ns and against clk_qtr 0.140 ns at the slow corner, 0.102
and 0.036 ns at the fast one. host_clk pin latency 1.962 ns slow (stated 2.2) and 0.805 ns fast
(stated 0.95). The latest insertion, 3.969 ns, is 0.033 ns later than release 1.0's 3.936 ns.

Not run
-------

``make handoff``, ``make handoff-timing`` and ``make antenna-strict`` were not run on this layout.

make signoff at commit e6c9636 (release 1.1)
============================================

``make signoff`` ran on a clean clone of commit e6c9636 from 19:28 UTC, with ``LAYOUT_CORES`` at
its default of 8. It built release 1.0 as before (synthesis, the partition to 19:31, the top to
19:45; the top's placement came out cell for cell that of ``signoff_make_5.rst``), applied the
release 1.1 ECO to the routed top (to 20:49, ``eco1_top_2.rst``), signed off the partition (to
21:16) and the ECO'd top (to 21:48), and ran the project's own checks on the layouts and parasitics
that sign-off read. Two earlier clean runs, at f88e768 and e441249, were stopped in their first
stages when the ECO they carried was changed (``eco1_top_1.rst``).

Summary table printed at the end::

    part                         result
    synthesis                    pass
    fec_port-layout              pass
    fec_top-layout               pass
    fec_top_eco1-layout          pass
    power-sources                pass
    signoff-fec_port             pass
    signoff-fec_top_eco1         FAIL
    scan-shift                   pass
    x-check                      pass
    flat-timing-func-slow        pass
    flat-timing-func-fast        pass
    flat-timing-shift-slow       pass
    flat-timing-shift-fast       pass
    clock-report                 pass
    crossing-report              pass
    floorplan-measure            pass
    latency-final                pass
    boundary-check               FAIL

The run ended at 22:13. The boundary check failed at the slow corner on 144 partition pins (98
outputs over 20 fF, 46 inputs slower than 0.071 ns) and passed hold at all 48 PHY receive pins in
both modes at the fast corner::

    boundary check: FAIL, 168 outputs, 256 inputs, 0 receive pins, 144 outside
    boundary check: PASS, 0 outputs, 0 inputs, 48 receive pins, 0 outside

Verdicts::

    SIGNOFF PASS fec_port: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF FAIL fec_top_eco1 (not signed off): 30 passed; failed: electrical; not applicable: rebuilt, faults, record

The top's electrical check failed on the ECO's 0.6 ns edge limit alone, at 600 pins at the slow
corner, 67 at the typical and 18 at the fast one; capacitance, fanout and port buffers passed.
Those pins, and the boundary check's misses, were then written into ``signoff/pending`` with their
figures and causes. The run itself read the commit without them, so its verdict is SIGNOFF FAIL; a
run at a commit with the pending rows would end SIGNOFF OPEN, which was not run.

``signoff run --release`` on the partition, in the same clone after its sign-off: SIGNOFF PASS
fec_port, 30 passed (not applicable: frozen, rebuilt, levels, faults). The top's release run was
not started, since the release bars admit nothing open.

``make handoff`` and ``make handoff-timing`` ran in the same clone with the ECO's variant and
constraints for the top (``HANDOFF_TOP_VARIANT=eco1``, the default from 8619554), from 21:52 to
21:57: 32 views, and every worst setup and hold equal to the sign-off's (``eco1_top_2.rst``).
The manifest names commit e6c9636 with one tracked file changed, ``runs/signoff.csv``, which the
sign-off's record had extended by the rows of ``fec_top_eco1``.

Figures
-------

============================================ ======================================================
figure                                       value
============================================ ======================================================
fec_top_eco1 setup / hold, worst             +0.081 ns (slow, func) / +0.043 ns (fast, func)
flat timing, setup / hold                    func slow +0.102 / +0.185, func fast +1.914 / +0.045,
                                             shift slow +10.473 / +0.185, shift fast +16.000 /
                                             +0.045 ns
flat clock report, slow                      latest 3.941 ns; skew clk_sym 0.368, clk_half 0.471,
                                             clk_qtr 0.144 ns; crossings 0.297 and 0.268 ns
flat clock report, fast                      skew 0.182, 0.267, 0.091 ns; crossings 0.121 and
                                             0.145 ns; host_clk 2.122 ns slow, 0.873 ns fast
clock slew, typical                          71.6 ps
IR drop, VDD / VSS                           0.314% / 0.261%
power, typical, workload                     176.5 mW
PHY receive hold, fast                       +0.043 ns func, +0.160 ns shift
fixed latency on the final netlists           626 clk_sym cycles (partition); 9.5 clk_half cycles,
                                             1.000 decoded symbols per clk_sym cycle (top)
============================================ ======================================================

The picture ``runs/fec_top_eco1_small.png`` was drawn from this run's ECO'd DEF.

What was not run: the stricter antenna deck on the ECO'd GDS, and the top's release bars.

make signoff at commit b854a54
==============================

``make signoff LAYOUT_CORES=8`` ran on a clean clone of commit b854a54 from 00:39 to 02:27 UTC. It
synthesized the partition, laid it out with its ECO stage and views, synthesized the top against
those views, laid out the top, wrote the feed points, ran the sign-off of each level one after the
other with ``--record``, and then the project's own checks on the layouts and parasitics that the
sign-off read. The top's layout equals ``top_route_12`` of the working tree, step for step.

Summary table printed at the end::

    part                         result
    synthesis                    pass
    fec_port-layout              pass
    fec_top-layout               pass
    power-sources                pass
    signoff-fec_port             pass
    signoff-fec_top              pass
    scan-shift                   pass
    x-check                      pass
    flat-timing-func-slow        pass
    flat-timing-func-fast        FAIL
    flat-timing-shift-slow       pass
    flat-timing-shift-fast       pass
    clock-report                 FAIL
    crossing-report              pass
    floorplan-measure            pass
    latency-final                pass

Sign-off
--------

::

    SIGNOFF PASS fec_port: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS fec_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

The lock check had nothing to compare in the clone's folder; in the project's own checkout it passes
(``make lock-design``). The record check wrote the figures into ``runs/signoff.csv``, which is
committed from this run. Excerpts of the top's run::

    PASS  slack        45 of 45 items passed, 263 s
    PASS  clocks       13 of 13 items passed
    PASS  ir           2 of 2 items passed, 1415 s
    PASS  lvs          11 of 11 items passed, 1903 s
    PASS  drc          3 of 3 items passed, 2089 s
    PASS  levels       1 of 1 items passed
    figures: setup_slack_ns=0.155 hold_slack_ns=0.039 ir_drop_pct=0.264 power_mw=174.8 clock_slew_ps=69.9

========================= =================== ===================
figure                    fec_port            fec_top
========================= =================== ===================
setup, slow               +0.885 ns           +0.155 ns
hold, worst               +0.113 ns           +0.039 ns (fast)
static drop               0.066%              0.264%
die                       1.940 mm2, 53.2%    10.68 mm2
cells                     22,929              28,859 own, 120,575 in all
power, typical            39.1 mW             174.8 mW
========================= =================== ===================

The top's drop map is ``runs/fec_top_ir_vdd.png`` (``scripts/ir_map.py`` on the sign-off's VDD
voltages, red at the 1% limit), and its picture ``runs/fec_top.png``.

Own checks
----------

Scan shift flushed all four chains of the partition (1,130 or 1,131 flops) and all 20 of the top
(chains 16 to 19 with 2,017 or 2,018 flops), 26,161 of 26,161 scan flops. The fixed-latency test on
the final netlists gave 626 clk_sym cycles for every byte of the partition and 9.5 clk_half cycles
for the top. The channels measured 29.76 to 30.24 um.

Flat timing::

    func  slow   setup +0.155   hold +0.026   pass
    func  fast   setup +1.947   hold -0.012   FAIL, 25 endpoints, TNS -0.150
    shift slow   setup +12.461  hold +0.134   pass
    shift fast   setup +16.851  hold +0.019   pass

The func fast misses were first listed here as starting at the top's reset copies
``u_clock_reset.half_reset[2]`` and ``half_reset[4]``. That was wrong: the flat report of this run
gives all 25 as clk_sym to clk_half crossings inside partition 0, from
``u_deinterleaver.pair_*`` to ``u_deinterleaver.*_q`` (``top_route_21.rst``). Shift mode, which missed by 0.160 ns
at ``top_final_5``, now passes.

Flat clock report, slow corner::

    clock        sinks   earliest     latest   limit    skew   limit  result
    clk_sym      13607      3.377      3.819    5.10   0.442    0.60  pass
    clk_half     11392      3.307      4.016    5.10   0.709    0.60  FAIL
    clk_qtr       1184      3.563      3.735    5.10   0.172    0.60  pass
    clk_sym -> clk_half       3239      0.449    0.50  pass
    clk_sym -> clk_qtr        1652      0.218    0.50  pass
    pin latency against the stated 2.2 ns           2.290     +0.090    0.30  pass

At the fast corner every figure passed (clk_half skew 0.362 ns, crossing 0.174 ns, host_clk
0.949 ns against 0.95 ns). The partition alone has at most 0.159 ns of skew.

Both misses are listed in ``signoff/pending``. The clk_half skew is taken to 0.508 ns by the leaf
trim in the commits after this run (``top_route_15.rst``); make signoff was not run again.

make signoff and release bars at commit 1abf934 (release 1.0)
==============================================================

``make signoff`` ran on a clean clone of commit 1abf934 from 12:16 to 13:58 UTC (102 minutes), with
``LAYOUT_CORES`` at its default of 8, in the same steps as ``signoff_make_4.rst``. Commit 1abf934
differs from 19b7036 in documents and records only, so its RTL, constraints, flow and sign-off
configuration are those that ``signoff_make_4.rst`` signed off. The run came out with the same
figures as that one, to the last printed digit: sign-off figures, flat timing, flat clock report,
scan shift, latency, floorplan measure and hand-off timing alike. The clone's ``runs/signoff.csv``
was left unchanged by the record check, which means its figures equal those committed.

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
    flat-timing-func-fast        pass
    flat-timing-shift-slow       pass
    flat-timing-shift-fast       pass
    clock-report                 pass
    crossing-report              pass
    floorplan-measure            pass
    latency-final                pass

Sign-off
--------

::

    SIGNOFF PASS fec_port: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS fec_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The machine held the project's locked limits this time, so the lock check compared them and passed
at both levels, where the run at 19b7036 had nothing to compare.

========================= =================== ===================
figure                    fec_port            fec_top
========================= =================== ===================
setup, slow               +0.491 ns           +0.055 ns
hold, worst (fast)        +0.124 ns           +0.003 ns
die                       1.940 mm2           10.68 mm2
power, typical            39.4 mW             176.2 mW
timed endpoints           21,407              38,008
========================= =================== ===================

Excerpt of the sign-off figures lines::

    fec_port: synth_cells=23595 die_area_um2=1.9396e+06 power_mw=39.408 setup_slack_ns=0.49137
              hold_slack_ns=0.12361 timed_endpoints=21407 exceptions=14 multicycles=3
    fec_top:  synth_cells=30793 die_area_um2=1.0681e+07 power_mw=176.2 setup_slack_ns=0.055486
              hold_slack_ns=0.002619 timed_endpoints=38008 exceptions=8

Release bars
------------

``signoff run --release`` ran in the same clone after ``make signoff``, on both levels side by
side, from 13:59 UTC (partition 15 minutes, top 35 minutes)::

    SIGNOFF PASS fec_port: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS fec_top: 31 passed; not applicable: frozen, rebuilt, faults

Lock and record passed at both levels (the record check compared 17 figures of the top with
``runs/signoff.csv``). Levels has nothing to judge in the partition, which holds no hardened block.

Own checks
----------

Flat timing, both levels' netlists with the sign-off's parasitics::

    func  slow   setup +0.138   hold +0.179   pass
    func  fast   setup +1.948   hold +0.059   pass
    shift slow   setup +10.697  hold +0.179   pass
    shift fast   setup +16.106  hold +0.059   pass

Flat clock report (26,193 sinks, 10 of them root registers)::

    corner  clock     earliest  latest  skew   limit  result
    slow    clk_sym   3.481     3.804   0.323  0.60   pass
    slow    clk_half  3.464     3.936   0.473  0.60   pass
    slow    clk_qtr   3.603     3.759   0.156  0.60   pass
    fast    clk_sym   1.454     1.616   0.162  0.60   pass
    fast    clk_half  1.468     1.731   0.263  0.60   pass
    fast    clk_qtr   1.522     1.615   0.094  0.60   pass

    crossing, slow / fast: clk_sym to clk_half 0.285 / 0.116, clk_half to clk_sym 0.164 / 0.075,
                           clk_sym to clk_qtr 0.258 / 0.139, clk_qtr to clk_sym 0.089 / 0.044 (limit 0.5)
    host_clk pin latency: 2.122 ns slow (stated 2.2), 0.873 ns fast (stated 0.95), both pass;
                          with the assumed bridge tree, against 197 host-stream registers:
                          -0.106 ns slow, +0.008 ns fast (limit 0.3)

Scan shift flushed all 20 chains of the top (26,161 of 26,161 scan flops) and the partition's four.
The four-state reset check passed. The fixed-latency test on the final netlists gave 626 clk_sym
cycles for every byte of clean, corrected and failed codewords of the partition, and 9.5 clk_half
cycles for the top. The channels measured 29.76, 30.24 and 29.76 um. The crossing report passed at
both levels and corners.

Hand-off views
--------------

``make handoff`` wrote the 32 views and their manifest from this run's databases in 13 minutes
(``handoff_manifest: 32 views at commit 1abf9343ca72 (clean)``), and ``make handoff-timing`` timed
them alone::

    handoff timing: fec_port func  slow_1p08V_125C setup  0.433 hold  0.334
    handoff timing: fec_port func  fast_1p32V_m40C setup  1.748 hold  0.125
    handoff timing: fec_port shift slow_1p08V_125C setup 16.228 hold  0.334
    handoff timing: fec_port shift fast_1p32V_m40C setup 17.939 hold  0.134
    handoff timing: fec_top  func  slow_1p08V_125C setup  0.084 hold  0.152
    handoff timing: fec_top  func  fast_1p32V_m40C setup  1.952 hold -0.004
    handoff timing: fec_top  shift slow_1p08V_125C setup 12.011 hold  0.174
    handoff timing: fec_top  shift fast_1p32V_m40C setup 16.643 hold  0.059

As at 19b7036, the hand-off views alone read hold at three PHY receive inputs of partition 2 at the
fast corner 1 to 4 ps short (``phy2_rx_symbol[2]`` worst), where the sign-off reads +0.003 ns. This
stays a listed weakness; the sign-off, which is the block's verdict, passes.

The top's pictures (``make fec_top-picture``) and the VDD drop map (``scripts/ir_map.py`` on the
sign-off's VDD voltages, worst 0.317% against 1.0%) drawn from this run are byte for byte the
committed ``runs/fec_top.png``, ``runs/fec_top_small.png`` and ``runs/fec_top_ir_vdd.png`` of the run
at 19b7036.

The stricter antenna deck found no marker in its 31 rules on this run's merged top GDS
(``make antenna-strict``, 14:14 to 14:58 UTC on one core)::

    handoff_antenna: 0 markers in 31 rules of build/handoff/work/antenna_fec_top/antenna.lyrdb

A trial that handed off the sign-off's parasitics in place of the flow's extraction is recorded in
``handoff_parasitics_trial.rst``; the flow was not changed.

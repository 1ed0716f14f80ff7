make signoff at commit 19b7036
==============================

``make signoff`` ran on a clean clone of commit 19b7036 from 10:06 to 11:57 UTC (110 minutes), with
``LAYOUT_CORES`` at its default of 8, in the same steps as ``signoff_make_2.rst``. Against that run
(3140e1a), commit 19b7036 changes the top's routed balance only: a clock buffer that the leaf trim
strengthens and that legalization moves more than 10 um goes back to its place one drive step
weaker, and the leaves are measured again after the trim (``top_route_22.rst``). The partition's
views came out byte for byte those of the 3140e1a run, and the top's final DEF equals that of
``top_route_23``.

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

    SIGNOFF PASS fec_port: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS fec_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

The lock check had nothing to compare in the clone, and the record check wrote the figures into the
clone's ``runs/signoff.csv``, which is committed with this record. The release runs below compare
both.

========================= =================== ===================
figure                    fec_port            fec_top
========================= =================== ===================
setup, slow               +0.491 ns           +0.055 ns
hold, worst (fast)        +0.124 ns           +0.003 ns
static drop, VDD / VSS    0.043% / 0.071%     0.317% / 0.262%
die                       1.940 mm2, 53.2%    10.68 mm2
cells                     22,929              29,006 own, 120,722 in all
power, typical            39.4 mW             176.2 mW
clock slew, typical       62.8 ps             70.5 ps
DRC, LVS                  clean, matched      clean, matched
========================= =================== ===================

The top's worst setup path is ``u_port0/stat_corrected[4]`` to ``u_config.stat_corrected_q[4]``;
its worst hold is ``phy2_rx_symbol[2]`` into partition 2 at the fast corner, +0.0026 ns.

Release bars
------------

``signoff run --release`` ran in the same clone after ``make signoff``, with the project's locked
limits available for comparison::

    SIGNOFF PASS fec_port: 30 passed; not applicable: frozen, rebuilt, levels, faults

The top's release run started at 11:58 UTC and was cut off by a shutdown of the machine after 17
of its checks had passed and none had failed; its log was lost with the machine's build folder.
It gave no verdict, so the top's release bars are not passed by this run.

Own checks
----------

Scan shift flushed all four chains of the partition (4,523 of 4,523 scan flops) and all 20 chains of
the top (26,161 of 26,161 scan flops). The four-state reset check passed. The fixed-latency test on
the final netlists gave 626 clk_sym cycles for every byte of clean, corrected and failed codewords of
the partition, and 9.5 clk_half cycles for the top. The channels measured 29.76 to 30.24 um. The
crossing report passed at both levels and corners.

Flat timing::

    func  slow   setup +0.138   hold +0.179   pass
    func  fast   setup +1.948   hold +0.059   pass
    shift slow   setup +10.697  hold +0.179   pass
    shift fast   setup +16.106  hold +0.059   pass

Flat clock report::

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
                          plus the assumed bridge tree, against 197 host-stream registers:
                          -0.106 ns slow, +0.008 ns fast (limit 0.3)

Hand-off views
--------------

``make handoff`` wrote 32 views with their manifest from this run's databases (12 minutes), and
``make handoff-timing`` timed them alone:

================== ============================ ============================
level, mode        setup at slow, hand-off      hold at fast, hand-off
                   (sign-off)                   (sign-off)
================== ============================ ============================
fec_port, func     +0.433 ns (+0.491 ns)        +0.125 ns (+0.124 ns)
fec_port, shift    +16.228 ns (+16.265 ns)      +0.134 ns (+0.131 ns)
fec_top, func      +0.084 ns (+0.055 ns)        **-0.004 ns** (+0.003 ns)
fec_top, shift     +12.011 ns (+11.991 ns)      +0.059 ns (+0.059 ns)
================== ============================ ============================

The hand-off figures agree with the sign-off's within 60 ps, but at the fast corner the hand-off
views read hold at three PHY receive inputs of partition 2 (``phy2_rx_symbol[2]``, ``[4]`` and
``[3]``) 4, 3 and 1 ps short, where the sign-off reads them 3 ps long or more. The routed repair
keeps only about 0.02 ns there, since more delay on those inputs would cost setup slack below its
0.7 ns margin. This is listed as a weakness; the sign-off, which is the block's verdict, passes.

The stricter antenna deck found no marker in its 31 rules on this run's merged top GDS
(``make antenna-strict``, 45 minutes on one core).

The top's pictures (``runs/fec_top.png``, ``runs/fec_top_small.png``) and the VDD drop map
(``runs/fec_top_ir_vdd.png``, ``scripts/ir_map.py`` on the sign-off's VDD voltages, red at the 1%
limit) are drawn from this run.

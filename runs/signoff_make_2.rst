make signoff at commit 3140e1a
==============================

``make signoff`` ran on a clean clone of commit 3140e1a from 05:30 to 07:22 UTC, with
``LAYOUT_CORES`` at its default of 8, in the same steps as ``signoff_make_1.rst``. Commit 3140e1a
times the partition's clock crossings against the top's trunks and balances the top to the
partition's mean register arrival (``top_route_21.rst``). The clean layout is not the working
tree's ``top_route_21``, which was built on intermediate results of the working tree: the top's
routed balance took out 9 tree-step cells here (10 there) and strengthened 32 buffers (19 there).

Summary table printed at the end::

    part                         result
    synthesis                    pass
    fec_port-layout              pass
    fec_top-layout               pass
    power-sources                pass
    signoff-fec_port             pass
    signoff-fec_top              FAIL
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
    SIGNOFF FAIL fec_top (not signed off): 28 passed; failed: clocks; not applicable: lock, frozen, rebuilt, faults, record

The top failed on clock slew alone::

    FAIL  clocks       11 of 13 items passed, 717 s
        fail slew/func/typ_1p20V_25C: 223.7 ps (at most 150), g_buffer[2].u_buffer.memory_write_data[111]$_DFF_P_/CLK; 4 of 8070 pins over
        fail slew/shift/typ_1p20V_25C: 223.7 ps (at most 150), g_buffer[2].u_buffer.memory_write_data[111]$_DFF_P_/CLK; 4 of 8070 pins over

The four registers hang on a leaf behind port buffer 2's write-data clock gate. The routed balance's
leaf trim had made that leaf sg13g2_buf_16, and here, walking up past the shared net, its parent too,
and legalizing the wider cells put both in the row at y = 1738.8 um, 170 um above the four registers
at y = 1568.7 um. Commit 63c9c9d stopped the walk at shared nets again; its make signoff run
(``signoff_make_3.rst``) failed the same four pins at 205.8 ps, with the leaf alone moved there, so
the cause is the move of a strengthened leaf, which the leaf trim has made since commit af50b94.
The runs between af50b94 and this one did not go through the sign-off's clocks check.

========================= =================== ===================
figure                    fec_port            fec_top
========================= =================== ===================
setup, slow               +0.491 ns           +0.073 ns
hold, worst (fast)        +0.124 ns           +0.009 ns
static drop               0.071%              0.317%
die                       1.940 mm2, 53.2%    10.68 mm2
cells                     22,929              29,006 own, 120,722 in all
power, typical            39.4 mW             176.2 mW
clock slew, typical       62.8 ps             223.7 ps (4 pins over 150)
========================= =================== ===================

The partition's worst setup path is ``u_key_equation.busy`` to ``delta[3]``; the top's are
``u_port0/stat_corrected[4]`` to ``u_config.stat_corrected_q[4]`` (setup) and ``phy2_rx_symbol[9]``
into partition 2 (hold). The record check wrote the figures into the clone's ``runs/signoff.csv``.

Own checks
----------

Scan shift flushed all four chains of the partition (4,523 of 4,523 scan flops) and all 20 chains of
the top (26,161 of 26,161 scan flops). The four-state reset check passed. The fixed-latency test on
the final netlists gave 626 clk_sym cycles for every byte of the partition and 9.5 clk_half cycles
for the top. The channels measured 29.76 to 30.24 um. The crossing report passed at both levels.

Flat timing::

    func  slow   setup +0.138   hold +0.178   pass
    func  fast   setup +1.952   hold +0.041   pass
    shift slow   setup +10.614  hold +0.178   pass
    shift fast   setup +16.083  hold +0.041   pass

Flat clock report::

    corner  clock     earliest  latest  skew   limit  result
    slow    clk_sym   3.481     3.812   0.331  0.60   pass
    slow    clk_half  3.458     3.994   0.537  0.60   pass
    slow    clk_qtr   3.600     3.759   0.159  0.60   pass
    fast    clk_sym   1.454     1.622   0.168  0.60   pass
    fast    clk_half  1.468     1.815   0.347  0.60   pass
    fast    clk_qtr   1.521     1.615   0.095  0.60   pass

    crossing, slow / fast: clk_sym to clk_half 0.283 / 0.111, clk_half to clk_sym 0.175 / 0.086,
                           clk_sym to clk_qtr 0.258 / 0.139, clk_qtr to clk_sym 0.098 / 0.048 (limit 0.5)
    host_clk pin latency: 2.122 ns slow (stated 2.2), 0.873 ns fast (stated 0.95), both pass

Flat hold in the functional mode, the miss of ``signoff_make_1.rst``, passes at both corners, and
clk_half's skew is within 0.6 ns for the first time in a make signoff run: the strengthened chains
that broke the clock slew limit are what brought the late leaves in.

The stricter antenna deck found no marker in its 31 rules on this run's merged top GDS
(``make antenna-strict``, 41 minutes on one core).

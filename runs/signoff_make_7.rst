make signoff for release 1.2
============================

``make signoff`` started on a clean clone of commit b503dfa at 01:18 UTC with ``LAYOUT_CORES`` at its
default of 8. Synthesis passed at 01:18 and the partition's layout reached its views at 01:23. Before
the sign-off runs began, the clone took commit fd1a433, which mends the boundary check's budget
summary and changes nothing that the layouts read. The top reached GDS at 02:14, with the
detailed route closed at 0 faults.

The flow's final report of that top gave -0.11 ns of setup at the PHY receive pin
``u_port3/phy_rx_erasure``, and timed one corner at a time on the same layout the receive pins read
-0.24 ns of setup at the slow corner and +0.10 ns of hold at the fast one. The run was stopped at
02:23, while the partition's sign-off went on, and commit 340005a added a step to the routed balance
that swaps the PHY receive delay cells for a buffer where the pin has under 0.1 ns of setup. The
top's layout was taken again from its routed balance in the same clone (02:23 to 02:57) and the steps
of ``make signoff`` that were left were run one by one with their own make targets and the same
commands, each writing its status beside the others. The routed balance times both corners in one
session, where the receive budgets count from the reference register's late arrival, so the step
found no pin under 0.1 ns and swapped no cell.

Results of that layout
----------------------

``fec_port``: SIGNOFF PASS, 29 passed (02:15 to 02:47), and ``signoff run --release`` SIGNOFF PASS,
30 passed. Setup +0.502 ns at the slow corner, hold +0.124 ns at the fast one, no edge over 0.6 ns,
utilization 54.08% with the spare cells (release 1.0: 53.17%), die 1.9396 mm2, static drop 0.054%,
clock slew 64.2 ps, power 39.3 mW.

``fec_top`` (sign-off of 02:57 to 03:27)::

    FAIL  electrical   15 of 19 items passed
            fail slew/func/slow_1p08V_125C: 23 pins over; worst rebuffer22637/A 0.771 ns (at most 0.6)
    FAIL  slack        43 of 45 items passed
            fail recovery/func/slow_1p08V_125C: -0.14592 ns, u_clock_reset.half_reset[4]$_DFFE_PP_/Q to
                 g_buffer[1].u_buffer.captured[11]$_DFF_PP0_/RESET_B; 11 of 1675 endpoints miss
            fail setup/func/slow_1p08V_125C: -0.20788 ns, phy3_rx_erasure to u_port3/phy_rx_erasure;
                 36 of 17107 endpoints miss
    FAIL  drc          3 of 4 items passed
            fail rule/NW.b: 4 at (3674.40, 1573.69), (4968.00, 1573.69), (2380.32, 1573.69) ...
    SIGNOFF FAIL fec_top (not signed off): 28 passed; failed: drc, slack, electrical

Every other check of the top passed, frozen (4 of 4 against release 1.0's boundary), clocks,
exceptions (the root registers' scan inputs among them), sdc, constrained, equivalence, gate
simulation, power (176.1 mW), drop (0.259%) and LVS. Hold +0.064 ns at the fast corner (release
1.0: +0.003 ns), setup at the typical corner +0.990 ns.

The misses and their causes:

- The PHY receive pins' setup is the delay cell's, which the one-session timing of the routed stage
  does not see; at release 1.0 these pins had about 0.17 ns of setup and +0.003 ns of hold.
- The recovery misses are the top's reset net from ``half_reset[4]`` to port buffer 1's registers,
  22 buffers deep under the 0.6 ns limit (4.35 ns of the 5.71 ns from the launching clk_sym edge to
  the clk_half edge); the routed repair does not take recovery checks.
- The NW.b faults lie in the row at 1,573.69 um, the lowest row of the pin windows, where the pin
  buffers stand one site apart and the blockages that close the windows keep the fill cells out of
  the gap, so two n-wells stand 0.48 um apart.
- The 23 slow edges are data nets that the routed repair left within its 12% margin by the flow's
  extraction.

The project's own checks on that layout (03:05 to 03:31) passed scan shift, the four-state check,
flat timing in shift mode at both corners and in the functional mode at the fast corner, the
floorplan measure and the fixed latency (626 clk_sym cycles for every byte, 9.5 clk_half at the
top). They failed flat setup in the functional mode at the slow corner (-0.146 ns at 43 endpoints,
the recovery paths above and the PHY receive paths), the crossing report on the same recovery
paths, the boundary check, the spare check at the top and, at first, the clock report, which
counted the spare flops' tied clock pins as sinks without a clock (mended in 5eafb5d and run again
at 03:34):

=========== ================== ================== ===================
clock       skew, slow         skew, fast         release 1.0, slow
=========== ================== ================== ===================
clk_sym     0.614 ns (fail)    0.294 ns           0.323 ns
clk_half    0.546 ns           0.309 ns           0.473 ns
clk_qtr     0.076 ns           0.031 ns           0.156 ns
=========== ================== ================== ===================

Latest insertion 3.922 ns at the slow corner (release 1.0: 3.941 ns). clk_sym against clk_half at
the crossing registers 0.505 ns at the slow corner (limit 0.5 ns) and 0.217 ns at the fast one;
host_clk 2.102 ns against the stated 2.2 ns.

The boundary check passed the PHY receive hold at the fast corner in both modes (at least +0.079 ns
in the functional mode, +0.214 ns in shift mode) and failed 170 partition pins at the slow corner:
the 48 PHY receive pins are driven by the top's port buffers, which the port buffering made
sg13g2_buf_1, and the scan and configuration inputs see up to 103 fF, most of it their own pin
capacitance in the partition's view, against the 20 fF that the check allows every pin.

The spare check passed the partition (41 groups, 410 cells, 1.34% of its cells, farthest row point
146.9 um) and failed the top: 69 groups, 690 cells, but the trunk row, blocked while the groups are
placed and open later, has a point 254.0 um from the nearest group.

``make density-measure``: channel density 0.741, 0.706, 0.760 and 0.704 (release 1.0: 0.695, 0.681,
0.683, 0.672), clock cells' 20 um windows 0.710 on average.

Second layout at 5e56674
------------------------

Two steps followed at the routed stage: every PHY receive delay cell becomes an sg13g2_buf_2
(752c83a), and the routed repair keeps 25% off the edge limit (5e56674). In a second clone of the
same commit the top was taken from its routed balance again (03:02 to 03:36), with the partition
and the earlier stages as in the first layout. The routed repair ended at +0.037 ns of setup and
+0.028 ns of hold by the flow's own extraction, and 48 delay cells were swapped.

``signoff run signoff/fec_top.toml`` on that layout, from 03:40, without ``--record``::

    FAIL  electrical   15 of 19 items passed
            fail slew/func/slow_1p08V_125C: 25 pins over; worst rebuffer22637/A 0.771 ns (at most 0.6)
    FAIL  slack        44 of 45 items passed
            fail setup/func/slow_1p08V_125C: -0.19498 ns, u_config.age_register[3]$_DFFE_PP0P_/Q to
                 u_arbiter.m_axis_tdata[16]$_DFF_P_/D; 34 of 17107 endpoints miss

The reset recovery now met with +0.006 ns, and the PHY receive paths came to -0.095 ns (from
-0.208 ns). The output path from the configuration engine's age register to the arbiter's output
register took the setup miss instead, and the net at rebuffer22637/A kept its 0.771 ns edge, which
the routed repair did not take at a 25% margin either. Every other check of that run that had
ended by 04:13 passed (frozen 4 of 4, clocks, exceptions, sdc, equivalence, gate simulation,
power, drop, routing), but LVS, which stopped with an error because that clone held no sign-off
of the partition to show that the macro is clean; its DRC had not ended when this record was
written. The flat clock report on the second layout, with the first layout's partition
parasitics, read the same skews as the first (clk_sym 0.613 ns, clk_half 0.547 ns, clk_qtr
0.074 ns at the slow corner, clk_sym against clk_half 0.505 ns), with the report of 5eafb5d copied
into that clone.

Not run: the release bars of the top, which admit nothing open; the own checks and the hand-off on
the second layout.

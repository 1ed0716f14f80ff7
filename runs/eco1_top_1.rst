First ECO of the routed top for release 1.1
===========================================

``eco1_top_1`` applied the ECO of commit f88e768 to the routed top of release 1.0, rebuilt from
1abf934 byte for byte (the start database matches the release run's in size and content), and ran
the sign-off command on the frozen, slack, electrical and clocks checks, ``make boundary-check`` on
the sign-off's extraction, and ``make handoff`` with ``make handoff-timing``. The ECO took 35
minutes on 8 threads, most of it in the routed repair.

Before it, three ways of repairing the slow nets were tried on the database with the partition pin
buffers in place, each in a scratch session:

============================================ =================================================
repair                                       outcome
============================================ =================================================
repair_design, cells free                    1,461 cells resized and 2,116 buffers; 208
                                             released cells moved to make room (the frozen
                                             table forbids it); detailed routing took 32
                                             minutes; setup -0.275 ns, hold -0.012 ns (flow)
repair_design, released cells locked         3,395 buffers; the route left 3,790 violations
                                             after 8 iterations; setup -0.709 ns (flow)
drivers grown in place, then the routed      644 drivers grown where the free sites to their
repair with every cell locked                right allowed; the routed repair then buffers in
                                             rounds, undoing those that the route can't close
============================================ =================================================

The third is the ECO of f88e768. The routed repair ended on its last turn of limits with 441 pins
over 0.6 ns in the flow's extraction::

    [INFO RCX-0911] Round 40 kept: setup slack 0.130, total 0.000, hold slack 0.062, pins at or over limits 586.
    eco1: final slow setup 0.130 hold 0.150
    eco1: final fast setup 1.207 hold 0.062
    eco1: final slew violations 441

Sign-off (``--only frozen,slack,electrical,clocks``)::

    FAIL  frozen       7 of 8 items passed, 114 s
            fail listed: 1 frozen.except names that match no change: eco1_*
    FAIL  electrical   11 of 19 items passed, 153 s
            fail slew/func/slow_1p08V_125C: 1140 pins over; worst eco1_wire34954/A 2.129 ns (at most 0.6)
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst rebuffer26522/Y 333.2 fF (at most 300)
    FAIL  slack        44 of 45 items passed, 153 s
            fail setup/func/slow_1p08V_125C: -0.018834 ns (at least 0), u_port1/stat_erasures[3] to
            u_config.stat_erasures_q[8]$_DFF_PP0_/D
    PASS  clocks       13 of 13 items passed, 381 s

Diagnosis
---------

- Frozen: no released cell moved, none was removed, and the clock trees, logic, ports, pins and
  outline are as released. Added cells break no kept item, so the exception for them matched
  nothing and failed by itself.
- Setup: the failing path leaves ``u_port1/stat_erasures[3]`` through four sg13g2_buf_2 repeaters
  that the routed repair put between the pin and its new buffer, where the wire went round in the
  strip above the partitions, and then an sg13g2_inv_1 that drives 176 fF with a 1.10 ns edge. The
  flow's extraction had read the path at +0.13 ns, the same gap between the two extractions that made
  release 1.0's routed repair aim at 0.7 ns.
- Partition pins (``make boundary-check``): PHY receive hold +0.043 ns (func) and +0.155 ns (shift)
  at the fast corner, every pin over +0.030 ns. 98 of 168 outputs over 20 fF, most of them on nets
  where the repair had put repeaters between pin and buffer, up to 207 fF. 163 of 256 inputs slower
  than 0.071 ns, most at 0.07 to 0.09 ns from sg13g2_buf_4 placed 40 to 60 um off across the strip.
- Hand-off: ``make handoff-timing`` read the top's func setup at -0.019 ns and hold at +0.043 ns,
  the sign-off's figures to the printed digit.

Fixes (f8cbcd7, e441249, e6c9636)
---------------------------------

- a second routed repair call goes on from the first's last turn
- the repair aims at 0.3 ns of setup in the flow's extraction
- the frozen table has no exception
- the nets between partition pins and their buffers are kept from the repairs, and north inputs
  get sg13g2_buf_8

What was not run: the remaining sign-off checks (DRC, LVS, antennas, IR drop, equivalence and the
rest) and the project's other own checks, which ``make signoff`` runs.

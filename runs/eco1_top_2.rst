Release 1.1 ECO of the routed top, 1.0 against 1.1
==================================================

``eco1_top_2`` is the ECO of commit e6c9636 as ``make signoff`` ran it from a clean clone
(``signoff_make_6.rst``). The release 1.0 top that it starts from was rebuilt in the same run and
came out with the placement of the 1.0 release run, cell for cell. The ECO took 70 minutes on 8
threads, 55 of them in the two calls of the routed repair::

    eco1: 408 partition pin buffers, released drivers kept at u_port0/rst_half_n, ... u_port3/rst_sym_n
    eco1: 7561 slow pins, 2300 drivers, 1742 could grow, 646 grown in place to 0.50 ns
    eco1: repair call 1, slew violations 282
    eco1: repair call 2, slew violations 103
    eco1: final slow setup 0.171 hold 0.152
    eco1: final fast setup 1.245 hold 0.062

The ECO's sign-off (``fec_top_eco1``) passed every check but electrical, which failed on the 0.6 ns
edge limit alone::

    FAIL  electrical   13 of 19 items passed, 246 s
            fail slew/func/slow_1p08V_125C: 600 pins over; worst rebuffer23313/A 1.734 ns (at most 0.6)
            fail slew/func/typ_1p20V_25C: 67 pins over; worst _27429_/A2 1.091 ns (at most 0.6)
            fail slew/func/fast_1p32V_m40C: 18 pins over; worst _27429_/A2 0.8102 ns (at most 0.6)
    PASS  frozen       7 of 7 items passed, 849 s
    SIGNOFF FAIL fec_top_eco1 (not signed off): 30 passed; failed: electrical; not applicable: rebuilt, faults, record

Before and after
----------------

Release 1.0 figures are from ``signoff_make_5.rst`` and from the project's checks run on that
sign-off's layout and parasitics. The boundary check, new with this release, was seen to fail there
as it must: 376 pins outside at the slow corner (125 outputs, 251 inputs) and 25 PHY receive pins
under +0.030 ns in the functional mode at the fast corner. Release 1.1 figures are from ``signoff_make_6.rst``. Nets over
0.6 ns are counted on the sign-off's layout and slow-corner parasitics with the ECO's constraints.

=============================================== ============================ ============================
figure                                          1.0 (1abf934)                1.1 (e6c9636)
=============================================== ============================ ============================
PHY receive hold, fast, func: port 0, 1, 2, 3   +0.019, +0.019, +0.003,      +0.052, +0.052, +0.054,
                                                +0.030 ns                    +0.043 ns
PHY receive hold, fast, shift: port 0, 1, 2, 3  +0.133, +0.133, +0.117,      +0.168, +0.168, +0.170,
                                                +0.144 ns                    +0.160 ns
worst setup of the top, slow, func              +0.055 ns, u_port0/          +0.081 ns, half_reset[0]
                                                stat_corrected[4]            to u_port0/rst_half_n
worst hold of the top, fast, func               +0.003 ns                    +0.043 ns
nets (pins) over 0.6 ns, slow                   2,756 (9,204), worst 2.13 ns 243 (600), worst 1.73 ns
partition outputs over 20 fF, slow              125 of 168, up to 501 fF     98 of 168, up to 204 fF
partition inputs slower than 0.071 ns, slow     251 of 256, up to 1.19 ns    46 of 256, up to 0.52 ns
clock slew, typical                             70.5 ps                      71.6 ps
flat clock skew, slow: clk_sym, clk_half,       0.323, 0.473, 0.156 ns       0.368, 0.471, 0.144 ns
clk_qtr
flat clock skew, fast                           0.162, 0.263, 0.094 ns       0.182, 0.267, 0.091 ns
latest insertion, slow                          3.936 ns                     3.941 ns
clk_sym against clk_half and clk_qtr, slow      0.285, 0.258 ns              0.297, 0.268 ns
IR drop, VDD and VSS                            0.317%, 0.262%               0.314%, 0.261%
power, typical, workload                        176.2 mW                     176.5 mW
=============================================== ============================ ============================

The frozen check against the 1.0 routed top: ports, pins, pin order, outline, clock tree, logic
and placement unchanged, with cells_added 2,632, cells_removed 14, cells_resized 845, cells_moved 0
and nets_rerouted 8,783. The 14 removed cells are fill cells; no logic cell was removed.

Hand-off timing against the sign-off
------------------------------------

``make handoff`` and ``make handoff-timing`` ran in the clone of the run (5 minutes together), with
the ECO's variant and constraints for the top. Worst setup and hold in ns, hand-off (sign-off);
the 1.0 hand-off figures are those of ``signoff_make_5.rst``, from the router's extraction and
constraints resolved on the netlist alone:

======================= =================== =================== =================== ===================
level, mode, corner     1.0 setup           1.0 hold            1.1 setup           1.1 hold
======================= =================== =================== =================== ===================
fec_port func slow      +0.433 (+0.491)     +0.334 (+0.327)     +0.491 (+0.491)     +0.327 (+0.327)
fec_port func typ       +1.519 (+1.519)     +0.207 (+0.206)     +1.519 (+1.519)     +0.206 (+0.206)
fec_port func fast      +1.748 (+1.744)     +0.125 (+0.124)     +1.744 (+1.744)     +0.124 (+0.124)
fec_port shift slow     +16.228 (+16.265)   +0.334 (+0.327)     +16.265 (+16.265)   +0.327 (+0.327)
fec_port shift typ      +17.524 (+17.522)   +0.210 (+0.206)     +17.522 (+17.522)   +0.206 (+0.206)
fec_port shift fast     +17.939 (+17.937)   +0.134 (+0.131)     +17.937 (+17.937)   +0.131 (+0.131)
fec_top func slow       +0.084 (+0.055)     +0.152 (+0.173)     +0.081 (+0.081)     +0.185 (+0.185)
fec_top func typ        +1.382 (+1.376)     +0.057 (+0.073)     +1.339 (+1.339)     +0.118 (+0.118)
fec_top func fast       +1.952 (+1.950)     -0.004 (+0.003)     +1.918 (+1.918)     +0.043 (+0.043)
fec_top shift slow      +12.011 (+11.991)   +0.174 (+0.179)     +11.403 (+11.403)   +0.185 (+0.185)
fec_top shift typ       +14.952 (+14.935)   +0.118 (+0.114)     +14.616 (+14.616)   +0.118 (+0.118)
fec_top shift fast      +16.643 (+16.621)   +0.059 (+0.059)     +16.444 (+16.444)   +0.045 (+0.045)
======================= =================== =================== =================== ===================

The 1.1 sign-off figures are the worst of setup, output setup and recovery, and of hold, output
hold and removal, of each mode and corner in the sign-off report.


Diagnosis of what is left
-------------------------

- Slow nets: the 243 nets left over 0.6 ns have drivers in full rows, where no larger cell fits in
  place, and lie where the routed repair could not place or route another buffer without a
  detailed-route violation that it then undid. Growing them would move released cells. The limit
  belongs in the top's own flow from placement on, at the next rebuild.
- Partition outputs: the buffer of each north output stands 40 to 60 um off, above the strip that
  is kept free of cells for the partitions' wires, and in that strip the wire from the pin detours
  where the tracks are taken, to 50 to 204 fF on 70 pins. Routing those nets first with a length
  bound, or a small opening in the strip beside each pin, are the next steps.
- Partition inputs: the 12 reset pins stand under the buffer SRAMs, where only the full trunk row is
  within reach, and keep their released drivers (0.07 to 0.52 ns). The other slow inputs are
  up_data and scan pins at 0.07 to 0.23 ns from their sg13g2_buf_8, on wires that detour alike.
- Clocks: the clock tree is unchanged, but 215 registers grew from sg13g2_sdfrbpq_1 to
  sg13g2_sdfrbpq_2, whose clock pin loads the leaves more. clk_sym's skew rose by 0.045 ns, within
  the record's 2% of the period.
- The top's worst setup now ends at the reset pin ``u_port0/rst_half_n``, one of the pins that keep
  their released driver.

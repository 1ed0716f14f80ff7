fec_top, trees balanced on the routed wires
===========================================

The flat clock figures of ``top_final_5`` missed at the slow corner (clk_half skew 0.821 ns,
clk_sym 0.616 ns, clk_sym against clk_half 0.520 ns), and shift mode missed hold across the
partition boundary by 0.160 ns. The runs ``top_route_7`` to ``top_route_9`` found three causes and
moved the balance to the routed database. Figures are from the flow's log unless the sign-off report
is named.

Causes
------

Cut resistance. The platform's RC settings give each cut 2 ohm, a tenth of the technology LEF's
20 ohm, which the sign-off's extraction takes. Every estimate before routing and the flow's own
extraction therefore priced wires with many cuts too fast. ``flow/set_rc.tcl`` now sets the LEF's
values in every stage.

Estimates of the top's tree. Per stage, the global-route estimate and the sign-off's extraction
agreed on the trunk but not on the top's own tree, whose long nets the global route priced at up to
twice their extracted capacitance (slow corner, ``top_route_7``)::

    net of                  global route          sign-off extraction
    clkbuf_1_0_0 (1.6 mm)   0.265 pF  0.186 ns    0.163 pF  0.172 ns
    clkbuf_2_0_0            0.105 pF  0.429 ns    0.061 pF  0.225 ns
    clkbuf_5_2_0            0.056 pF  0.297 ns    0.048 pF  0.217 ns
    register at the end               3.695 ns              3.356 ns

Balanced on those estimates, the top's registers came out about 0.6 ns ahead of the partitions'
after routing, and every partition input failed hold by up to 0.24 ns (sign-off of
``top_route_7``, 48 endpoints at each corner).

Shift mode. The balance put its delay behind the clock muxes, so the divider's clock-to-output
delay, which the functional branches of clk_half and clk_qtr carry ahead of their muxes, became skew
between the partition pins when clk_scan enters all three muxes.

Fix
---

The delay is split at the muxes: ahead of each mux's functional input, clk_sym's matched delay and
the divider's outputs are brought to one arrival, and behind the muxes every branch is brought to one
delay from its mux input, so both modes balance. The balance after global routing was taken out.
After detailed routing, ``flow/top_routed_balance.tcl`` extracts the routed wires, sizes a chain of
delay cells for each early branch, routes the chains and measures again, in up to four rounds, then
sets host_clk from the new clk_half arrival. Routing moves a chain's effect by up to 0.2 ns, which the
later rounds take out (``top_route_9``)::

    balance: round 1  trunk clk_sym 2.995  clk_half 2.948  clk_qtr 3.342  tree clk_sym 3.104  clk_half 3.269
    balance: round 4  trunk clk_sym 3.411  clk_half 3.386  clk_qtr 3.342  tree clk_sym 3.430  clk_half 3.294
    balance: host_clk 0.129 ns needed, 1 cells for 0.121 ns, now at 2.643 ns, aim 2.642 ns

======================================= =========== =========== ===========
figure, slow corner                     top_final_5 top_route_7 top_route_9
======================================= =========== =========== ===========
top clk_sym registers, mean             3.92 ns     3.36 ns     4.13 ns
partition clk_sym registers, pin + view 4.12 ns     4.47 ns     4.11 ns
hold at the partition inputs (sign-off) met         -0.243 ns   -0.042 ns (fast)
======================================= =========== =========== ===========

``top_route_9`` also showed that the flow's sessions computed the PHY receive budget before the
parasitics were read, which priced it 1.2 ns too tight and undid every round of the routed repair.
The constraints now take the block's arrival at the reference register, and the repair and the
project's timing script read them after the parasitics. Flat clock figures of these runs were not
taken; the next run's are in the README.

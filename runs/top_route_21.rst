Crossings inside the partitions, and the top balanced to the partitions' mean arrival
=====================================================================================

``make signoff`` at commit b854a54 left flat hold in the functional mode at the fast corner
0.012 ns short at 25 endpoints (``runs/signoff_make_1.rst``). The pending list put the misses at the
top's reset copies. That was wrong: all 25 are clk_sym to clk_half crossings inside partition 0,
and the same paths led at the slow corner with +0.026 ns. ``port_route_8`` and ``top_route_18`` to
``top_route_21`` took the miss out at commit 3140e1a. They are partial runs on the working tree:
the sign-off command ran parasitics, slack, electrical and clocks on the top (and on the partition
its sdc check too), and the project's flat timing and clock report read the routed top with the
partition's parasitics of its own flow, scaled 1.12 and 0.88 as in the partition's views.

Cause
-----

The worst path, from the flat report of the make signoff run (fast corner, derated)::

    Startpoint: u_port0/u_deinterleaver.pair_odd_address_q[6]$_DFF_PN0_ (clocked by clk_sym)
    Endpoint: u_port0/u_deinterleaver.odd_address_q[6]$_DFF_PN0_ (clocked by clk_half)
      0.858 ^ clk_sym_trunk_u_port0/X        launch, at the partition's clk_sym pin
      1.470 ^ .../pair_odd_address_q[6]/CLK
      1.075 ^ clk_half_trunk_u_port0/X       capture, at the partition's clk_half pin
      1.670 ^ .../odd_address_q[6]/CLK
     -0.012   slack (VIOLATED)

Two things reach the partition's crossing registers that the partition, timed alone with its
three clocks at one pin arrival, does not see.

1. The top balanced each trunk to the partition's register arrival, which it took as the midpoint
   of the earliest and latest register in the partition's timing view. For clk_half the midpoint
   lay 0.13 ns below the mean at the slow corner, so the top brought clk_half to every partition
   later than clk_sym: by 0.29, 0.23, 0.11 and 0.13 ns at partitions 0 to 3 (slow), and by 0.12,
   0.09, 0.03 and 0.04 ns (fast), read flat at ``top_route_15``.

   ========= ========================== =====================================
   clock     midpoint of the view, slow mean register arrival, slow (new file)
   ========= ========================== =====================================
   clk_sym   1.448 ns                   1.425 ns
   clk_half  1.249 ns                   1.378 ns
   clk_qtr   1.393 ns                   1.441 ns
   ========= ========================== =====================================

2. The three trunks part at the root, so the 5% on-chip variation of each trunk (0.9 ns at the
   fast corner, 2.2 ns at the slow one) falls on each crossing, up to 0.1 ns of hold at the fast
   corner, and the four partitions' pins spread around the balanced mean.

Fix
---

- The partition's layout writes each clock's mean register arrival beside its timing views, one
  file a corner (``flow/write_abstract.tcl``), and the top's balance reads it
  (``flow/top_clock_balance.tcl``).
- The partition's functional constraints give hold at every crossing between two of its clocks an
  uncertainty of 0.39, 0.27 and 0.2 ns at the slow, typical and fast corners: the clocks' own
  0.05 ns, a tenth of the top's trunk budget of 2.4 ns, and a pin spread of 0.1 ns, scaled by the
  trunks' corner ratios (specification, section Hold at crossings inside a partition).

With the means in place, ``top_route_18`` put the top's registers at 4.0 ns and host_clk at
2.557 ns (slow), over the specification's 3.7 and 2.2 ns. The tree step had sized its delay cells
on placement estimates that read the bare clk_sym trunk at 2.466 ns, where the same database read
afterwards gave 2.110 ns, and the routed balance only adds delay, so every branch followed the
latest. The routed balance now takes those cells out, puts a buffer beside each clock mux ahead of
the top's own tree (bare, the mux drove trunk and tree on one net and every branch came 0.37 ns
slower, ``top_route_19``), sizes host_clk's chain again when the first one lands more than 0.05 ns
off its aim, and strengthens a late leaf's buffers up to its clock gate (``top_route_21``).

Results
-------

======================================= =============== =============== =============== ===============
figure                                  b854a54 (make)  top_route_18    top_route_20    top_route_21
======================================= =============== =============== =============== ===============
flat hold, func, fast                   -0.012 ns (25)  +0.057 ns       +0.073 ns       +0.075 ns
flat hold, func, slow                   +0.026 ns       +0.251 ns       +0.216 ns       +0.247 ns
flat setup, func, slow                  +0.155 ns       +0.049 ns       +0.144 ns       +0.095 ns
flat hold, shift, fast / slow           +0.019 / +0.134                 +0.073 / +0.216 +0.075 / +0.247
top registers, slow (balance log)       3.70 ns         4.03 ns         3.68 ns         3.68 ns
host_clk pin latency, slow / fast       2.290 / 0.949   2.557 (log)     2.076 / 0.855   2.076 / 0.855
sign-off setup / hold of the top        +0.155 / +0.039 +0.021 / +0.017 +0.144 / +0.003 +0.095 / +0.003
flat clk_half skew, slow / fast         0.709 / 0.362                   0.803 / 0.508   0.752 / 0.512
flat crossing clk_sym to clk_half, slow 0.449 ns                        0.331 ns        0.330 ns
======================================= =============== =============== =============== ===============

The first column's top registers are ``top_route_15``'s, by its balance log; its other figures are
from the make signoff run. ``top_route_19`` (cells taken out, no buffer at the mux) put the registers at 3.94 ns and host_clk at
2.550 ns, by the routed balance's log, and was not timed. The partition of these runs,
``port_route_8``, passed the sign-off's parasitics, slack, sdc, clocks and electrical checks with
setup +0.491 ns (``u_key_equation.busy`` to ``delta[3]``) and hold +0.124 ns at the fast corner.
Empty cells were not measured.

Open
----

clk_half's skew read flat at the slow corner is 0.752 ns against 0.6 ns. The late sinks are the
descriptor entries of port buffer 2 (4.05 to 4.15 ns before the last change), behind clock gates
whose registers lie far apart: the buffer after one gate drives 0.22 pF of wire to six leaves, and
strengthening the buffers ahead of the late leaves took only 0.05 ns off. The earliest sinks are
port buffer 3's descriptor entries at 3.35 ns. The top's sign-off hold at the fast corner is
+0.003 ns, at ``phy2_rx_symbol[0]`` into partition 2.

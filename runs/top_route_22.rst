Strengthened clock buffers kept within reach of their registers
==================================================================

``make signoff`` at commit 3140e1a failed the top's sign-off on one item, clock slew at the typical
corner: 223.7 ps against 150 ps at four register clock pins of port buffer 2, in both modes
(``runs/signoff_make_2.rst``). ``top_route_22`` and ``top_route_23`` are reruns of the top's ECO
stage on that run's routed database (the stage before it, the partition and its views are those of
the 3140e1a run, byte for byte), each followed by the sign-off command on parasitics, slack,
electrical and clocks and by the project's flat clock report and flat timing on the sign-off's
extraction.

Cause
-----

The routed balance makes the buffers above late clk_half registers stronger (the leaf trim of
``runs/top_route_21.rst``) and legalizes only the changed cells. The top's rows are full around the
port buffers, so a buffer that grows no longer fits where it stood, and the legalizer put it at the
nearest free place. In the ECO log of the 3140e1a run::

    On the routed layout 3 cell(s) moved over 12 rows, clkbuf_leaf_23__00685_ by 230.5 um, since
    no place was free nearer.

``clkbuf_leaf_17__00685_``, made sg13g2_buf_16, landed at y = 1738.8 um, 170 um from its registers at
y = 1568.7 um, and drove them over that wire: 223.7 ps of slew at the typical corner.

Fix (f8e78d8)
-------------

After legalization, every buffer that the trim made stronger and that stands more than 10 um from
its old place goes back there one drive step weaker (buf_16 to buf_8 to buf_4, never below the drive
it had) and is legalized again, up to four rounds (``settle_resized`` in
``flow/top_routed_balance.tcl``). The ECO log of ``top_route_23``::

    balance: clkbuf_leaf_17__00685_ moved 183.5 um as sg13g2_buf_16, back to its place as sg13g2_buf_8
    balance: clkbuf_2_3__f__00685_ moved 195.1 um as sg13g2_buf_16, back to its place as sg13g2_buf_8
    balance: clkbuf_leaf_23__00685_ moved 230.5 um as sg13g2_buf_8, back to its place as sg13g2_buf_4
    ...
    balance: clkbuf_leaf_23__00685_ moved 229.6 um as sg13g2_buf_4, back to its place as sg13g2_buf_2
    balance: clkbuf_2_3__f__00685_ moved 50.9 um as sg13g2_buf_4, back to its place as sg13g2_buf_2

Nine of the 32 strengthened buffers went back a step or more; three of them to their old drive.

``top_route_22`` also applied the step to the drivers of nets across the partition row; two of them
went back to their old drive (sg13g2_inv_1, sg13g2_buf_4). Those drivers serve 1.5 mm nets, where
20 um of displacement costs nothing, so ``top_route_23`` and the committed flow leave them where the
legalizer puts them, as before.

A second pass (3a8aabc) measures the top's leaves again after the trim and delays those more than
0.05 ns below max(mean - 0.2 ns, latest - 0.5 ns), since the first pass measured them before the
buffers above them grew. In ``top_route_23`` it found none (clk_half: mean 3.748 ns, latest
3.981 ns, none below 3.498 ns).

Results
-------

============================================ ================ ================ ================
figure                                       3140e1a (make)   top_route_22     top_route_23
============================================ ================ ================ ================
sign-off clock slew, typical, worst pin      223.7 ps (FAIL)  70.5 ps          70.5 ps
sign-off setup / hold of the top             +0.073 / +0.009  +0.079 / +0.006  +0.055 / +0.003
flat clk_half skew, slow / fast              0.537 / 0.347    0.651 / 0.405    0.473 / 0.263
flat clk_sym skew, slow / fast               0.331 / 0.168    0.328 / 0.165    0.327 / 0.167
flat crossing clk_sym to clk_half, slow      0.283            0.297            0.285
host_clk pin latency, slow                   2.122            2.122            2.122
flat func hold, fast / slow                  +0.041 / +0.178  +0.053 / +0.173  +0.059 / n.r.
flat func setup, slow                        +0.138           +0.111           n.r.
flat shift hold, fast / slow                 +0.041 / n.r.    +0.053 / +0.173  n.r.
============================================ ================ ================ ================

n.r.: not run on that layout. ``top_route_23`` is the committed flow; ``make signoff`` at the
commit that follows it runs every check on it from a clean checkout (``runs/signoff_make_4.rst``).

Weaknesses found
----------------

- The two reruns apply the same clock steps, yet their routes of one gated tree's net
  (``clknet_0__00685_``, write data of port buffer 2) differ, since later steps of the ECO reroute
  neighbours. In ``top_route_22`` the sign-off's extraction puts 1.59 kohm between its driver and
  ``clkbuf_2_4__f__00685_``; the flow's extraction of ``top_route_23`` puts 0.34 kohm there. The
  registers behind it came at 4.118 ns (slow) and clk_half's skew at 0.651 ns, over the 0.6 ns
  allowed. The skew at sign-off therefore depends on how that route falls, which the flow's
  extraction does not price as the sign-off's does; ``top_route_23`` passes with 0.127 ns to spare.
- The flow reads the top's earliest clk_half register at 3.498 ns where the sign-off's extraction
  reads 3.464 ns, so the second pass of the trim saw nothing to delay.
- Hold at the fast corner from ``phy2_rx_symbol[2]`` into partition 2 is +0.003 ns at sign-off
  (+0.009 ns at 3140e1a). The routed repair reads +0.021 ns there and holds it, since more delay on
  that input would cost setup slack below the repair's 0.7 ns margin.

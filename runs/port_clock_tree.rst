fec_port, clock tree settings
=============================

The placed partition of ``port_trial_3`` was taken through the tree builder several times in a
session of its own, without timing repair, to find why the first tree (``port_cts_trial``) was deep,
large and skewed. Each trial changed one setting and was read from the builder's report and the
arrivals at the SRAM clock pins.

Buffers and levels of clk_sym
-----------------------------

clk_sym reaches 481 clock gates and 358 free registers. 476 of the gates clock 3 to 8 registers
each, which the synthesis inferred for register banks that load with an enable. Two settings made
the tree deep and large:

* ``CTS_BUF_DISTANCE = 100``, which the builder raised to 151.2 um, put a repeater on
  every 151 um of every branch. On a die 1,500 um high that alone gave 21 to 27 levels.
* Each gate is an ``sg13g2_slgcp_1``, which cannot drive its registers at the 84 ps leaf slew the
  builder aims at, so every gated group gets one leaf buffer of its own. Marking the small gates as
  leaves of the tree removed those 470 buffers, but left a clock-pin slew of 1.15 ns behind one gate,
  so the leaf buffers stay.

Without the buffer distance the tree has a third of the levels and half the buffers. The leaf
buffers behind the gates are the price of gating banks of 3 to 8 registers. A minimum bank width
for gating in synthesis would remove most of them, which is a matter for synthesis.

SRAM branch of clk_half
-----------------------

Without a skew bound the builder spends skew where it helps setup. It gave the three SRAM clock pins
a short branch of their own, 0.8 to 0.9 ns ahead of their input registers, because the read data
path (6.6 ns clock-to-output) gains from an early SRAM clock. A skew bound of 0.2 ns on the
tree builder, which is the router's own option and is set in ``tools/layout.mk``, stops that. The flow
then also takes the SRAM clock pins off the clock net before the tree is built
(``flow/cts_prepare.tcl``) and connects each SRAM to the free-running leaf net that clocks most of
its input registers and has room for two more pins under the fanout limit of 8
(``flow/cts_repair.tcl``). Gated leaves are never taken.

Results
-------

Estimated wires, slow corner, trees alone:

=============================== ============ ============ ============ ===========
setting                         clk_sym      clk_sym      clk_half     clk_qtr
                                buffers      levels       skew (ps)    skew (ps)
=============================== ============ ============ ============ ===========
first tree (distance 100)       1,730        27           860          16
no buffer distance              764          8            898          20
and a skew bound of 0.2 ns      708          9            191          52
and SRAMs on their leaf nets    715          9            197          38
=============================== ============ ============ ============ ===========

In the last row the SRAM clock pins arrive at 1.52 to 1.63 ns against 1.46 to 1.63 ns for the other
clk_half registers.

One latency for the three trees
-------------------------------

After the trees are built, clk_qtr arrives about 0.4 ns before clk_sym and clk_half. The flow puts
``sg13g2_buf_4`` cells at the root of each earlier clock, one at a time, until its mean register
arrival is within half a buffer delay of the latest clock. The partition's first full run took
three such buffers on clk_qtr and one on clk_sym.

fec_port, first clock tree
==========================

The placed partition of ``port_trial_3`` was taken through the flow's clock tree step once, with the
settings as they stand (``CTS_CLUSTER_SIZE = 8``, ``CTS_BUF_DISTANCE = 100``), to see what the next
round must change. No setting was changed after it.

========== ======== ================ ========= ======== ==========
clock      sinks    latency (ns)     skew (ps) buffers  levels
========== ======== ================ ========= ======== ==========
clk_sym    3,352    1.845 to 1.939   94        1,730    27
clk_half   914      1.067 to 1.926   860       376      26
clk_qtr    298      1.092 to 1.108   16        68       16
========== ======== ================ ========= ======== ==========

The clk_half skew is between the SRAMs and the registers that drive them. The tree builder clocks
the three SRAMs on a branch of their own, 1.0 ns ahead of their input registers::

   2.01 source latency u_deinterleaver.odd_write_data_q[4]$_DFF_PN0_/CLK ^
  -1.01 target latency u_deinterleaver.u_sram_odd.u_macro/A_CLK ^
   1.28 setup skew

That breaks the plan's rule that every SRAM input comes from a register on the SRAM's own branch of
the tree, and the 0.6 ns skew limit. The SRAM clock pins must join the register tree, for example by
taking them off the clock net before the tree is built and hanging them on the leaf buffer of their
registers after it.

clk_sym has a buffer for every two sinks and 27 levels. Whether ``CTS_BUF_DISTANCE`` drives that is
open. The insertion delay is within the 5.1 ns budget at every clock.

After the tree the flow's repair left stat_failed at -0.526 ns, because the constraints were not
read again once the clocks were propagated, so the port budgets still counted from an ideal clock.
It also reported 1,402 hold endpoints and could not repair them all (RSZ-0064).

Not checked
-----------

Routing, the fast corner and the effect of the SRAM branch on hold at the SRAM inputs were not
looked at.

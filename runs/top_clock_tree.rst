fec_top, clock tree with the H trunk
====================================

The top's clock tree step was built up over six runs on the netlist of 31,505 cells (8,069
registers). The first two ran against the placed partition's abstract, the rest against views
written from the partition's trial routed database (one session a corner, clocks propagated,
extracted wires). All figures here are estimates on placement wires, and those across the
partition boundary rest on an abstract.

Structure
---------

The stock tree builder makes only the top's own trees. Before it runs, the partitions' clock
pins, the SRAM clock pins, the host_clk buffer and every sink on the clk_sym pin but the matched
delay are taken off their nets (``flow/top_cts_prepare.tcl``). Afterwards
``flow/top_cts_repair.tcl`` puts them back:

- the divider, the root synchronizer and the scan lockup latch after them on the clk_sym pin,
- each SRAM on the leaf net that clocks most of its input registers,
- each partition's three clock pins on an H trunk of placed buffers: a root buffer beside each
  clock mux, a stem down the centre gap to the row above the partitions, a bar to a node between
  each pair of partitions, and a tap beside each pin, a repeater at most every 450 um,
- host_clk on the clk_half mux.

The three trunks are alike, so a partition's pins see the same trunk delay on each clock. Delay
cells then bring every tree to one register arrival, the latest of the top's own trees and the
partitions' registers (pin arrival plus the min and max clock tree paths of the partition's
Liberty view). host_clk gets the same aim less the bridge's assumed 1.5 ns.

Runs
----

======== ================================================ ============ ============= ==========
run      change                                           partition    top trees     slow setup
                                                          pins (ns)    (ns)          (ns)
======== ================================================ ============ ============= ==========
cts_1    stock tree, trunk added after it                 failed       6.8 (clk_half)
cts_2    root registers off the pin during the tree       6.79         6.80 to 6.88  -4.445
cts_3    placed views replaced by routed trial views      5.2          5.17 to 5.23  -2.692
cts_4    every sink on the pin but the matched delay off  2.14 to 2.20 3.44 to 3.68  -1.257
cts_5    no lockup latch ahead of the root registers      2.09 to 2.27 3.38 to 3.44  +0.308
cts_6    one aim for all trees, delay cell nearest to it  2.61 to 2.85 3.88 to 4.00  +0.014
======== ================================================ ============ ============= ==========

In ``cts_1`` the builder counted the divider as a clk_sym sink and delayed it with the rest of the
clk_sym tree, which put every divided clock behind it::

   6.81 source latency g_buffer[0].u_buffer.read_stage2[8]$_DFF_PP0_/CLK ^
  -4.78 target latency g_buffer[0].u_buffer.g_head[0].u_gate.u_cell/CLK ^

It also hung the host_clk output buffer on a leaf of the clk_half tree. In ``cts_2`` a scan
lockup latch was left on the pin, 1.2 mm from it, and the builder strung 20 buf_1 ahead of it and
7 inverters ahead of the matched delay, 3.5 ns in all::

     clkbuf_4_1_0_clk_sym sg13g2_buf_1 A
      clkbuf_5_1_0_clk_sym sg13g2_buf_1 A
      ...
                            clkbuf_leaf_1_clk_sym sg13g2_buf_2 A
                             scan_lockup_0_1 sg13g2_dllrq_1 GATE_N

The latch is now moved beside the root cells and waits off the net with them. The placed view of
``cts_3`` gives the partition's clk_sym pin the 3.2 pF of all its register pins, since it has no
tree yet, and the trunk's last buffer took 1.66 ns to drive it; the views of a built tree give
7 to 17 fF.

In ``cts_4`` one path failed by 1.26 ns: the scan chain entered the root registers through a lockup
latch clocked by the tree, which launches half a cycle after a tree register and reaches a register
clocked 3 ns earlier. The scan inputs are timed in the functional mode too::

   scan_lockup_0_0/GATE_N (sg13g2_dllrq_1)         6.179
   u_clock_reset.divider_history[2]$_DFF_P_/SCD    6.550 arrival, 5.293 required, -1.257

Moving the root registers to the head of their chain broke the scan_in budget instead, because the
constraints give all scan inputs one mean arrival, that of the tree. ``flow/top_scan_stitch.tcl``
now takes the latch out, and the register before the run drives it directly with a whole cycle
less the tree's latency.

Results of cts_6
----------------

=========== ============================================== ===============
clock       arrival at the slow corner (ns)                delay cells
=========== ============================================== ===============
clk_sym     pins 2.608, registers 3.920, top tree 4.001   2 trunk, 1 tree
clk_half    pins 2.853, registers 4.015, top tree 3.883   2 trunk, 1 tree
clk_qtr     pins 2.806, registers 3.993                   1 trunk
host_clk    pin 2.445, aim 2.460                          3
=========== ============================================== ===============

After the constraints were read again with the tree built, the repair left setup +0.014 ns and
hold +0.167 ns at the slow corner, hold +0.050 ns at the fast one, and the shift mode met hold by
+0.167 and +0.050 ns. It put in 1,733 hold buffers, most of them at the SRAM inputs and on the paths
from the root synchronizer into the tree.

Not checked
-----------

Routing, extracted timing and the clock report at the fast corner; the partition registers'
arrivals are the view's clock tree paths, not a flat measurement.

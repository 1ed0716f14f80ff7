fec_top, global route without overflow
======================================

The top with the clock tree of ``runs/top_clock_tree.rst`` was globally routed five times against
the partition's trial routed views. A gcell edge counts as overflowing when it carries more wires
than it has free tracks. The router also reports how far its edges exceed the capacity less the
layer adjustment of 0.3, which only steers it.

Causes
------

The congestion report placed the overflow in three kinds of spot, each with wires of the nets named
below::

   violation type: Horizontal congestion
     srcs: net:clk_half_trunk_east net:clk_qtr_trunk_east net:clk_sym_trunk_east_repeater2
           net:g_buffer\[2\].u_buffer.memory_address\[0\] ...
     comment: capacity:21 usage:32 congestion:11
     bbox = (3499.2000, 1562.4000) - (3506.4000, 1569.6000)

- the strip between a partition and its lower buffer SRAM, at the ends of the SRAM pair, where the
  wires of the partition's north pins turn sideways towards the gaps between the SRAM pairs and
  meet the cells placed in the strip,
- the tile row that the partitions' top edge cut: their abstract blocks Metal1 to Metal5 below the
  edge, and a tile of 7.2 um with 4.7 um of it blocked kept few tracks where the north pins are
  reached,
- the SRAM channels, where the repair after global routing put in 2,000 to 3,700 hold buffers
  against misses that the tree stage had already mended. At the fast corner alone the same database
  met hold by 0.05 ns with no miss, and the misses came from the two corners loaded together.

Fixes
-----

The strip and the channel were widened to the plan's 40 um and 80 um (``flow/floorplan.py``), the
partitions are raised until their top edge lies in the first row of a tile, the strip keeps only the
clock trunk's row open to cells, and no repair runs after global routing. Timing is repaired after
the tree and again on the routed database.

======== =============================================== ============== =========== ============
run      change                                          over adjusted  overflowing hold buffers
                                                         capacity       edges       after route
======== =============================================== ============== =========== ============
route_1  strip 20 um, channel 60 um, repair after route  5,195          18          2,359
route_2  strip 40 um, channel 80 um, hold margin 0.05    15,103         77          3,278
route_3  partition edge on a tile boundary               17,128         50          3,681
route_4  layer adjustment 0.15, no repair after route    2,309          158         0
route_5  adjustment 0.3, strip free of cells             3,783          0           0
======== =============================================== ============== =========== ============

A lower layer adjustment let the router crowd the strip further (``route_4``), so it stays at 0.3.
After ``route_5`` the trunk balance was refined (``cts_6``), and the route of that tree has no
overflowing edge either::

   [INFO GRT-9010] 4828 gcell edges exceed the adjusted capacity by 9474 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (979.2, 1713.6) (1008.0, 1742.4) um: 128% of what detailed routing can fill

Not checked
-----------

The figures over the adjusted capacity vary by a factor of three between runs of the same floorplan
and were not chased further. Detailed routing follows in ``runs/top_final_1.rst``.

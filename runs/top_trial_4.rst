fec_top, room for the wires around the partitions
=================================================

A trial global route of the placed top (``global_route -allow_congestion`` on ``3_place.odb``, layer
adjustment 0.05 as the platform sets it, no clock tree) was run after ``top_trial_3`` to see
whether the placement can be wired. It could not::

  Total          2633294        707049           26.85%             4 /  7 / 27008
  Tightest area (1272.6, 1499.4) (1297.8, 1524.6) um: 243% of what detailed routing can fill

Two causes showed in the congestion report.

Partition pins under the buffer SRAMs
-------------------------------------

The partition spread its north pins over its whole edge, and the top puts its two buffer SRAMs
19 um above that edge, centred over the partition. Pins under the SRAMs could leave only sideways
through the gap, and the tightest area sat at that gap. The partition's floorplan now keeps its data
pins outside the span of the SRAMs (784.48 um plus 20 um), with div_phase, scan and the downlink to
the west and the uplink, status and configuration pins to the east. Only the clock and reset pins
stay at the centre of the edge. Overflow fell to 18,304 (``top_trial_4``). The partition's own
timing moved too (``port_trial_3``): clk_sym +0.48, clk_half +2.01, clk_qtr +2.36.

Top logic in the channels between partitions
--------------------------------------------

Of the remaining overflow 12,058 lay inside the partitions, where the abstract leaves no tracks,
and 5,267 in the 30 um channels. Buffers placed in the channels and in the strip under the
partitions joined logic in the north band, so their wires crossed the partitions.

=========== ===================================================== ========= ==========
run         blockage                                              overflow  clk_sym
=========== ===================================================== ========= ==========
top_trial_4 partitions only                                       18,304    +1.080
top_trial_5 partition row and the whole strip under it            243       -0.540
top_trial_6 partition row                                         8,814     +0.920
top_trial_7 partition row, strip open only under the PHY pins     390       +1.080
=========== ===================================================== ========= ==========

Blocking the whole strip pushed the PHY input buffers into the north band, 1.5 mm from the pins
that they serve, and ``u_port3/phy_rx_frame`` missed by 0.54 ns. The floorplan now blocks the
partition row with its channels and the strip under it, except a window under each partition's PHY
pins, where the port buffers sit.

Results
-------

========== ========= ========= ============
clock      WNS       TNS       limit (5%)
========== ========= ========= ============
clk_sym    +1.080    0.000     -0.286
clk_half   +0.880    0.000     -0.571
clk_qtr    +0.800    0.000     -1.143
========== ========= ========= ============

The trial route of ``top_trial_7`` leaves 390 overflowing gcell edges, 0.8% of the die above 100%,
mostly where partition pins meet the obstructed abstract. The partition itself routes without
overflow in the same trial. The next top netlist (31,122 cells) on the same floorplan
(``top_trial_8``) gives clk_sym +1.05 ns, clk_half +1.01 ns and clk_qtr +1.16 ns, with 468
overflowing edges.

Not checked
-----------

The trial routes ran before the clock tree and with the abstract's full obstruction on Metal1 to
Metal5, so overflow next to partition pins is partly an artifact of the abstract. Detailed routing
was not run.

fec_top, outlying leaves trimmed and SRAM outputs buffered
==========================================================

``top_route_12``, the layout that ``make signoff`` rebuilt at commit b854a54, passed the sign-off's
slack, electrical, clocks and ir checks in a partial run, but the project's flat clock report failed
at the slow corner on clk_half skew. ``top_route_13`` to ``top_route_15`` took that miss out at
commits af50b94 and 428807d. They are partial runs on the working tree, after the make signoff run
had started: the sign-off command ran the parasitics, slack and electrical checks on each, and the
project's flat clock report and flat timing read the routed top with the partition's parasitics of
its own flow (scaled 1.12 and 0.88 as in the partition's views), not the partition's sign-off
extraction.

Cause
-----

The top's own clk_half registers spread over 0.709 ns at the slow corner, from 3.307 ns
(``g_buffer[1].u_buffer.u_descriptors.write_pointer``) to 4.016 ns
(``g_buffer[1].u_buffer.g_head[1].count_q``), while the four partitions' clk_half registers lay
between 3.47 and 3.81 ns. The late leaf sits behind the head register's clock gate, where a
sg13g2_buf_8 drove 0.315 pF to a far leaf buffer; the builder balances gated branches against free
ones only coarsely.

Fix
---

On the routed wires, the buffers that serve only registers more than 0.25 ns later than the clock's
mean are made stronger, from the leaf up, and a leaf more than 0.25 ns early gets a delay chain
(``top_route_13``). That run left one SRAM read pin at 64.47 fF against its 64 fF limit, on a net
whose cap buffer stood 296 um from the pin, so every SRAM output whose farthest load lies over 120 um
away now gets a buffer at the pin (``top_route_15``, 66 outputs).

==================================== ============ ============ ============
figure                               top_route_12 top_route_13 top_route_15
==================================== ============ ============ ============
flat clk_half skew, slow             0.709 ns     0.518 ns     0.508 ns
flat clk_half skew, fast             0.362 ns                  0.279 ns
flat clk_sym skew, slow / fast       0.442 / 0.170             0.442 / 0.170
worst crossing, slow                 0.449 ns     0.400 ns
setup, sign-off, slow                +0.155 ns    +0.270 ns    +0.139 ns
hold, sign-off, fast                 +0.039 ns    +0.040 ns    +0.036 ns
pins over a limit, sign-off          0            1 (64.47 fF) 0
flat timing func slow, setup / hold                            +0.139 / +0.026 ns
flat timing func fast, hold                                    -0.012 ns (25 endpoints)
flat timing shift slow / fast, hold                            +0.133 / +0.019 ns
==================================== ============ ============ ============

Empty cells were not measured. host_clk's pin latency was 2.290 and 0.949 ns against the
specification's 2.2 and 0.95 ns in ``top_route_12``.

Open
----

Flat hold in func mode at the fast corner still misses by 0.012 ns at 25 endpoints, from the top's
reset copy ``u_clock_reset.half_reset[2]`` into partition 2's deinterleaver and from
``half_reset[4]`` into port buffer 0. The routed repair stopped at +0.029 ns of hold against its
0.1 ns aim. ``top_route_16`` gave it eight rounds and changed nothing. ``top_route_17`` (commit
c2587da) let its hold cells take setup slack down to 0.2 ns: the flow's hold rose to +0.099 ns and
the sign-off's to +0.086 ns, but the 25 flat misses stayed at -0.012 ns, because the repair sees
those paths only through the partition's timing view, which reads up to 0.05 ns kinder than flat
timing there, and one net across the partition row ended at 301.2 fF. The trial was taken out
again. The whole sign-off, DRC and LVS included, and make signoff were not run at these commits.

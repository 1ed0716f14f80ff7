Hand-off views with the sign-off's parasitics (trial, not committed to the flow)
================================================================================

Why
---

``make handoff-timing`` at 19b7036 and 1abf934 read the top's hold at the fast corner 0.004 ns
short at ``phy2_rx_symbol[2]``, where the sign-off reads +0.003 ns, and the partition's setup
0.058 ns below the sign-off's. The hand-off SPEF files are the flow's own extraction of the routed
database (``flow/handoff_extract.tcl``), scaled to the corners.

What was read
-------------

On the databases of the release run at 1abf934 (``signoff_make_5.rst``):

- The flow's nominal extraction of the top against the sign-off's typical one, net by net over the
  same 45,995 nets: 905.4 pF against 889.2 pF in all (+1.8%), the median net 6% higher. Both use
  the same rules file and the same cut resistances (Cont 22, Via1 to Via4 20, TopVia1 4.0 and
  TopVia2 2.2 ohm), so the difference lies in the database that each extraction reads; it was not
  traced further.
- The worst hold path at the fast corner, both ways: the data path and the partition's clock pin
  arrival (1.038 ns) are the same; the input's budget counts from a different reference register,
  ``u_clock_reset.g_copy[1].history[0]`` at 1.388 ns in the hand-off SDC and
  ``u_clock_reset.g_copy[1].history[3]`` at 1.391 ns in the sign-off's resolved constraints.

The trial
---------

``make handoff`` and ``make handoff-timing`` ran with the hand-off SPEF files taken from the
sign-off's parasitics of each level and corner, everything else unchanged, into a scratch folder:

=================== ======================== ======================== ===================
level, mode         own extraction           sign-off's parasitics    sign-off
                    setup slow / hold fast   setup slow / hold fast   setup / hold
=================== ======================== ======================== ===================
fec_port, func      +0.433 / +0.125          +0.491 / +0.124          +0.491 / +0.124
fec_port, shift     +16.228 / +0.134         +16.265 / +0.131         +16.265 / +0.131
fec_top, func       +0.084 / -0.004          +0.055 / **-0.008**      +0.055 / +0.003
fec_top, shift      +12.011 / +0.059         +11.991 / +0.059         +11.991 / +0.059
=================== ======================== ======================== ===================

With the sign-off's parasitics every figure but one equals the sign-off's. The top's fast hold got
worse: with the same parasitics the hand-off SDC counted the PHY receive budgets from
``u_clock_reset.sym_reset[2]`` (early arrival 1.380 ns), where the sign-off's resolved constraints
at that corner count them from ``u_clock_reset.g_copy[1].history[3]`` (1.391 ns). A timing session
of the hand-off netlist, the sign-off's fast parasitics and the committed constraints chose
``sym_reset[2]`` with or without the derate and in either order of reading; why the sign-off's
session chooses another register was not traced.

Outcome
-------

The flow was left as it was at 1abf934, so the release's views are those that its records name.
The top's hold at the PHY receive inputs stays a listed weakness of the hand-off views (-0.004 ns
at the fast corner with their own parasitics). Next step, not taken: hand off the sign-off's
parasitics and resolve the port budgets' reference registers so that the resolved SDC names the
register that the sign-off's constraints name at each corner.

Flat timing across the hierarchy
================================

``scripts/flat_timing.tcl`` timed the top's final netlist with the four partitions' final netlists
and the parasitics that sign-off extracted for each level, each partition's read under its
instance (``u_port0`` to ``u_port3``), one mode and corner a session. The inputs were the
partition's whole sign-off run on ``port_route_5`` and the top's run on ``t15``, at commit 0af8260.
The command was ``make flat-timing CLOCK_TREE=1`` with the check variables pointed at
``build/signoff/fec_port`` and ``build/signoff-top``.

=============== ============ ============ ================================
mode, corner    setup (ns)   hold (ns)    hold endpoints failing
=============== ============ ============ ================================
func, slow      +0.099       +0.014       0
func, fast      +2.216       -0.042       27 (TNS -0.573)
shift, slow     +13.394      -0.090       34 (TNS -1.366)
shift, fast     +17.387      -0.160       116 (TNS -7.488)
=============== ============ ============ ================================

Setup holds in both modes. Hold fails where a path crosses the partition boundary or runs between
two of a partition's clock pins, which neither level's own sign-off can see, because each level is
timed against the other's abstract. In shift mode the worst endpoints are in ``u_port0``'s codeword
buffer (``read_symbol_q`` on clk_half to ``capture_symbol_q`` on clk_sym, -0.160 ns at the fast
corner): in shift the three clock pins of a partition are fed from clk_scan through three muxes and
three branches of the top's tree, which are balanced for the functional clocks only. In func mode
at the fast corner the 27 misses (worst -0.042 ns) start at the top's per-partition reset copies.

These misses stand in ``signoff/pending`` under the key ``flat_timing``. The fix is a hold repair of
the top against the partitions' fast views with the shift-mode pin arrivals balanced, which has not
been run.

The flat clock report of the same inputs (``make clock-report-flat-slow``) read no parasitics and gave
arrivals that include whole clock periods, so its figures were not used.

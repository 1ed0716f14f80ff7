fec_port sign-off, whole run on the routed database of port_route_5 (commit 0af8260)
==================================================================================

The verdict lines of ``signoff run signoff/fec_port.toml`` as printed::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 5 s
   PASS  size         2 of 2 items passed, 10 s
   PASS  structure    7 of 7 items passed, 43 s
   PASS  placement    3 of 3 items passed, 75 s
   PASS  antenna      1 of 1 items passed, 82 s
   PASS  bench        11 of 11 items passed, 84 s
   PASS  grid         7 of 7 items passed, 88 s
   PASS  macros       7 of 7 items passed, 100 s
   PASS  equiv        6 of 6 items passed, 118 s
   PASS  crossings    2 of 2 items passed, 123 s
   PASS  coverage     3 of 3 items passed, 137 s
   PASS  parasitics   3 of 3 items passed, 165 s
   PASS  electrical   19 of 19 items passed, 167 s
   PASS  slack        39 of 39 items passed, 173 s
   PASS  corners      12 of 12 items passed, 173 s
   PASS  gatesim      12 of 12 items passed, 250 s
   PASS  constrained  19 of 19 items passed, 265 s
   PASS  exceptions   3 of 3 items passed, 265 s
   PASS  clocks       16 of 16 items passed, 266 s
   PASS  sdc          22 of 22 items passed, 307 s
   PASS  power        5 of 5 items passed, 310 s
   PASS  mutants      2 of 2 items passed, 333 s
   PASS  routing      6 of 6 items passed, 347 s
   PASS  rtl          7 of 7 items passed, 412 s
   PASS  ir           2 of 2 items passed, 453 s
   PASS  lvs          10 of 10 items passed, 623 s
   PASS  drc          3 of 3 items passed, 1763 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS fec_port: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

Figures from its report::

   setup slack func slow +0.371 ns, hold slack func fast +0.113 ns, shift hold +0.113 ns
   utilisation 56.0%, static drop 0.059% (0.70 mV), power 39.1 mW at the typical corner
   clock latency 1.53 ns, clock skew 0.29 ns, port skew 0.096 ns, clock slew 69 ps
   coverage 100% of lines and 99.1% of branches, mutants 28 of 30 and 18 of 20

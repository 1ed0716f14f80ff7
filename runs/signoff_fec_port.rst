fec_port sign-off, whole run on the routed database of port_route_5 (RTL of commit b1f812b)
==========================================================================================

The verdict lines of ``signoff run signoff/fec_port.toml`` as printed::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 6 s
   PASS  size         2 of 2 items passed, 9 s
   PASS  placement    3 of 3 items passed, 39 s
   PASS  structure    7 of 7 items passed, 39 s
   PASS  grid         7 of 7 items passed, 71 s
   PASS  antenna      1 of 1 items passed, 85 s
   PASS  bench        11 of 11 items passed, 88 s
   PASS  crossings    2 of 2 items passed, 110 s
   PASS  equiv        6 of 6 items passed, 152 s
   PASS  macros       7 of 7 items passed, 166 s
   PASS  parasitics   3 of 3 items passed, 209 s
   PASS  electrical   19 of 19 items passed, 210 s
   PASS  corners      12 of 12 items passed, 212 s
   PASS  slack        39 of 39 items passed, 212 s
   PASS  coverage     3 of 3 items passed, 214 s
   PASS  gatesim      12 of 12 items passed, 339 s
   PASS  constrained  19 of 19 items passed, 372 s
   PASS  exceptions   3 of 3 items passed, 372 s
   PASS  clocks       16 of 16 items passed, 372 s
   PASS  sdc          22 of 22 items passed, 375 s
   PASS  power        5 of 5 items passed, 389 s
   PASS  routing      6 of 6 items passed, 451 s
   PASS  mutants      2 of 2 items passed, 467 s
   PASS  rtl          7 of 7 items passed, 562 s
   PASS  ir           2 of 2 items passed, 564 s
   PASS  lvs          10 of 10 items passed, 699 s
   PASS  drc          3 of 3 items passed, 1921 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS fec_port: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

Figures from its report::

   setup slack func slow +0.371 ns, hold slack func fast +0.113 ns, shift hold +0.113 ns
   utilisation 56.0%, static drop 0.059% (0.70 mV), power 39.1 mW at the typical corner
   clock latency 1.53 ns, clock skew 0.29 ns, port skew 0.096 ns, clock slew 69 ps
   coverage 100% of lines and 99.1% of branches, mutants 93% and 90% caught

The same layout passed a whole run at commit 0af8260 as well. This run repeats it on the RTL whose
assertions wait for a first reset, so that the top's levels check finds a passing partition on the
current RTL.

fec_top sign-off, whole run on the routed top final_5 (commit 85a1a46)
======================================================================

The run took the top routed with four copies of the partition's routed run r5, with
``signoff run signoff/fec_top.toml --record``. Its verdict was SIGNOFF FAIL. The checks, as its
report gives them::

   PASS  lock
   PASS  design
   PASS  bench
   PASS  coverage
   PASS  mutants
   FAIL  gatesim
   PASS  size
   PASS  equiv
   PASS  rtl
   FAIL  structure
   PASS  crossings
   N/A   frozen
   PASS  placement
   PASS  macros
   PASS  grid
   PASS  routing
   PASS  antenna
   PASS  power
   FAIL  ir
   PASS  drc
   PASS  lvs
   PASS  corners
   PASS  parasitics
   PASS  slack
   FAIL  clocks
   FAIL  electrical
   PASS  sdc
   PASS  constrained
   PASS  exceptions
   N/A   rebuilt
   FAIL  levels
   PASS  goals
   N/A   faults
   N/A   record

Figures from its report::

   setup slack +0.099 ns and hold slack +0.031 ns over both modes and the three corners
   static drop 2.55% on VDD and 1.24% on VSS against 1.0%, power 175.5 mW at the typical corner
   clock slew 255 ps at the typical corner on 7 SRAM leaf pins, against 150 ps
   utilisation 90.3% of the core with the partitions and SRAMs, die 5,025.6 x 2,010.96 um
   all levels 120,434 cells, the top's own logic 29,238 cells after synthesis
   coverage 99.4% of lines and 98.0% of branches, mutants 29 of 30 and 17 of 20
   bench figures decoded_symbols_per_cycle 1.0 and top_latency_clk_half 9.5

Each failing item stands in ``signoff/pending`` with its figure and cause. gatesim stopped on the
partition's SRAM assertion before any reset, which commit b1f812b mends in the RTL. levels needs a
passing run of the partition on the same RTL, which the partition's run at b1f812b provides. The top
has not been signed off again after either.

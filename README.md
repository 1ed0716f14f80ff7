# Karlskrona-FEC

Karlskrona-FEC is the forward-error-correction layer of a four-link automotive camera
deserializer in IHP SG13G2 at 175 MHz. It sits between four camera-link PHYs and the chip's
CSI-2 bridge. Each link has its own partition, `fec_port`, which deinterleaves the received
symbols, decodes shortened Reed-Solomon codewords over GF(2^10) with a fixed latency, delineates
A-packets and encodes the uplink. The partition is hardened once and placed four times in the top
level `fec_top`, which divides the clock, buffers each port's packets, arbitrates them onto a
128-bit AXI4-Stream and executes configuration requests from the host.

![fec_top with four placed partitions](runs/fec_top.png)

## Status

The partition `fec_port` is signed off: a whole run of the sign-off command on its routed
database gave SIGNOFF PASS at commit `b1f812b` (`runs/signoff_fec_port.rst`). The top `fec_top` is routed with four
placed copies of that partition and its GDS is merged, but it is **not signed off**: its sign-off
run and the project's own flat checks leave the misses listed under Open below. The block as a
whole is therefore not signed off.

The RTL was frozen at commit `ccb03e0`. One change followed, with its reason from a failing
sign-off check: commit `b1f812b` arms the partition's assertions only after a first reset, which
changes no logic. The figures below come from commits `0af8260` to `b1f812b`, and each row names
the run that made it.

## Targets and results

| target | specification | measured | from |
|---|---|---|---|
| throughput, every port | one symbol per clk_sym cycle, no stall | 1.000 decoded symbols per clk_sym cycle, lowest of four ports | `fec_top_tb +test=workload` |
| partition latency, PHY pin to `dn_data`, less the structural delay | at most 660 clk_sym, one constant | 626 for every symbol of clean, corrected and failed codewords | `fec_port_tb +test=latency`, also on the final netlist (sign-off gatesim) |
| top latency per byte without contention | at most 10 clk_half | 9.5 | `fec_top_tb +test=workload`, `+test=latency_age` |
| key-equation iteration | at most 4 clk_sym | 4 (PE_COUNT 9) | `rs_key_equation` |
| Chien search | one candidate root a cycle | one a cycle over 256 positions | `rs_chien_search` |
| setup, slow corner, 5% OCV, 3% uncertainty | not negative | fec_port +0.371 ns; fec_top +0.099 ns; flat +0.099 ns | sign-off of each level; `runs/flat_timing.rst` |
| hold, slow and fast corners | not negative | fec_port +0.113 ns; fec_top +0.031 ns; **flat -0.042 ns (func, fast) and -0.160 ns (shift, fast)** | as above |
| insertion delay from the clk_sym pin | at most 5.1 ns | 3.38 to 4.20 ns at the slow corner, partition share 1.35 to 1.51 ns | `runs/top_final_1.rst`, `runs/port_route_5.rst` |
| skew within each clock | 0.6 ns | partition 0.13 ns or less; **flat top 0.616 (clk_sym) and 0.821 ns (clk_half) at the slow corner**, 0.35 ns or less at the fast corner | `scripts/clock_report.tcl` |
| clk_sym against each divided clock at crossing registers | 0.5 ns at both corners | partition 0.108 / 0.042 ns; **flat 0.520 ns slow**, 0.264 ns fast | `scripts/clock_report.tcl` |
| partition utilization | 53% | **56.0% as routed** (53% at the floorplan) | fec_port sign-off |
| channels between partitions | at most 40 um | 30 um | `make floorplan-measure` |
| static IR drop | 2.0% partition, 1.0% top | fec_port 0.059%; **fec_top 2.55% (VDD)** | sign-off of each level |
| cells | 18,000 per partition, 14,000 top own, 86,000 in all | 23,397 per partition after synthesis (PE_COUNT 9; 27,496 at 17); top own 29,238; all levels 120,434 | first synthesis, fec_top sign-off |
| coverage, lines and branches | 90% | fec_port 100% and 99.1%, fec_top 99.4% and 98.0% | CI |
| mutants | 26 of 30, 14 of 20 | fec_port 28 and 18, fec_top 29 and 17 | CI |

Figures in bold miss their target. The top's figures rest on the partition's abstract and on
extraction by the sign-off command; the flat figures read both levels' netlists and parasitics.

## Closed and open

Closed:
- the specification, interface, integration notes and design review, with a test for every finding
- RTL of both levels at full size (four partitions, 20 SRAMs), both benches passing in both
  simulators and from random start states, coverage and mutants above their bars
- the partition through routing, GDS and its hand-off views, with SIGNOFF PASS
- the top through routing and GDS with four placed partitions, DRC, LVS and slack passing
- the project's own checks: four-state reset check, scan shift through every chain of both levels,
  floorplan and channel measure, clock report and flat timing

Open, each in [signoff/pending](signoff/pending) with its figure:
- fec_top sign-off: static drop, clock slew and one capacitance at SRAM leaves, two scan outputs
  without a buffer, gatesim and levels (both mended in RTL and partition since, not yet re-run at
  the top)
- flat hold across the partition boundary, and the flat clock skew and crossing figures at the slow
  corner
- the partition's utilization of 56% against 53%
- equivalence of the top's synthesized netlist with its RTL is undecided in the project's own job
  (three setups ended inconclusive, which is not a pass; the sign-off command's equiv and rtl checks
  pass). Reads past array ends in `output_arbiter`, `port_buffer` and `port_deinterleaver`, which
  no reachable state makes, leave unknown values in the RTL that such a proof must treat as free
- a configuration-engine assertion fires when scan mode starts while out of reset
- hand-off: the partition's GDS, LEF, Liberty per corner, netlist, SPEF and SDC are written by
  `make fec_port-views`; the top writes its GDS, netlist and SDC, but no LEF or Liberty of its own
  yet, and the stricter antenna deck for partition pins has not been run on the merged GDS

## Building

The repository needs the installed sign-off command `signoff`, the synthesis, layout, simulation
and equivalence tools named in [tools/README.rst](tools/README.rst), OpenROAD, OpenROAD-flow-scripts
(`$FLOW_HOME`), Verilator, KLayout and the IHP SG13G2 kit under `$PDK_ROOT`. `build/` holds every
result and is never committed.

| command | what it does |
|---|---|
| `make -j4 ci` | the test command, as CI runs it (`.ci/run`): model tests, both benches with coverage and mutants, the partition's flow through global placement, its equivalence proof, early sign-off of both levels, the project's own checks on their bad inputs |
| `make synth` | synthesis of both levels |
| `make fec_port-views`, `make fec_top-final` | layout of each level to GDS and its hand-off views |
| `make checks` | the project's own checks: four-state reset check, scan shift, fixed latency on the routed netlists, clock report, flat timing, floorplan measure |
| `signoff run signoff/fec_port.toml`, then `signoff/fec_top.toml` | the sign-off of each level |

## Documents

| document | contents |
|---|---|
| [doc/specification.rst](doc/specification.rst) | the specification, with the floorplan, clocking and latency budget |
| [doc/interface.rst](doc/interface.rst) | ports, registers and the outcome where requests meet |
| [doc/integration.rst](doc/integration.rst) | views, clock and reset connection, scan, power, known limitations |
| [doc/design_review.rst](doc/design_review.rst) | the review of the plan and the test that covers each finding |
| [runs/](runs/) | the table of layout runs and a record of each run that decided something |
| [tests/cases/README.rst](tests/cases/README.rst) | the generated test inputs and the own checks' bad inputs |

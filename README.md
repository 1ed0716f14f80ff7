# Karlskrona-FEC

Karlskrona-FEC is the forward-error-correction layer of a four-link automotive camera
deserializer in IHP SG13G2 at 175 MHz. It sits between four camera-link PHYs and the chip's
CSI-2 bridge. Each link has its own partition, `fec_port`, which deinterleaves the received
symbols, decodes shortened Reed-Solomon codewords over GF(2^10) with a fixed latency, delineates
A-packets and encodes the uplink. The partition is hardened once and placed four times in the top
level `fec_top`, which divides the clock, buffers each port's packets, arbitrates them onto a
128-bit AXI4-Stream and executes configuration requests from the host.

![fec_top of release 1.2 with its four partitions, standard cells, clock nets and TopMetal1 straps](runs/fec_top_small.png)

## Status

Release 1.2 is current and **not signed off**. It rebuilds both levels from the released RTL with
a 0.6 ns edge limit in both levels' constraints from the first repair on, a buffer beside every
partition data pin in a window of rows kept for it, a delay cell ahead of every PHY receive pin,
the top's clock nets on a route rule of twice the spacing, clock cells kept within a row of where
they were placed or sized (two delay cells excepted, listed below), and spare cells at both levels.
Its flow is that of commit `5eafb5d`; the commits after it add records and documents.

`make signoff` ran from a clean checkout of `b503dfa` ([runs/signoff_make_7.rst](runs/signoff_make_7.rst)),
with the top's routed stages taken again at `340005a`: **SIGNOFF PASS** for `fec_port` and for its
release bars, and **SIGNOFF FAIL** for `fec_top` on slack (PHY receive setup -0.208 ns and reset
recovery -0.146 ns at the slow corner), electrical (23 pins up to 0.771 ns over 0.6 ns) and DRC
(4 NW.b faults in the lowest row of the pin windows). A second layout of the top at `5e56674`, taken from the routed stage of the first with every PHY receive delay cell swapped for a buffer, met the reset recovery and brought the PHY receive setup to -0.095 ns, but missed setup by 0.195 ns on the output path and kept 25 slow pins. The top's release bars were
not run. Every miss stands in [signoff/pending](signoff/pending) with its figure and cause.

Release 1.1 (commit `e6c9636`), an ECO on release 1.0's routed top, is superseded and was never
signed off. Its records stay in [runs/](runs/). Release 1.0 (commit `1abf934`) is the last
signed-off release.

| release | build | sign-off | hand-off |
|---|---|---|---|
| 1.2 (current) | `make signoff` | `signoff run signoff/fec_port.toml`, then `signoff/fec_top.toml` | `make handoff` |
| 1.1 (superseded) | `git checkout e6c9636 && make signoff` | that commit's `signoff/fec_top_eco1.toml` | `make handoff` at that commit |
| 1.0 | `git checkout 1abf934 && make fec_port-views fec_top-final` | `signoff run signoff/fec_port.toml`, then `signoff/fec_top.toml`, at that commit | `make handoff HANDOFF_TOP_VARIANT=base` at `e6c9636` |

From a clean clone of `1abf934`, `make fec_port-views fec_top-final` took the partition to GDS in
under 3 minutes and the top through synthesis, floorplan, placement, tree and detailed routing in
11 minutes before it was stopped.

Figures below come from the run of `make signoff` named above unless they name another run.

## Targets and results

| target | specification | measured | from |
|---|---|---|---|
| throughput, every port | one symbol per clk_sym cycle, no stall | 1.000 decoded symbols per clk_sym cycle | `fec_top_tb +test=workload`, RTL and final netlists |
| partition latency, PHY pin to `dn_data`, less the structural delay | at most 660 clk_sym, one constant | 626 for every byte of clean, corrected and failed codewords | `make latency-final` |
| top latency per byte without contention | at most 10 clk_half | 9.5 | `make latency-final` |
| setup, slow corner, 5% OCV, 3% uncertainty | not negative | fec_port +0.502 ns; **fec_top -0.208 ns** (PHY receive pins), recovery **-0.146 ns**; flat **-0.146 ns** | sign-off of each level; `make flat-timing` |
| hold, slow and fast corners, both modes | not negative | fec_port +0.124 ns; fec_top +0.064 ns (1.0: +0.003 ns) | sign-off of each level |
| edges, slow corner (1.2) | at most 0.6 ns at both levels | fec_port none over; **fec_top 23 pins, up to 0.771 ns** (1.0: 9,204 pins, up to 2.13 ns) | sign-off electrical |
| insertion delay from the clk_sym pin | at most 5.1 ns | 3.922 ns latest, slow corner (1.0: 3.941 ns) | `make clock-report` (flat) |
| skew within each clock (1.2: at most 0.5 ns) | 0.6 ns | **clk_sym 0.614**, **clk_half 0.546**, clk_qtr 0.076 ns slow; 0.309 ns or less fast (1.0: 0.323, 0.473, 0.156 slow) | `make clock-report` (flat) |
| clk_sym against each divided clock at crossing registers | 0.5 ns at both corners | **0.505 ns** (clk_half) slow; 0.217 ns fast | `make clock-report` (flat) |
| clock slew, typical corner | at most 150 ps | fec_top 70.1 ps; fec_port 64.2 ps | sign-off clocks |
| host_clk pin latency | 2.2 ns slow, within 0.3 ns | 2.102 ns | `make clock-report` (flat) |
| partition utilization, routed | 53% (die 1.90 to 1.98 mm2) | **54.1%** with the spare cells, die 1.940 mm2 | fec_port sign-off |
| static IR drop | 2.0% partition, 1.0% top | fec_port 0.054%; fec_top 0.259% | sign-off of each level |
| DRC, LVS | clean, no waiver | fec_port clean; **fec_top 4 NW.b**; LVS matched at both levels | sign-off of each level |
| PHY receive hold, fast corner (1.2) | at least +0.030 ns, both modes | +0.079 ns func, +0.214 ns shift | `make boundary-check` |
| partition pins against the partition's budgets (1.2) | driver sg13g2_buf_4, 20 fF | **170 pins outside**: 48 PHY receive pins on sg13g2_buf_1, scan and configuration inputs up to 103 fF | `make boundary-check` |
| spare cells (1.2) | every row point within 150 um | fec_port 41 groups, 146.9 um; **fec_top 69 groups, 254.0 um** in the trunk row | `make spare-check` |
| cells | 18,000 per partition, 14,000 top own | 23,067 per partition, 28,972 top own (logic cells) | sign-off size |
| coverage, lines and branches | 90% | fec_port 100% and 99.1%, fec_top 99.4% and 98.3% | sign-off coverage |
| mutants | 85%, 70% in control logic | fec_port 93% and 90%, fec_top 97% and 85% | sign-off mutants |
| power at the typical corner, workload | none | fec_port 39.3 mW, fec_top 176.1 mW | sign-off power |

Rows marked 1.2 are release 1.2's own targets (Karlskrona-FEC specification, section Release 1.2
rebuild); figures in bold miss a target.

## Closed and open

Closed:
- the specification, interface, integration notes, design review and release notes
- RTL of both levels at full size (four partitions, 20 SRAMs), proved equal to the layouts, both
  benches passing in both simulators and from random start states
- release 1.0: SIGNOFF PASS of both levels and of their release bars
- release 1.2: SIGNOFF PASS of `fec_port` with the 0.6 ns limit and spare cells, and of its release
  bars; the top's frozen outline, pins and pin order against release 1.0; hold of at least
  +0.064 ns at the top and +0.079 ns at every PHY receive pin; strengthened clock buffers that
  legalization moved over one row taken back to their place; the top's trees back at release 1.0's
  insertion delay

Open, each in [signoff/pending](signoff/pending) with its figure and cause:
- the top's setup (PHY receive pins -0.208 ns and reset recovery -0.146 ns in the first layout; the
  output path -0.195 ns and the PHY receive pins -0.095 ns in the second), 25 slow edges and 4
  NW.b faults
- flat clk_sym skew 0.614 ns and the clk_sym to clk_half difference of 0.505 ns at the slow corner
- 170 partition pins outside the boundary check, the top's spare cover of the trunk row, and the
  partition's utilization of 54.1%
- two delay cells of the routed balance that legalization moved 19 um from the free sites chosen
  for them

## Building

The repository needs the installed sign-off command `signoff`, which is the project's sign-off,
the synthesis, layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Verilator, KLayout and the IHP SG13G2 kit under
`$PDK_ROOT`. `build/` holds every result and is never committed.

| command | what it does |
|---|---|
| `make -j4 ci` | the test command, as CI runs it (`.ci/run`): model tests, both benches with coverage and mutants, the partition's flow through global placement, the equivalence proofs of the partition's placed netlist and of the top, early sign-off of both levels, the project's own checks on their bad inputs |
| `make signoff` | both levels of release 1.2 from a clean checkout to GDS, the sign-off of each level, the project's own checks on the layouts that sign-off read, and the release bars of both levels; a table at the end says what passed |
| `make synth` | synthesis of both levels |
| `make fec_port-views`, `make fec_top-final` | layout of each level to GDS |
| `make handoff` | the hand-off views of both levels with their manifest (`build/handoff`), `make handoff-timing` times them alone |
| `make checks` | the project's own checks: four-state reset check, scan shift, fixed latency on the routed netlists, clock report, flat timing, spare cells; `make boundary-check` holds the partition pins to the driver and load budgets of the partition's constraints and the PHY receive pins to their hold margin, `make crossing-report`, `make floorplan-measure` and `make density-measure` report |
| `make antenna-strict` | the stricter antenna deck on the merged top GDS (about 40 minutes on one core) |
| `signoff run signoff/fec_port.toml`, then `signoff/fec_top.toml` | the sign-off of each level |

## Documents

| document | contents |
|---|---|
| [doc/specification.rst](doc/specification.rst) | the specification, with the floorplan, power grid, clocking and latency budget |
| [doc/interface.rst](doc/interface.rst) | ports, registers and the outcome where requests meet |
| [doc/integration.rst](doc/integration.rst) | views, clocks with their measured arrival, resets, scan, power, port budgets, latency, hand-off |
| [doc/design_review.rst](doc/design_review.rst) | the review of the plan and the test that covers each finding |
| [doc/release.rst](doc/release.rst) | the release note |
| [runs/](runs/) | the table of layout runs and a record of each run that decided something |
| [tests/cases/README.rst](tests/cases/README.rst) | the generated test inputs and the own checks' bad inputs |

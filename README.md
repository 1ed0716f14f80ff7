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

Release 1.2 is current. Both levels give **SIGNOFF PASS**, and both pass their release bars, in
`make signoff` at commit `5171384` ([runs/signoff_make_10.rst](runs/signoff_make_10.rst), run 2),
whose flow files are those of the current commit. The block is **not signed off**, because one of
the project's own checks fails on that run: the flat clock report (clk_half skew 0.646 ns against
0.6 ns). It stands in [signoff/pending](signoff/pending). The boundary check, which failed on four
outputs of u_port2 at `c9c235c`, passes with no pin outside.

Release 1.2 rebuilds both levels from the released RTL with a 0.6 ns edge limit in both levels'
constraints from the first repair on, a buffer beside every partition data pin in a window of rows
kept for it, the top's own logic kept out of the partition band and the strip under it, a delay cell
ahead of every PHY receive pin on nets that no repair touches, the top's clock nets on a route rule
of twice the spacing, spare cells at both levels, and an ECO of the routed top on the sign-off's
extraction (Karlskrona-FEC specification, sections Floorplan and ECO of the routed top).

`make signoff` at `5171384` ran in a clean clone whose build folder was seeded from the run before
it in the same record; the synthesis and partition that every run of the record reused came from a
run of `719c66d` that started from an empty build folder, and the later commits do not change them.
Commits after `5171384` add and take back an ECO change that failed the edge limit (`e06ea23` to
`f06bb03`) and add records.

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
| setup, slow corner, 5% OCV, 3% uncertainty | not negative | fec_port +0.502 ns; fec_top +0.179 ns; flat timing passes | sign-off of each level; `make flat-timing` |
| hold, slow and fast corners, both modes | not negative | fec_port +0.124 ns; fec_top +0.027 ns (1.0: +0.003 ns) | sign-off of each level |
| edges, slow corner (1.2) | at most 0.6 ns at both levels | none over at either level (1.0: 9,204 pins of the top, up to 2.13 ns) | sign-off electrical |
| insertion delay from the clk_sym pin | at most 5.1 ns | 4.306 ns latest, slow corner (1.0: 3.936 ns; **0.370 ns later**, over the release's 2% of the period) | `make clock-report` (flat) |
| skew within each clock (1.2: at most 0.5 ns) | 0.6 ns | clk_sym 0.375, **clk_half 0.646**, clk_qtr 0.078 ns slow; 0.407 ns or less fast (1.0: 0.323, 0.473, 0.156 slow) | `make clock-report` (flat) |
| clk_sym against each divided clock at crossing registers | 0.5 ns at both corners | 0.236 ns (clk_half) slow; 0.153 ns fast | `make clock-report` (flat) |
| clock slew, typical corner | at most 150 ps | fec_top 96.4 ps; fec_port 64.2 ps | sign-off clocks |
| host_clk pin latency | 2.2 ns slow, within 0.3 ns | 2.316 ns | `make clock-report` (flat) |
| partition utilization, routed | 53% (die 1.90 to 1.98 mm2) | **54.1%** with the spare cells, die 1.940 mm2 | fec_port sign-off |
| static IR drop | 2.0% partition, 1.0% top | fec_port 0.054%; fec_top 0.172% | sign-off of each level |
| DRC, LVS | clean, no waiver | clean and matched at both levels | sign-off of each level |
| PHY receive hold, fast corner (1.2) | at least +0.030 ns, both modes | +0.139 ns func, +0.256 ns shift | `make boundary-check` |
| partition pins against the partition's budgets (1.2) | driver sg13g2_buf_4, 20 fF added | no pin outside in either mode at either corner (168 outputs, 256 inputs) | `make boundary-check` |
| spare cells (1.2) | every row point within 150 um | fec_port 41 groups, 146.9 um; fec_top 87 groups, 143.7 um | `make spare-check` |
| cells | 18,000 per partition, 14,000 top own | 23,067 per partition, 28,972 top own (logic cells) | sign-off size |
| coverage, lines and branches | 90% | fec_port 100% and 99.1%, fec_top 99.4% and 98.0% | sign-off coverage |
| mutants | 85%, 70% in control logic | fec_port 93% and 90%, fec_top 96.7% and 85.0% | sign-off mutants |
| power at the typical corner, workload | none | fec_port 39.3 mW, fec_top 176.1 mW | sign-off power |

Rows marked 1.2 are release 1.2's own targets (Karlskrona-FEC specification, section Release 1.2
rebuild); figures in bold miss a target.

## Closed and open

Closed:
- the specification, interface, integration notes, design review and release notes
- RTL of both levels at full size (four partitions, 20 SRAMs), proved equal to the layouts, both
  benches passing in both simulators and from random start states
- release 1.0: SIGNOFF PASS of both levels and of their release bars
- release 1.2: SIGNOFF PASS of both levels and of their release bars, with the 0.6 ns edge limit,
  spare cells at both levels and the top's frozen outline, pins and pin order against release 1.0;
  flat timing, scan shift, the four-state check, fixed latency, crossing report, spare check and
  boundary check passing on the same layouts, with no partition pin outside its budget and hold of
  at least +0.139 ns at every PHY receive pin; the hand-off views timed alone equal to the sign-off
  within 1 ps at every level, mode and corner ([runs/signoff_make_10.rst](runs/signoff_make_10.rst))
- the top's tree, routing, routed balance and ECO at 4 threads byte for byte those at 8
  ([runs/signoff_make_10.rst](runs/signoff_make_10.rst))

Open, each in [signoff/pending](signoff/pending) with its figure and cause, or listed here:
- flat clk_half skew 0.646 ns at the slow corner against 0.6 ns and the release's 0.5 ns: the head
  registers of g_buffer[2] behind one clock gate come last, and the ECO could not make that
  branch's buffers stronger in its full rows without breaking the edge limit
- the latest insertion delay, 4.306 ns, is 0.370 ns later than release 1.0's, more than the
  release's 2% of the period (within the specification's 5.1 ns)
- the partition's utilization of 54.1% against 53%: the top's frozen outline fixes the partition's
  width, and a core large enough for 53% would put the die over the locked 1.98 mm2
- clock cells moved over one row: the routed balance's legalizations report 2 of its new tree delay
  cells up to 20.3 um and 7 of its new leaf delay cells up to 31.5 um
  (clk_half_leaf_delay_routed39099) from the free sites chosen for them; the stronger clock
  buffers that legalization moved further were put back to their old cells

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
| `make fec_port-views`, `make fec_top-final`, `make fec_top-eco` | layout of each level to GDS, and the ECO of the routed top that the sign-off reads |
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

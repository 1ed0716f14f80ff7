# Karlskrona-FEC

Karlskrona-FEC is the forward-error-correction layer of a four-link automotive camera
deserializer in IHP SG13G2 at 175 MHz. It sits between four camera-link PHYs and the chip's
CSI-2 bridge. Each link has its own partition, `fec_port`, which deinterleaves the received
symbols, decodes shortened Reed-Solomon codewords over GF(2^10) with a fixed latency, delineates
A-packets and encodes the uplink. The partition is hardened once and placed four times in the top
level `fec_top`, which divides the clock, buffers each port's packets, arbitrates them onto a
128-bit AXI4-Stream and executes configuration requests from the host.

![fec_top with its four partitions, standard cells, clock nets and TopMetal1 straps](runs/fec_top_small.png)

## Status

`make signoff` at commit `3140e1a` rebuilt both levels from a clean checkout
([runs/signoff_make_2.rst](runs/signoff_make_2.rst)). It gave **SIGNOFF PASS** for the partition
`fec_port`, and every one of the project's own checks passed, flat timing in both modes at both
corners and the flat clock report (clk_half skew 0.537 ns) included. The top `fec_top` with four
placed partitions failed its sign-off on one item: clock slew of 223.7 ps against 150 ps at four
register clock pins, behind a leaf that the routed balance had strengthened and legalization had
then moved 170 um from its registers. So the block is **not signed off**; the item stands in
[signoff/pending](signoff/pending).

A trial at `63c9c9d`, which strengthened fewer buffers, missed the same four pins (205.8 ps) and
left clk_half's skew at 1.230 ns ([runs/signoff_make_3.rst](runs/signoff_make_3.rst)); `d443769`
takes it back, so the committed flow is again the one that `make signoff` ran at `3140e1a`.

Figures below come from the run at `3140e1a` unless a row names another.

## Targets and results

| target | specification | measured | from |
|---|---|---|---|
| throughput, every port | one symbol per clk_sym cycle, no stall | 1.000 decoded symbols per clk_sym cycle, lowest of four ports | `fec_top_tb +test=workload`, RTL and final netlists |
| partition latency, PHY pin to `dn_data`, less the structural delay | at most 660 clk_sym, one constant | 626 for every byte of clean, corrected and failed codewords | `fec_port_tb +test=latency`, `make latency-final` |
| top latency per byte without contention | at most 10 clk_half | 9.5 | `fec_top_tb +test=workload`, `make latency-final` |
| key-equation iteration; Chien search | at most 4 clk_sym; one root a cycle | 4 (PE_COUNT 9); one a cycle over 256 positions | `rs_key_equation`, `rs_chien_search` |
| setup, slow corner, 5% OCV, 3% uncertainty | not negative | fec_port +0.491 ns; fec_top +0.073 ns; flat +0.138 ns | sign-off of each level; `make flat-timing` |
| hold, slow and fast corners, both modes | not negative | fec_port +0.124 ns; fec_top +0.009 ns; flat func +0.041 ns, flat shift +0.041 ns (fast) | as above |
| insertion delay from the clk_sym pin | at most 5.1 ns | 3.994 ns latest, slow corner | `make clock-report` (flat) |
| skew within each clock | 0.6 ns | clk_sym 0.331, clk_half 0.537, clk_qtr 0.159 ns slow; 0.347 ns or less fast | `make clock-report` (flat) |
| clk_sym against each divided clock at crossing registers | 0.5 ns at both corners | 0.283 ns (clk_half) and 0.258 ns (clk_qtr) slow; 0.111 and 0.139 ns fast | `make clock-report` (flat) |
| clock slew, typical corner | at most 150 ps | **223.7 ps at 4 pins** (fec_top); 62.8 ps fec_port | sign-off clocks |
| host_clk pin latency | 2.2 ns slow, 0.95 ns fast, within 0.3 ns | 2.122 and 0.873 ns | `make clock-report` (flat) |
| partition utilization, routed | 53% (die 1.90 to 1.98 mm2) | 53.2%, die 1.940 mm2 | fec_port sign-off |
| channels between partitions | at most 40 um | 29.76 to 30.24 um | `make floorplan-measure` |
| static IR drop | 2.0% partition, 1.0% top | fec_port 0.071%; fec_top 0.317% | sign-off of each level ([IR map of the top at b854a54](runs/fec_top_ir_vdd.png)) |
| DRC, LVS | clean, no waiver | 0 violations, LVS matched at both levels | sign-off of each level |
| cells | 18,000 per partition, 14,000 top own, 86,000 in all | 22,929 per partition, 29,006 top own, 120,722 in all | sign-off size |
| coverage, lines and branches | 90% | fec_port 100% and 99.1%, fec_top 99.4% and 98.3% | sign-off coverage |
| mutants | 85%, 70% in control logic | fec_port 93% and 90%, fec_top 97% and 85% | sign-off mutants |
| power at the typical corner, workload | none | fec_port 39.4 mW, fec_top 176.2 mW | sign-off power |

Figures in bold miss their target. The top's sign-off times each partition by its Liberty view;
the flat figures read both levels' netlists with the parasitics that the sign-off extracted. The
picture above is the top laid out by `make signoff` at `63c9c9d`; the IR map is of the run at
`b854a54` and was not drawn again.

## Closed and open

Closed:
- the specification, interface, integration notes, design review and release note
- RTL of both levels at full size (four partitions, 20 SRAMs), the top proved equal to its RTL,
  both benches passing in both simulators and from random start states, scan entry out of reset
- the partition outline at the specification's 53%, the top grid over every row with declared feed
  points, the trees balanced at the clock muxes and on the routed wires to the partition's mean
  register arrival
- SIGNOFF PASS of the partition in `make signoff` at `3140e1a`; of both levels at `b854a54`
- the project's own checks, every one passing at `3140e1a`: four-state reset check, scan shift
  through all 20 chains, fixed latency on the final netlists, crossing report, floorplan measure,
  flat timing in both modes at both corners, clock insertion, skew, crossings and host_clk at both
  corners
- hold at the partition's clock crossings read flat, the miss of `b854a54`
  ([runs/top_route_21.rst](runs/top_route_21.rst))
- hand-off views of both levels by `make handoff`, with LEF and Liberty of the top, from the run at
  `3140e1a`; the stricter antenna deck found no marker on its merged top GDS

Open, in [signoff/pending](signoff/pending):
- the top's clock slew at four register clock pins, 223.7 ps against 150 ps, from a strengthened
  leaf that legalization moved away from its registers; its fix must keep clk_half's skew, which
  the strengthening brought to 0.537 ns
- the release bars (`signoff run --release`) were not run, since the block is not signed off

## Building

The repository needs the installed sign-off command `signoff`, which is the project's sign-off,
the synthesis, layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Verilator, KLayout and the IHP SG13G2 kit under
`$PDK_ROOT`. `build/` holds every result and is never committed.

| command | what it does |
|---|---|
| `make -j4 ci` | the test command, as CI runs it (`.ci/run`): model tests, both benches with coverage and mutants, the partition's flow through global placement, the equivalence proofs of the partition's placed netlist and of the top, early sign-off of both levels, the project's own checks on their bad inputs |
| `make signoff` | every level from a clean checkout to GDS, the sign-off of the partition and then of the top, and the project's own checks on the layouts that sign-off read; a table at the end says what passed |
| `make synth` | synthesis of both levels |
| `make fec_port-views`, `make fec_top-final` | layout of each level to GDS |
| `make handoff` | the hand-off views of both levels with their manifest (`build/handoff`), `make handoff-timing` times them alone |
| `make checks` | the project's own checks: four-state reset check, scan shift, fixed latency on the routed netlists, clock report, flat timing, crossing report, floorplan measure |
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

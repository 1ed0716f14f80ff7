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

Release 1.0 is commit `1abf934`. `make signoff` rebuilt both levels from a clean checkout of it
and gave **SIGNOFF PASS** for the partition `fec_port` and for the top `fec_top` with four placed
partitions, in both modes at both corners, and every one of the project's own checks passed:
scan shift through all 20 chains, the four-state reset check, flat timing in both modes at both
corners, the flat clock report, the crossing report, the floorplan measure and the fixed-latency
test on the final netlists. In the same clone, `signoff run --release` then gave **SIGNOFF PASS**
at both levels ([runs/signoff_make_5.rst](runs/signoff_make_5.rst)). The block is **signed off**
at `1abf934`; later commits change records and documents only. [signoff/pending](signoff/pending)
is empty.

Commit `1abf934` differs from `19b7036`, whose `make signoff` passed first
([runs/signoff_make_4.rst](runs/signoff_make_4.rst)), in documents and records only, and the two
runs gave the same figures to the last printed digit.

The fix since the previous run (`3140e1a`, which missed the top's clock slew at four pins) keeps a
clock buffer that the routed balance strengthens within reach of its registers
([runs/top_route_22.rst](runs/top_route_22.rst)).

Weaknesses, none of them a sign-off miss:
- hold at the fast corner from `phy2_rx_symbol[2]` into partition 2 is +0.003 ns at sign-off, and
  the hand-off views alone read three such inputs 1 to 4 ps short (`make handoff-timing`); the
  routed repair does not add delay there because it would cost setup below its 0.7 ns margin. The
  views' gap to the sign-off comes from their own extraction, about 2% more capacitance than the
  sign-off's, and from the register that their resolved SDC counts the PHY budget from; with the
  sign-off's parasitics every hand-off figure but this one equalled the sign-off's, and this one read
  -0.008 ns ([runs/handoff_parasitics_trial.rst](runs/handoff_parasitics_trial.rst))
- clk_half's skew depends on how one gated tree's net is routed: a rerun of the same clock steps
  routed it through a 1.6 kohm detour and read 0.651 ns, over the 0.6 ns allowed, where the signed
  off layout reads 0.473 ns; the flow's extraction does not price that detour as the sign-off's does

Figures below come from the run at `1abf934`.

## Targets and results

| target | specification | measured | from |
|---|---|---|---|
| throughput, every port | one symbol per clk_sym cycle, no stall | 1.000 decoded symbols per clk_sym cycle, lowest of four ports | `fec_top_tb +test=workload`, RTL and final netlists |
| partition latency, PHY pin to `dn_data`, less the structural delay | at most 660 clk_sym, one constant | 626 for every byte of clean, corrected and failed codewords | `fec_port_tb +test=latency`, `make latency-final` |
| top latency per byte without contention | at most 10 clk_half | 9.5 | `fec_top_tb +test=workload`, `make latency-final` |
| key-equation iteration; Chien search | at most 4 clk_sym; one root a cycle | 4 (PE_COUNT 9); one a cycle over 256 positions | `rs_key_equation`, `rs_chien_search` |
| setup, slow corner, 5% OCV, 3% uncertainty | not negative | fec_port +0.491 ns; fec_top +0.055 ns; flat +0.138 ns | sign-off of each level; `make flat-timing` |
| hold, slow and fast corners, both modes | not negative | fec_port +0.124 ns; fec_top +0.003 ns; flat func +0.059 ns, flat shift +0.059 ns (fast) | as above |
| insertion delay from the clk_sym pin | at most 5.1 ns | 3.936 ns latest, slow corner | `make clock-report` (flat) |
| skew within each clock | 0.6 ns | clk_sym 0.323, clk_half 0.473, clk_qtr 0.156 ns slow; 0.263 ns or less fast | `make clock-report` (flat) |
| clk_sym against each divided clock at crossing registers | 0.5 ns at both corners | 0.285 ns (clk_half) and 0.258 ns (clk_qtr) slow; 0.116 and 0.139 ns fast | `make clock-report` (flat) |
| clock slew, typical corner | at most 150 ps | fec_top 70.5 ps; fec_port 62.8 ps | sign-off clocks |
| host_clk pin latency | 2.2 ns slow, 0.95 ns fast, within 0.3 ns | 2.122 and 0.873 ns | `make clock-report` (flat) |
| partition utilization, routed | 53% (die 1.90 to 1.98 mm2) | 53.2%, die 1.940 mm2 | fec_port sign-off |
| channels between partitions | at most 40 um | 29.76 to 30.24 um | `make floorplan-measure` |
| static IR drop | 2.0% partition, 1.0% top | fec_port 0.071%; fec_top 0.317% | sign-off of each level ([IR map of the top](runs/fec_top_ir_vdd.png)) |
| DRC, LVS | clean, no waiver | 0 violations, LVS matched at both levels | sign-off of each level |
| cells | 18,000 per partition, 14,000 top own, 86,000 in all | 22,929 per partition, 29,006 top own, 120,722 in all | sign-off size |
| coverage, lines and branches | 90% | fec_port 100% and 99.1%, fec_top 99.4% and 98.3% | sign-off coverage |
| mutants | 85%, 70% in control logic | fec_port 93% and 90%, fec_top 97% and 85% | sign-off mutants |
| power at the typical corner, workload | none | fec_port 39.4 mW, fec_top 176.2 mW | sign-off power |

The cell counts exceed the specification's plan; sign-off's size bar (1.5 times the planned
cells) passes at both levels. The top's sign-off times each partition by its Liberty view; the flat
figures read both levels' netlists with the parasitics that the sign-off extracted. The picture
above and the IR map, drawn again from the run at `1abf934`, came out byte for byte those of the run
at `19b7036`.

## Closed and open

Closed:
- the specification, interface, integration notes, design review and release note
- RTL of both levels at full size (four partitions, 20 SRAMs), the top proved equal to its RTL,
  both benches passing in both simulators and from random start states, scan entry out of reset
- the partition outline at the specification's 53%, the top grid over every row with declared feed
  points, the trees balanced at the clock muxes and on the routed wires to the partition's mean
  register arrival
- SIGNOFF PASS of both levels in `make signoff` at `1abf934`, and of both levels' release bars
- the project's own checks, every one passing at `1abf934`: four-state reset check, scan shift
  through all 20 chains, fixed latency on the final netlists, crossing report, floorplan measure,
  flat timing in both modes at both corners, clock insertion, skew, crossings and host_clk at both
  corners
- hand-off views of both levels by `make handoff`, with LEF and Liberty of the top, from the run at
  `1abf934`; the stricter antenna deck found no marker on its merged top GDS

Open: nothing in [signoff/pending](signoff/pending); the weaknesses above are listed in the
release note.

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

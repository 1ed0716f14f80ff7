# Karlskrona-FEC

Karlskrona-FEC is the forward-error-correction layer of a four-link automotive camera
deserializer in IHP SG13G2 at 175 MHz. It sits between four camera-link PHYs and the chip's
CSI-2 bridge. Each link has its own partition, `fec_port`, which deinterleaves the received
symbols, decodes shortened Reed-Solomon codewords over GF(2^10) with a fixed latency, delineates
A-packets and encodes the uplink. The partition is hardened once and placed four times in the top
level `fec_top`, which divides the clock, buffers each port's packets, arbitrates them onto a
128-bit AXI4-Stream and executes configuration requests from the host.

![fec_top of release 1.1 with its four partitions, standard cells, clock nets and TopMetal1 straps](runs/fec_top_eco1_small.png)

## Status

Release 1.1 is current. It is an ECO on the routed top of release 1.0 that gives every partition
data pin a buffer of its own, raises the hold margin at the PHY receive inputs, repairs most of the
top's slow data nets under a 0.6 ns edge limit in its own constraints, and hands off views that time
as the sign-off does. The RTL, the partition, the clock trees and every released cell's place are
unchanged. `make signoff` ran from a clean checkout of `e6c9636`
([runs/signoff_make_6.rst](runs/signoff_make_6.rst)): **SIGNOFF PASS** for `fec_port`, and for the
ECO'd top `fec_top_eco1` **SIGNOFF FAIL** on one check, electrical, where 600 pins on 243 nets are
still over the ECO's 0.6 ns edge limit at the slow corner (9,204 pins on 2,756 nets at 1.0). Every
other check of the top passed, setup and hold with more margin than at 1.0 (+0.081 and +0.043 ns),
and every own check passed but the new boundary check of the partition pins.
The partition's release bars gave SIGNOFF PASS; the top's were not run, since they admit nothing
open. Those edges, and the partition pins that still see more load or slower edges than the
partition assumes, stand in [signoff/pending](signoff/pending) with their figures, so **release
1.1 is not signed off**. The commits after `e6c9636` add records, documents, the hand-off default
and a picture rule, and move the ECO's two calls that place and route its edits into a hook in
`tools/`. That move was checked by a rerun of the ECO up to its routed repair, which gave the same
figures to the last digit; `make signoff` was not run again after it.

Release 1.0, commit `1abf934`, is the last signed-off release: `make signoff` gave SIGNOFF PASS for
`fec_port` and `fec_top` and every own check passed, and `signoff run --release` passed at both
levels ([runs/signoff_make_5.rst](runs/signoff_make_5.rst)). `make signoff` still builds its
databases unchanged on the way to release 1.1.

| release | build | sign-off | hand-off |
|---|---|---|---|
| 1.1 (current) | `make signoff` | `signoff run signoff/fec_port.toml`, then `signoff/fec_top_eco1.toml` | `make handoff` |
| 1.0 | `make fec_port-views fec_top-final` | `signoff run signoff/fec_port.toml`, then `signoff/fec_top.toml` | `make handoff HANDOFF_TOP_VARIANT=base HANDOFF_SDC_fec_top=constraints/fec_top.MODE.sdc` |

Weaknesses besides the open items:
- clk_half's skew depends on how one gated tree's net is routed: a rerun of the 1.0 clock steps
  routed it through a 1.6 kohm detour and read 0.651 ns, over the 0.6 ns allowed, where the
  released layout reads 0.471 ns; the clocks were frozen in the ECO
- the top has no spare cells, so no metal-only ECO is possible on it

Figures below come from the run at `e6c9636` unless they name release 1.0.

## Targets and results

| target | specification | measured | from |
|---|---|---|---|
| throughput, every port | one symbol per clk_sym cycle, no stall | 1.000 decoded symbols per clk_sym cycle, lowest of four ports | `fec_top_tb +test=workload`, RTL and final netlists |
| partition latency, PHY pin to `dn_data`, less the structural delay | at most 660 clk_sym, one constant | 626 for every byte of clean, corrected and failed codewords | `fec_port_tb +test=latency`, `make latency-final` |
| top latency per byte without contention | at most 10 clk_half | 9.5 | `fec_top_tb +test=workload`, `make latency-final` |
| key-equation iteration; Chien search | at most 4 clk_sym; one root a cycle | 4 (PE_COUNT 9); one a cycle over 256 positions | `rs_key_equation`, `rs_chien_search` |
| setup, slow corner, 5% OCV, 3% uncertainty | not negative | fec_port +0.491 ns; fec_top_eco1 +0.081 ns (1.0: +0.055 ns); flat +0.102 ns | sign-off of each level; `make flat-timing` |
| hold, slow and fast corners, both modes | not negative | fec_port +0.124 ns; fec_top_eco1 +0.043 ns (1.0: +0.003 ns); flat func +0.045 ns, flat shift +0.045 ns (fast) | as above |
| insertion delay from the clk_sym pin | at most 5.1 ns | 3.941 ns latest, slow corner | `make clock-report` (flat) |
| skew within each clock | 0.6 ns | clk_sym 0.368, clk_half 0.471, clk_qtr 0.144 ns slow; 0.267 ns or less fast | `make clock-report` (flat) |
| clk_sym against each divided clock at crossing registers | 0.5 ns at both corners | 0.297 ns (clk_half) and 0.268 ns (clk_qtr) slow; 0.121 and 0.145 ns fast | `make clock-report` (flat) |
| clock slew, typical corner | at most 150 ps | fec_top_eco1 71.6 ps; fec_port 62.8 ps | sign-off clocks |
| host_clk pin latency | 2.2 ns slow, 0.95 ns fast, within 0.3 ns | 2.122 and 0.873 ns | `make clock-report` (flat) |
| partition utilization, routed | 53% (die 1.90 to 1.98 mm2) | 53.2%, die 1.940 mm2 | fec_port sign-off |
| channels between partitions | at most 40 um | 29.76 to 30.24 um | `make floorplan-measure` |
| static IR drop | 2.0% partition, 1.0% top | fec_port 0.071%; fec_top_eco1 0.314% | sign-off of each level ([IR map of the 1.0 top](runs/fec_top_ir_vdd.png)) |
| DRC, LVS | clean, no waiver | 0 violations, LVS matched at both levels | sign-off of each level |
| edges on the top's nets, slow corner (1.1) | at most 0.6 ns | **243 nets (600 pins) over, worst 1.73 ns**; 1.0: 2,756 nets (9,204 pins), worst 2.13 ns | sign-off electrical of `fec_top_eco1` |
| hold at every PHY receive pin, fast corner (1.1) | at least +0.030 ns, both modes | +0.043 ns func, +0.160 ns shift; 1.0: +0.003 and +0.117 ns | `make boundary-check` |
| load on partition outputs, slow corner (1.1) | at most 20 fF | **98 of 168 over, up to 204 fF**; 1.0: 125, up to 501 fF | `make boundary-check` |
| edge at partition data inputs, slow corner (1.1) | at most 0.071 ns | **46 of 256 slower, up to 0.52 ns**; 1.0: 251, up to 1.19 ns | `make boundary-check` |
| hand-off views timed alone against sign-off (1.1) | within 5 ps, same sign | equal to the sign-off at every level, mode and corner to the printed ps (top: setup +0.081 ns slow, hold +0.043 ns fast); 1.0: the top's fast hold read -0.004 ns against +0.003 ns | `make handoff-timing` |
| cells | 18,000 per partition, 14,000 top own, 86,000 in all | 22,929 per partition, 29,006 top own, 120,722 in all | sign-off size |
| coverage, lines and branches | 90% | fec_port 100% and 99.1%, fec_top 99.4% and 98.3% | sign-off coverage |
| mutants | 85%, 70% in control logic | fec_port 93% and 90%, fec_top 97% and 85% | sign-off mutants |
| power at the typical corner, workload | none | fec_port 39.4 mW, fec_top_eco1 176.5 mW | sign-off power |

The cell counts exceed the specification's plan; sign-off's size bar (1.5 times the planned
cells) passes at both levels. The top's sign-off times each partition by its Liberty view; the flat
figures read both levels' netlists with the parasitics that the sign-off extracted. Rows marked 1.1
are release 1.1's own targets (Karlskrona-FEC specification, section Release 1.1 ECO); figures in
bold miss them.

## Closed and open

Closed:
- the specification, interface, integration notes, design review and release notes
- RTL of both levels at full size (four partitions, 20 SRAMs), the top proved equal to its RTL,
  both benches passing in both simulators and from random start states, scan entry out of reset
- the partition outline at the specification's 53%, the top grid over every row with declared feed
  points, the trees balanced at the clock muxes and on the routed wires to the partition's mean
  register arrival
- release 1.0: SIGNOFF PASS of both levels in `make signoff` at `1abf934` and of both levels'
  release bars, with every own check passing
- release 1.1: the ECO on the routed top with its own sign-off configuration and frozen table
  (no released cell moved, clocks and logic unchanged), SIGNOFF PASS of `fec_port` and of its
  release bars, every check of `fec_top_eco1` but electrical, hold of at least +0.043 ns at every
  PHY receive pin, and the own checks of the run at `e6c9636` but the boundary check
- hand-off views that time as the sign-off does: extraction and resolved constraints from the
  routed DEF, as the sign-off reads it, and the sign-off's reference registers

Open, each in [signoff/pending](signoff/pending) with its figure:
- 243 nets (600 pins) of the top over the 0.6 ns edge limit at the slow corner, in full rows and
  crowded wires where the ECO can neither grow the driver in place nor add a buffer
- 98 partition outputs over 20 fF, where the wire to the pin's buffer detours through the strip
  above the partitions, and 46 partition inputs slower than 0.071 ns, among them the 12 reset pins
  under the buffer SRAMs

The release note lists the open items of the next rebuild: the 0.6 ns limit from placement on, room
beside the reset pins in the trunk row, a route rule for the clock nets, and spare cells.

## Building

The repository needs the installed sign-off command `signoff`, which is the project's sign-off,
the synthesis, layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Verilator, KLayout and the IHP SG13G2 kit under
`$PDK_ROOT`. `build/` holds every result and is never committed.

| command | what it does |
|---|---|
| `make -j4 ci` | the test command, as CI runs it (`.ci/run`): model tests, both benches with coverage and mutants, the partition's flow through global placement, the equivalence proofs of the partition's placed netlist and of the top, early sign-off of both levels, the project's own checks on their bad inputs |
| `make signoff` | every level from a clean checkout to GDS, release 1.0's top and then release 1.1's ECO on it, the sign-off of the partition and then of the ECO'd top, and the project's own checks on the layouts that sign-off read; a table at the end says what passed |
| `make synth` | synthesis of both levels |
| `make fec_port-views`, `make fec_top-final` | layout of each level to GDS (release 1.0) |
| `make fec_top_eco1-final` | the release 1.1 ECO on the routed top, to GDS |
| `make handoff` | the hand-off views of both levels with their manifest (`build/handoff`), `make handoff-timing` times them alone |
| `make checks` | the project's own checks: four-state reset check, scan shift, fixed latency on the routed netlists, clock report, flat timing, crossing report, floorplan measure; `make boundary-check` holds the partition pins to their assumed loads, edges and PHY receive hold |
| `make antenna-strict` | the stricter antenna deck on the merged top GDS (about 40 minutes on one core) |
| `signoff run signoff/fec_port.toml`, then `signoff/fec_top_eco1.toml` | the sign-off of each level of release 1.1 (`signoff/fec_top.toml` for release 1.0's top) |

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

# Karlskrona-FEC

Karlskrona-FEC is the forward-error-correction layer of a four-link automotive camera
deserializer in IHP SG13G2 at 175 MHz. It sits between four camera-link PHYs and the chip's
CSI-2 bridge. Each link has its own partition, `fec_port`, which deinterleaves the received
symbols, decodes shortened Reed-Solomon codewords over GF(2^10) with a fixed latency, delineates
A-packets and encodes the uplink. The partition is hardened once and placed four times in the top
level `fec_top`, which divides the clock, buffers each port's packets, arbitrates them onto a
128-bit AXI4-Stream and executes configuration requests from the host.

![fec_top as laid out by make signoff at commit aa7a007, with its four partitions, standard cells, clock nets and TopMetal1 straps](runs/fec_top_small.png)

## Status

The current RTL mends two faults of the last layout's RTL (commit `bb8a3bd`). The end and error
masks of a packed beat stood in bytes 12 to 15 behind null bytes, which any AXI4-Stream component may
remove or fill: each byte of the output stream now carries its own end and error bit in
`m_axis_tuser` (32 bits), data bytes stand from byte 0, and a packet cut with no byte pending ends in
a closing beat of one 0x00 byte (Karlskrona-FEC interface, section Output stream). The crossing
assertions stayed off after a reset of the documented minimum (eight clk_sym edges at the pins):
they now arm after five held edges, the shortest that such a pulse gives at any alignment to the
divider. Both benches pass, with a test for each fault that fails before its mend
(`fec_top_tb +test=line_rate_interconnect`, `make minimal-reset-case`).

The stream form is made from the output register on the way to the pins, and the arbiter and its
registers carry the compact beat of release 1.2. Made ahead of the output register, in three forms,
it moved the configuration engine over a port buffer channel in global placement and the top did not
route ([runs/layout_user_bits.rst](runs/layout_user_bits.rst)). `make signoff` at commit `aa7a007`
laid out the top again from its floorplan stage at 4 threads, on the partition's unchanged layout,
and every project check on the layouts passed. The top's sign-off failed only the frozen check's pin
order, where the two pins beside the new TUSER pins changed neighbour; commit `44dfe58` lists them
with the TUSER pins, and the top's sign-off runs were run again on the same layout: **SIGNOFF PASS**
for `fec_port` and `fec_top`, and for both levels' `signoff run --release`
([runs/signoff_make_12.rst](runs/signoff_make_12.rst)). The block is signed off at `44dfe58`.

Figures of layouts, sign-off and the own checks below come from those runs unless a row says
otherwise.

The layout of `make signoff` at `6a4d9a7`, signed off at `bb8a3bd`, is the previous layout of the top
([runs/signoff_make_11.rst](runs/signoff_make_11.rst)); it carries the two faults above. Release 1.2
(commit `5171384`) gave SIGNOFF PASS at both levels ([runs/signoff_make_10.rst](runs/signoff_make_10.rst),
run 2) but drops short packets at line rate and failed the flat clock report (clk_half skew 0.646 ns
against 0.6 ns). Release 1.1 (commit `e6c9636`), an ECO on release 1.0's routed top, is superseded and
was never signed off. Release 1.0 (commit `1abf934`) was signed off. No script or patch of an ECO of
an earlier layout is kept apart from the build: the ECO of the routed top (`flow/top_eco.tcl`) is a
stage of every top layout.

| release | build | sign-off | hand-off |
|---|---|---|---|
| current RTL | `make signoff` | `signoff run signoff/fec_port.toml`, then `signoff/fec_top.toml` | `make handoff` (not run for this layout) |
| 1.2 | `git checkout 5171384 && make signoff` | `signoff run signoff/fec_port.toml`, then `signoff/fec_top.toml` | `make handoff` at that commit |
| 1.1 (superseded) | `git checkout e6c9636 && make signoff` | that commit's `signoff/fec_top_eco1.toml` | `make handoff` at that commit |
| 1.0 | `git checkout 1abf934 && make fec_port-views fec_top-final` | `signoff run signoff/fec_port.toml`, then `signoff/fec_top.toml`, at that commit | `make handoff HANDOFF_TOP_VARIANT=base` at `e6c9636` |

In that run the partition's stages were all up to date and only its views were written again, the
top took 29 minutes from its floorplan stage through the ECO, and the sign-off runs and checks about
50 minutes more.

## Targets and results

| target | specification | measured | from |
|---|---|---|---|
| throughput, every port | one symbol per clk_sym cycle, no stall | 1.000 decoded symbols per clk_sym cycle | `fec_top_tb +test=workload`, current RTL; its final netlists (`make latency-final`) |
| output, four ports at line rate, `m_axis_tready` high | up to 16 bytes per clk_half cycle, no stall | no packet dropped with back-to-back two-byte packets on four ports, on two ports, or four-byte packets on four ports (release 1.2's RTL dropped 4,155 of 5,760, 1,359 of 2,880 and 1,280 of 2,880); at most 62.5% of the transfers by design; every packet of 2 to 12 bytes whole with its error bit behind an interconnect that removes null bytes and packs transfers | `fec_top_tb +test=line_rate`, `+test=line_rate_interconnect`, current RTL |
| partition latency, PHY pin to `dn_data`, less the structural delay | at most 660 clk_sym, one constant | 626 for every byte of clean, corrected and failed codewords | partition bench and sign-off; `make latency-final` on the final netlist |
| top latency per byte without contention | at most 10 clk_half | 9.5 (RTL and final netlists) | `fec_top_tb +test=workload`, `+test=latency_age`; `make latency-final` |
| setup, slow corner, 5% OCV, 3% uncertainty | not negative | fec_port +0.865 ns; fec_top +0.168 ns; flat timing +0.168 ns | sign-off of each level; `make flat-timing` |
| hold, slow and fast corners, both modes | not negative | fec_port +0.133 ns; fec_top +0.064 ns; flat timing +0.064 ns | sign-off of each level; `make flat-timing` |
| edges, slow corner | at most 0.6 ns at both levels | none over at either level (top worst 0.567 ns) | sign-off electrical |
| insertion delay from the clk_sym pin | at most 5.1 ns | 4.005 ns latest (clk_half), slow corner (1.0: 3.936 ns; 1.2: 4.306 ns) | `make clock-report` (flat) |
| skew within each clock | 0.6 ns | clk_sym 0.127, clk_half 0.351, clk_qtr 0.067 ns slow; 0.242 ns or less fast (1.2: clk_half **0.646** slow) | `make clock-report` (flat) |
| clk_sym against each divided clock at crossing registers | 0.5 ns at both corners | 0.178 ns (clk_half) slow; 0.115 ns fast | `make clock-report` (flat) |
| clock slew, typical corner | at most 150 ps | fec_top 84.3 ps; fec_port 63.7 ps | sign-off clocks |
| host_clk pin latency | 2.2 ns slow, within 0.3 ns | 2.098 ns slow; 0.860 ns fast against 0.95 ns | `make clock-report` (flat) |
| partition utilization, routed | 53% (die 1.90 to 1.98 mm2) | **54.4%** with the spare cells, die 1.940 mm2 | fec_port sign-off |
| static IR drop | 2.0% partition, 1.0% top | fec_port 0.060%; fec_top 0.180% | sign-off of each level |
| DRC, LVS | clean, no waiver | clean and matched at both levels | sign-off of each level |
| PHY receive hold, fast corner | at least +0.030 ns, both modes (release 1.2's bar) | +0.149 ns func, +0.152 ns shift | `make boundary-check` |
| partition pins against the partition's budgets | driver sg13g2_buf_4, 20 fF added | no pin outside in either mode at either corner (168 outputs, 256 inputs) | `make boundary-check` |
| spare cells | every row point within 150 um | fec_port 41 groups, 146.9 um; fec_top 88 groups, 143.7 um | `make spare-check` |
| cells | 18,000 per partition, 14,000 top own | 23,038 logic cells per partition; top own 33,007 at synthesis | sign-off size; synthesis |
| coverage, lines and branches | 90% | fec_port 100% and 99.7%, fec_top 99.5% and 98.6% | sign-off coverage |
| mutants | 85%, 70% in control logic | fec_port 96.7% and 95.0%, fec_top 100% and 100% by the design's own bench (one equivalent mutant in each, one set aside at the top) | sign-off mutants |
| power at the typical corner, workload | none | fec_port 39.6 mW, fec_top 177.7 mW | sign-off power |

Targets marked as release 1.2's bar are that release's own (Karlskrona-FEC specification, section
Release 1.2 rebuild); figures in bold miss a target.

## Closed and open

Closed:
- the specification, interface, integration notes, design review and release notes, for the
  current RTL
- RTL of both levels at full size (four partitions, 20 SRAMs), both benches passing
- the layout of both levels of the current RTL: SIGNOFF PASS of both levels and of their release
  bars at `44dfe58`; flat timing, scan shift, the four-state check, fixed latency on the final
  netlists, flat clock report, crossing report, spare check and boundary check passing on the same
  layouts ([runs/signoff_make_12.rst](runs/signoff_make_12.rst))
- the three faults of release 1.2's RTL, each with a test that fails before the mend and passes
  after it: `fec_top_tb +test=line_rate` (packed beats), `fec_port_tb +test=resync` (resyncs in
  consecutive cycles), `make phase-offset-case` (every crossing guard fires with div_phase one cycle
  ahead)
- two faults of those mends: the masks of a packed beat in null bytes (the top bench now inverts
  every null byte before it decodes a beat, and `line_rate` carries failing codewords under packed
  beats; ten top runs fail on the RTL before `ff4651a`), and the uplink FIFO's crossing check after
  rst_sym_n (`fec_port_tb +test=reset_after_edge`, with the reset registers modelled 0.1 ns after
  their clk_sym edge, fails before `14163ee`); the same commit arms the SRAM wrappers' same-word
  check in every partition run, where it had been armed only in the resets run
- two faults of the RTL at `bb8a3bd`, each with a test that fails before the mend and passes after
  it: the masks of a packed beat behind null bytes, which an AXI4-Stream component may remove
  (`fec_top_tb +test=line_rate_interconnect` reads the stream only through a model of an
  interconnect that removes null bytes and packs transfers; no packet of 3,266 arrives whole before
  the mend), and crossing assertions left off by a reset of the documented minimum
  (`make minimal-reset-case`, at each of the four alignments of the pin to the divider; before the
  mend some partition or the top stayed silent at every alignment)
- a fault of the crossing assertions found by the top's gate-level simulation: from a random start
  state they armed on a reset that the top's reset registers faked for an edge, and fired in all 24
  runs of the sign-off's gatesim group on the layout of `6a4d9a7`; armed only after a reset held for
  seven clk_sym edges, all 24 pass (`bb8a3bd`)
- release 1.0: SIGNOFF PASS of both levels and of their release bars
- release 1.2: SIGNOFF PASS of both levels and of their release bars, with the 0.6 ns edge limit,
  spare cells at both levels and the top's frozen outline, pins and pin order against release 1.0;
  flat timing, scan shift, the four-state check, fixed latency, crossing report, spare check and
  boundary check passing on the same layouts ([runs/signoff_make_10.rst](runs/signoff_make_10.rst))

Open (no sign-off item is pending, so the pending list `signoff/pending` is removed):
- the hand-off views of the current layout (`make handoff`) were not written
- the partition's utilization of 54.4% against 53%: the top's frozen outline fixes the partition's
  width, and a core large enough for 53% would put the die over the locked 1.98 mm2
- release 1.2's top failed the flat clock report (clk_half skew 0.646 ns at the slow corner); the
  current layout passes it (0.351 ns)
- the top's frozen check excepts the 32 TUSER pins and the order of the two pins beside them, since
  the output stream's TUSER grew from one bit to 32; every pin of release 1.0 keeps its place

Weaknesses found and not mended:

- the loads of `line_rate` and `line_rate_interconnect` (2- to 12-byte packets with failing
  codewords) are extra benches, so they run in the sign-off's coverage group and not in CI's bench
  run; five design runs still carry packed beats with error bits there
- a packed beat whose only end is on its last byte looks like a last beat at the pins, and a flagged
  0x00 alone in its beat may be a closing beat or a packet's real last byte; the top bench tries both
  readings, and only the closing beat after rst_sym_n is known for certain
- the interconnect model packs a transfer only into one of the same TDEST without TLAST, and the
  latency checks stay on each byte's edge at the pins, so no check times bytes behind the model
- `reset_after_edge` cannot see the uplink FIFO's pointers, so their value of 1 at the reset rests
  on the order of the bench's events; the FIFO's read-pointer check, mended with the write-pointer
  check, cannot be reached by legal pins
- the top bench cannot see when a beat closes, so it does not check that a beat waiting behind
  others holds at least 12 bytes, and it allows one clk_half cycle more for a byte whose port's
  previous beat left at the edge before
- under contention the top bench bounds a byte's time at 20 clk_sym cycles plus 4 for each beat of
  another source; the specification gives no bound there, and the bound was 2 a beat before the
  packed beats (one byte of `decoder_limits` took 29 cycles against 28)
- the partition bench runs at PE_COUNT 9 only; the resync runs of consecutive markers were run at
  PE_COUNT 17 by hand only before the mend
- no assertion checks that `cfg_rx_enable` and `cfg_erasure_enable` change only in their allowed
  phase, because the partition bench changes them at any clk_sym cycle; at the top their source is
  a clk_half register
- the crossing assertions stay off until the partition's rst_sym_n has been held for five clk_sym
  edges (at the pins, a pulse of eight), so a run with a shorter reset checks no crossing; every
  bench run starts with a longer one. `make minimal-reset-case` runs one random start state of the
  clock unit (seed 1), in which the phase copies of ports 0 to 2 start a phase ahead of the divider,
  so each copy meets all four alignments over the four runs; other seeds were not run, and that a
  random start alone arms nothing rests on the reasoning in the specification (section Clocks) and on
  no assertion firing before the offset in those runs
- the port buffer's two read places cap a port's SRAM reads at two beats every three clk_half
  cycles; the specification argues that this is above a port's rate of closed beats, but no bench
  case measures how fast a full SRAM pair drains
- the routed balance and the ECO route the whole top again from new guides when incremental calls
  leave faults; in the run before the thinner SRAM supply pairs that fallback did not close the
  route (28 to 114 faults left), and with them it did not run, so it has never been seen to close
  one
- the top routes only while global placement leaves the configuration engine in the north-east:
  with small changes to the arbiter the engine moved over port 1's or port 2's buffer channel and
  global routing failed (runs/layout_user_bits.rst), and neither a region nor a seed for the engine
  gave a better placement, so a later change of the top's logic may need the same care
- no bench case reads a counter in the execute cycle of one of its increments
- the top bench's model of the reset pins takes the synchronizer depth that rst_sym_n shows at
  power-up for all three pins, where the rst_half_n path is one register shorter, so a rst_half_n
  release in a phase-0 cycle would fail its reset check falsely; the directed reset cases are timed
  to avoid it
- two mutants of the partition's key equation survive as equivalent: `busy` stuck at 1 in
  `iteration_end` (busy is 0 only with slot 0), and the x^15 correction coefficient held (it reaches
  only Lambda_16, non-zero only when the codeword fails early)

## Building

The repository needs the installed sign-off command `signoff`, which is the project's sign-off,
the synthesis, layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Verilator, KLayout and the IHP SG13G2 kit under
`$PDK_ROOT`. `build/` holds every result and is never committed.

| command | what it does |
|---|---|
| `make -j4 ci` | the test command, as CI runs it (`.ci/run`): model tests, both benches with coverage and mutants, the partition's flow through global placement, the equivalence proofs of the partition's placed netlist and of the top, early sign-off of both levels, the project's own checks on their bad inputs |
| `make signoff` | both levels from a clean checkout to GDS (the partition's layout at 8 threads, `LAYOUT_CORES_fec_port`, the top's at 4, `LAYOUT_CORES_fec_top`), the sign-off of each level, the project's own checks on the layouts that sign-off read, and the release bars of both levels; a table at the end says what passed |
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

Layout of the packed beats, the resync count and the crossing assertions
========================================================================

The RTL mends of commits ca03554 (every resync reported, crossing assertions that compare with the
real divided clocks) and a7bfe2e (packed beats) were laid out on 2026-12-23 in clean clones with
``LAYOUT_CORES`` at 8, the partition first. The partition's RTL does not contain the port buffer or
the arbiter, so after the partition was built its later runs were seeded with its build folder and
with ``rtl/port_buffer.sv`` and ``rtl/output_arbiter.sv`` dated before its synthesis; its netlist is
that of every commit from ca03554 on. A run of release 1.2's RTL (83ec076) with the same tools served
as the control for the top.

Partition
---------

The first layout (ee02c2c) passed every sign-off check but the edge limit: six scan enable pins of
the deinterleaver at 0.6085 ns against 0.6 ns at the slow corner, on a net that an sg13g2_inv_1
drove over 500 um::

   fail slew/func/slow_1p08V_125C: 6 pins over; worst u_deinterleaver.pair_even_index_q[0]$_DFF_PN0_/SCE 0.6085 ns (at most 0.6)

A slew margin on the routed repair (58da334) changed nothing, because that repair saw no pin over
by its own extraction and the net is held constant by case analysis in both modes. A repair of the
test nets with the case analysis lifted after the tree, tried in the scratch build only, gave
0.6482 ns after routing. ``flow/port_test_nets.tcl`` (610d5ec) made the one driver an sg13g2_inv_8
on the routed wires before the last repair, and the sign-off then passed.

``signoff run signoff/fec_port.toml --record`` on that layout, with the benches of 33992fb:

============================== ==================== ======================
figure                         release 1.2          current RTL
============================== ==================== ======================
verdict                        SIGNOFF PASS         SIGNOFF PASS
setup, slow corner             +0.502 ns            +0.865 ns
hold                           +0.124 ns            +0.133 ns
utilization, routed            54.1%                54.4%
cells, synthesis               23,067 logic         23,639 (23,038 logic)
static IR drop                 0.054%               0.060%
power, typical corner          39.3 mW              39.6 mW
clock skew / slew              \-                   0.169 ns / 63.7 ps
lines / branches covered       100% / 99.1%         100% / 99.7%
mutants / control mutants      93% / 90%            96.7% / 95.0%
============================== ==================== ======================

Top
---

Every top run stopped in global routing with congestion (GRT-0116), so none reached detailed
routing, the ECO or sign-off.

========= ========= ==================== ========== ============ ==============================
run       commit    change               movable    wire after   global route
                                         area, GPL  global place
========= ========= ==================== ========== ============ ==============================
control   83ec076   release 1.2's RTL    774,743    3.83 m       15,745 over, tightest 133%;
                                         (51.4%)                 routed
top_p1    a7bfe2e   packed beats         \-         \-           67,299 over, tightest 208%;
                                                                 1,141 nets across port 1's
                                                                 buffer channel, 643 tracks
top_p2    ce409c8   one byte write a     821,205    4.96 m       59,115 over, tightest 254%;
                    slot, no grant path  (54.5%)                 1,216 nets across port 2's
                    into packet starts                           channel, 636 tracks
top_p3    33992fb   density target 0.65  \-         5.35 m       64,275 over, tightest 225%;
                                                                 1,293 nets, 636 tracks
========= ========= ==================== ========== ============ ==============================

The percentages are the movable area over the free core as global placement reports it. Three
probes ran in a scratch build from the floorplan of top_p2 and were not committed: every named
cell of a port buffer seeded over its own SRAM pair before a global placement without initial
placement (the ports' buffer logic stood in port order again, where top_p2 had ports 0 and 1 in each
other's column, but the wire stayed at 4.96 m); soft blockages over the four buffer channels (5.50 m,
and global routing at 114% of all tracks); timing-driven placement off (5.25 m, and the placer
raised the target density to 0.56 because the cells no longer fitted under 0.55).

Four more probes synthesized a changed port buffer in scratch builds and placed the top, from
the partition and floorplan of top_p2:

========= ========================================== ========== ============ ====================
probe     port buffer                                free core  wire after   global route
                                                     at GPL     global place
========= ========================================== ========== ============ ====================
probe_a   release 1.2's                              51.4%      3.88 m       not run
probe_b   current, with every first packet end       54.3%      4.96 m       not run
          closing the beat (the mark logic stays)
probe_c   current, packed beats through the closed   \-         \-           not run (synthesis
          queue instead of straight to the output                            34,919 cells)
probe_d   current, no beat straight from the beat    54.3%      4.16 m       25,730 over, tightest
          register to the output (aged beats too);                           178%; 1,052 nets
          not a working design, for its size only                            across port 1's
                                                                             channel, 643 tracks
========= ========================================== ========== ============ ====================

Probe_a brings the top back to the control's figures, so the port buffer is the whole
difference. In the current RTL the latest path of synthesis runs from one port's beat state through
the arbiter's grant into another port's beat commit and closed queue; probe_d, which has no such
path, cut the wire by 16% and the global route's overflow by more than half, but still overflowed
with the same area. A next layout needs both: the beat register must not depend on the grant in its
own cycle (an aged beat that goes through the closed queue costs one clk_half cycle, so AGE_MAX
would be 4), and the port buffer must give back about the area that the packed beats added.

What was read
~~~~~~~~~~~~~

Synthesis without the partition's timing view gave the top 36,093 cells at a7bfe2e and 33,737 at
ce409c8, against 31,221 for release 1.2, and moved the latest path of a7bfe2e (one port's SRAM beat
count through the arbiter's grant into another port's descriptor count) back to the configuration
counters. In the layout flow, with the view, ce409c8 gave 34,855 cells against release 1.2's
31,105, and its latest path still ran through the grant, from port 2's beat end marks into port 1's
closed queue; the message of ce409c8 reports the figures without the view. After placement the setup repair
resized 31,621 cells and added 6,155 buffers (control: 12,420 and 2,798), and the movable area grew
from 855,452 to 960,137 um2. The congestion report places the overflow in the port buffer
channels, whose mouths the nets of the buffers' beat registers, SRAM write data and head registers
cross, and the buffer logic of one port was found in the channel of its neighbour.

The cause is not settled. The figures point to the packed beats' extra logic and its repair taking
the top's free core from 51% to 55% against a placement target of 0.55, where global placement
has to spread every port's buffer over the whole band, but no run showed a change that brings the
wire back to the control's.

Not done
--------

No top layout of the current RTL exists: no detailed routing, ECO, top sign-off, flat timing,
clock report, boundary check, latency on the final netlists or hand-off views. Release 1.2's layout
(5171384) remains the last layout of the top, with the RTL before these mends.

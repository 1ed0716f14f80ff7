Top layout of the per-byte user bits
====================================

The output stream's TUSER grew to two bits a byte (interface, section Output stream). The first
layouts of that RTL stopped in global routing, although the top's own logic had grown by 157 cells.
All runs below ran on 2026-12-23 at 4 threads from the top's floorplan stage, on the partition of
every commit since 33992fb (its netlist did not change), with the floorplan of 6cd6f2b.

Global routing
--------------

=========================== ============ ========== =========== ============ ========= =================
run                         stream form  engine x   wire after  over the     short of  tightest
                                         (median)   global      adjusted     free      area
                                                    placement   capacity     tracks
=========================== ============ ========== =========== ============ ========= =================
top_p7, release 1.2's form  none         about 4400 3.79 m      13,298       \-        137% (1541, 1800)
top_u1 (65d4dc6)            after grant  1446       4.34 m      28,384       501       166% (2290, 1699)
top_u2 (b22e196)            per source   3705       4.70 m      43,250       2,033     203% (2866, 1829)
top_u3 (c35598f)            byte count   3714       4.61 m      41,798       1,730     206% (2866, 1829)
top_u4, top_u3 with 64 um   byte count   3713       4.60 m      39,054       1,866     203% (2837, 1829)
SRAM supply pairs
top_u5, count after grant   byte count   1384       4.37 m      36,063       506       173% (2261, 1699)
top_u6 (aa7a007)            after the    4411       3.78 m      12,670       31        136% (1541, 1800)
                            output
                            register
=========================== ============ ========== =========== ============ ========= =================

The stream form column says where the per-byte user bits, the cleared mask bytes and the closing
beat were made: after the arbiter's grant had selected a source (top_u1), for each of the five
sources ahead of the grant (top_u2), from a byte count that the sources sent instead of keep bits
(top_u3 to top_u5), or from the output register on the way to the pins (top_u6). Engine x is the
median x of the configuration engine's registers after global placement, in um. top_u4 and top_u5
ran in scratch clones and top_u6 first in a scratch clone, whose synthesized top is byte-identical
to that of aa7a007.

Cause
-----

Each failing run stopped where the configuration engine had been placed: over port 1's buffer channel
(top_u1, top_u5) or at the west end of port 2's stack (top_u2 to top_u4). Those two regions already
carry the beats of ports 0 and 3 to the arbiter at the centre of the north edge. In top_p7 the
engine stood in the north-east, over the gap west of port 3's stack and above that stack, and the
tightest area was the west mouth of port 1's channel at 137%.

The placement of the engine does not follow from its connections, which are the same in all these
netlists (about 960 registers of each port buffer in the fan-out of its age register, 286 of each
partition's outputs and the arbiter's response source). Global placement without timing gave the
old netlist 3.41 m with the engine at x 4292, and the same with one pin moved by 500 um, while the
netlist of c35598f gave 4.18 m with the engine at x 3657. On release 1.2's RTL, the port buffer's
keep without the mask bytes alone kept the engine in the north-east (3.89 m); the arbiter of 65d4dc6
with the new pins moved it to x 2613 (4.75 m), and so did the same with the 31 new pins east of the
test pins instead of west of the output stream (4.78 m). Every form that widened the arbiter's
multiplexers or added logic behind them moved the engine into a channel.

Tried at global placement and not taken: an inclusive region for the engine (in the gap west of port
3's stack, in the central gap, or over the whole north-east) gave 5.1 to 7.1 m, because the placer
takes a region's area from all other cells; placing the engine's registers in the north-east ahead of
placement in name order gave 6.4 m; moving them there after a first placement and placing again gave
5.2 m; Metal5 supply pairs at 64 um over the buffer SRAMs (top_u4) freed tracks at the SRAMs but not
in the channels.

Fix
---

aa7a007 keeps the compact form of release 1.2 through the port buffers, the response queue, the
arbiter and its skid and output registers, and derives the stream form from the output register on
the way to the pins (specification, section Output arbitration). The engine went back to the
north-east, the wire after global placement to 3.78 m, and global routing to 31 edges short of free
tracks, as with release 1.2's form. The conversion adds logic between the output register and the
pins, which the port budgets of the host streams time.

``make signoff`` at aa7a007 repeated top_u6 in the build folder of /work/main (the same 12,670 tracks
and 31 edges), routed it without a fault and took it through the routed balance and the ECO; its
sign-off is in signoff_make_12.rst.

Not run: a layout of the conversion after the output register with the 31 new pins placed
elsewhere, and the forms ahead of the register beyond global routing.

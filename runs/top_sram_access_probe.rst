Top probe: SRAM access in the cycle of its decision
===================================================

Every top layout of the packed beats stopped in global routing (layout_packed_beats.rst). The
port buffer's flops are two thirds of the top's cell area, and the SRAM pair's registered access
holds a 128-bit write data register, a second read stage and a third read place in every port. Commit
033a282 drove the pair's enable, address and write data in the cycle of the decision instead, with
two read places, and 00b5daa took it back. Both runs used ``LAYOUT_CORES`` 8 in scratch clones,
with the partition of 33992fb, whose inputs are those of every later commit.

============================= ============ ============ ============ ==========================
figure                        release 1.2  top_p2       top_p4       top_p5
                              (control)    (ce409c8)    (probe)      (033a282)
============================= ============ ============ ============ ==========================
top cells, synthesis          31,093       34,900       32,090       32,106
cell area, synthesis          611,286 um2  651,802 um2  581,142 um2  \-
movable area, global place    774,743 um2  821,205 um2  724,249 um2  738,027 um2
wire after global place       3.83 m       4.96 m       4.00 m       4.00 m
global route                  routed,      stopped,     routed,      routed,
                              15,745 over  59,115 over  19,230 over  13,550 over
                                                        left, 136%   left, 141%
detailed route                clean        \-           clean        clean
============================= ============ ============ ============ ==========================

top_p4 is the RTL of 033a282 without the TKEEP change of ff4651a, top_p5 that commit itself. The
cell counts are the synthesis script's without the partition's timing view; the area column counts
standard cells only.

The layouts routed, but the SRAM inputs no longer come from registers on the SRAM's own clock
branch. The SRAM needs 2.2 ns of setup and 1.0 to 1.4 ns of hold, and its clock pin sat 0.6 ns
behind the port buffer's registers at the end of a 0.66 pF leaf. Hold repair therefore strung ten
or more delay cells on each address, enable and write data pin, and after routing the flow's own
report of top_p4 read at the slow corner::

   worst slack max -6.08
   tns max -70.50
   Startpoint: g_buffer[3].u_buffer.read_pointer[6]$_DFFE_PP0P_
   Endpoint: g_buffer[3].u_buffer.u_sram_low.u_macro
    ... hold36887/X (sg13g2_dlygate4sd1_1)            23.84 ^ .../A_ADDR[6]
                                  -6.08   slack (VIOLATED)

About 4.5 ns of that path is hold delay cells. The routed balance of top_p4 also took 89 minutes,
because clk_half's latest register stood at 4.754 ns against a mean of 3.726 ns and the step
delayed 1,203 leaves with 1,572 cells up to 4.204 ns. top_p5 was stopped in that step once top_p4's
timing had been read, so neither run reached the ECO or sign-off.

Cause and what follows
----------------------

The specification's rule that each SRAM input is driven from a register on the SRAM's clock branch
(section Sizing) is what lets the SRAM's wide hold window be met by a few delay cells behind that
register, so 00b5daa restores the registered access. The probe shows that the congestion of the
packed beats is one of area: a port buffer about 70,000 um2 smaller over the four ports routes with
the same floorplan. A next attempt has to take that area out of the port buffer while keeping every
SRAM input on a register beside the SRAM, for example by keeping the write data in the closed queue
until the SRAM has taken it.

Not done
--------

No top layout of the current RTL exists, and no top sign-off was run. The partition was not laid
out again: the crossing check changes of 14163ee are simulation-only, and synthesis of the partition
gives a byte-identical netlist, register list and cell list before and after them.

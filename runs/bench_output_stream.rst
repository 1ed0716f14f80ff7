Top bench: the output stream behind an interconnect
===================================================

Release 1.2's packed beat carried its end and error masks as data in bytes 12 to 15, behind null
bytes at bytes count to 11. The AMBA 4 AXI4-Stream Protocol Specification (ARM IHI 0051A, section
Byte qualifiers) lets any component remove or insert null bytes, or pack bytes of the next transfer
of the same TDEST into them before TLAST. An interconnect that removes them moves the masks, and the
bridge then loses or invents packet ends and error flags. The top bench read the masks at the pins
and inverted the null bytes before it did, which models null bytes overwritten but not removed, so
it passed on that format.

The RTL of 65d4dc6 gives every byte its own end and error bit in m_axis_tuser. The bench of 044fd4c
checks each beat at the pins against that format and then passes it through a model of an
interconnect, which removes every null byte with its user bits and fills a transfer without TLAST
with the first bytes of the next transfer of its TDEST. Packets are rebuilt from the end bits of
what leaves the model, and timing stays on each byte's clk_half edge at the pins.

The run ``+test=line_rate_interconnect`` sends 24 codewords of back-to-back packets of 2 to 12 bytes
on all four ports at line rate, with m_axis_tready high, and four codewords a port fail on nine
errors in their check symbols, so that their packets end flagged. It needs every packet whole with
its error bit. Both rows below ran in the simulator at seed 1, the first on the RTL of 78f6cdf with
the new bench, the second on the RTL of 65d4dc6.

================================== ======================== ========================
figure                             masks behind null bytes  user bits per byte
================================== ======================== ========================
verdict                            BENCH FAIL               BENCH PASS
packets whole                      0 of 3,266               3,266 of 3,266
flagged packets whole              0 of 571                 571 of 571
packed beats with error bits       0                        221
transfers packed by the model      204                      1,187
errors, with no error limit        5,422                    0
================================== ======================== ========================

Lines from the failing run, in which the single TUSER bit reads as the end bit of byte 0::

   ERROR 25774000 cycle 4511: tdest 0: tlast 1 on a beat of 5 bytes whose last byte has end bit 0
   ERROR 25774000 cycle 4511: tdest 0: transfer of 5 bytes behind the interconnect with tlast and no end bit on its last byte
   ERROR 25899000 cycle 4533: tdest 1: tkeep f3ff, not 1 to 16 bytes from byte 0
   ERROR 25945000 cycle 4541: tdest 3: packet of 8 bytes (error bit 0) matches no expected packet

With the error limit lifted, the run ends with ``port 0: 828 packets, 0 whole`` and the same on the
other ports. The old RTL fails the checks at the pins as well as the rebuilt packets, so this run
does not separate the two. The new run and the fifteen other top runs pass in the simulator on the
RTL of 65d4dc6, and all sixteen pass in Verilator. The old RTL was not run in Verilator.

The final RTL of aa7a007 makes the same stream form from the output register instead of ahead of it
(runs/layout_user_bits.rst). The new run and the fifteen other top runs pass on it in the simulator,
and the sign-off's bench and coverage groups of ``make signoff`` at aa7a007 passed in Verilator.

Karlskrona-FEC interface
========================

Each port of ``fec_top`` and ``fec_port`` is sampled or launched at the rising
edge of the clock named in its table. The two host streams follow AXI4-Stream. A
beat is transferred at a clk_half edge at which TVALID and TREADY are both high,
and once TVALID is high the beat is held unchanged until it is transferred. The
block keeps this rule on ``m_axis_*`` and relies on the bridge to keep it on
``s_axis_*``. The partition's ``up_*`` interface uses the same handshake. The PHY
receive symbols and the partition's ``dn_*`` and ``stat_*`` outputs have no
handshake and are taken in each cycle in which they are valid.

The cycle numbering, the phases and the behaviour at resets are defined in the
Karlskrona-FEC specification, sections Clocks and Resets.


Top ports
---------

N is 0 to 3. The PHY ports stand on the south edge in port order.

.. list-table:: fec_top ports
   :header-rows: 1
   :widths: 22 6 7 14 8 43

   * - port
     - dir
     - width
     - clock
     - edge
     - function
   * - clk_sym
     - in
     - 1
     -
     - north
     - symbol clock, 175 MHz
   * - clk_scan
     - in
     - 1
     -
     - north
     - scan shift clock, 25 MHz
   * - host_clk
     - out
     - 1
     -
     - north
     - clk_half forwarded to the bridge
   * - rst_sym_n
     - in
     - 1
     - async
     - north
     - resets the whole block
   * - rst_half_n
     - in
     - 1
     - async
     - north
     - resets the clk_half paths, shared with the bridge
   * - rst_qtr_n
     - in
     - 1
     - async
     - north
     - resets the uplink encoders
   * - scan_mode, scan_en
     - in
     - 1
     -
     - north
     - both 1 in the shift mode
   * - scan_in
     - in
     - 20
     - clk_scan
     - north
     - chain inputs
   * - scan_out
     - out
     - 20
     - clk_scan
     - north
     - chain outputs, tied low in the RTL
   * - phyN_rx_symbol
     - in
     - 10
     - clk_sym
     - south
     - received symbol
   * - phyN_rx_erasure
     - in
     - 1
     - clk_sym
     - south
     - 1 when the PHY marks the symbol as erased
   * - phyN_rx_frame
     - in
     - 1
     - clk_sym
     - south
     - 1 with a symbol that begins a codeword on interleaver branch 0
   * - phyN_tx_clk
     - out
     - 1
     -
     - south
     - clk_qtr forwarded to the PHY's uplink serializer
   * - phyN_tx_symbol
     - out
     - 10
     - phyN_tx_clk
     - south
     - uplink symbol
   * - phyN_tx_frame
     - out
     - 1
     - phyN_tx_clk
     - south
     - 1 with symbol 0 of every uplink codeword
   * - m_axis_tdata
     - out
     - 128
     - clk_half
     - north
     - output beat, byte 0 in bits 7:0
   * - m_axis_tkeep
     - out
     - 16
     - clk_half
     - north
     - valid bytes
   * - m_axis_tlast
     - out
     - 1
     - clk_half
     - north
     - the beat's last data byte ends a packet
   * - m_axis_tdest
     - out
     - 3
     - clk_half
     - north
     - 0 to 3 for a port, 4 for a configuration response
   * - m_axis_tuser
     - out
     - 32
     - clk_half
     - north
     - end and error bit of each byte, byte i in bits 2i + 1:2i
   * - m_axis_tvalid
     - out
     - 1
     - clk_half
     - north
     - beat valid
   * - m_axis_tready
     - in
     - 1
     - clk_half
     - north
     - bridge accepts the beat
   * - s_axis_tdata
     - in
     - 32
     - clk_half
     - north
     - uplink word, byte 0 in bits 7:0
   * - s_axis_tkeep
     - in
     - 4
     - clk_half
     - north
     - valid bytes
   * - s_axis_tlast
     - in
     - 1
     - clk_half
     - north
     - last word of a packet
   * - s_axis_tdest
     - in
     - 3
     - clk_half
     - north
     - destination, read from a packet's first beat
   * - s_axis_tvalid
     - in
     - 1
     - clk_half
     - north
     - word valid
   * - s_axis_tready
     - out
     - 1
     - clk_half
     - north
     - block accepts the word


Partition ports
---------------

The PHY ports of the partition are on its south edge and all other ports on its
north edge, with the clock pins at the centre. Its resets are the synchronized
internal resets of the top.

.. list-table:: fec_port ports
   :header-rows: 1
   :widths: 24 6 7 12 51

   * - port
     - dir
     - width
     - clock
     - function
   * - clk_sym, clk_half, clk_qtr
     - in
     - 1
     -
     - the three clocks, each clk_scan in the shift mode
   * - rst_sym_n, rst_half_n, rst_qtr_n
     - in
     - 1
     -
     - the top's rst_sym_int_n, rst_half_int_n and rst_qtr_int_n
   * - div_phase
     - in
     - 2
     - clk_sym
     - the phase of the current cycle
   * - scan_mode, scan_en
     - in
     - 1
     -
     - as at the top
   * - scan_in
     - in
     - 4
     - clk_scan
     - top chains 4p to 4p + 3 for partition p
   * - scan_out
     - out
     - 4
     - clk_scan
     - tied low in the RTL
   * - phy_rx_symbol
     - in
     - 10
     - clk_sym
     - as phyN_rx_symbol
   * - phy_rx_erasure, phy_rx_frame
     - in
     - 1
     - clk_sym
     - as phyN_rx_erasure and phyN_rx_frame
   * - phy_tx_clk
     - out
     - 1
     -
     - clk_qtr forwarded
   * - phy_tx_symbol
     - out
     - 10
     - clk_qtr
     - uplink symbol
   * - phy_tx_frame
     - out
     - 1
     - clk_qtr
     - 1 with symbol 0 of every uplink codeword
   * - dn_data
     - out
     - 8
     - clk_sym
     - corrected byte
   * - dn_valid
     - out
     - 1
     - clk_sym
     - dn_data holds a byte
   * - dn_first, dn_last
     - out
     - 1
     - clk_sym
     - first and last byte of an A-packet
   * - dn_error
     - out
     - 1
     - clk_sym
     - the byte belongs to a failed codeword
   * - up_data
     - in
     - 32
     - clk_half
     - uplink word, byte 0 in bits 7:0
   * - up_keep
     - in
     - 4
     - clk_half
     - valid bytes
   * - up_last, up_valid
     - in
     - 1
     - clk_half
     - last word of a packet, word valid
   * - up_ready
     - out
     - 1
     - clk_half
     - FIFO accepts the word
   * - stat_valid
     - out
     - 1
     - clk_sym
     - a codeword report
   * - stat_corrected
     - out
     - 5
     - clk_sym
     - symbols corrected
   * - stat_erasures
     - out
     - 5
     - clk_sym
     - erasures, saturated at 31
   * - stat_failed
     - out
     - 1
     - clk_sym
     - the codeword failed
   * - stat_resync
     - out
     - 1
     - clk_sym
     - a resync
   * - cfg_rx_enable, cfg_tx_enable, cfg_erasure_enable
     - in
     - 1
     - clk_half
     - this port's bits of CONTROL

The partition has one parameter, PE_COUNT (9 or 17, default 9), and the top sets
no override.


PHY receive
-----------

A symbol, its erasure flag and its frame marker are sampled at each clk_sym edge.
``phyN_rx_frame`` is 1 with the symbol that begins a codeword on branch 0 of the
transmitter's interleaver, once in 256 symbols. Missing markers are tolerated,
and a marker at another position resynchronizes the receiver. An erasure flag is
ignored while the port's erasure_enable bit is 0. Symbols are discarded while the
receiver hunts and while its receive path is in reset.


PHY uplink
----------

``phyN_tx_clk`` is clk_qtr. ``phyN_tx_symbol`` and ``phyN_tx_frame`` are launched
at a rising edge of ``phyN_tx_clk`` and sampled by the PHY at the next one. The
stream is continuous, one codeword of 240 data and 16 check symbols in 256
cycles, with ``phyN_tx_frame`` 1 on symbol 0. A data symbol is
``{type[1:0], byte[7:0]}``, and with no byte to send the symbol is idle (0x000).


Output stream
-------------

A beat carries bytes of one port, or one configuration response. Beats of
different TDEST interleave, and the bridge reassembles packets by TDEST. A port's
beat holds bytes of one packet, except a packed beat, which carries the ends of
one or more packets.

The data bytes of every beat stand in bytes 0 to count - 1, and TKEEP marks
exactly those (``(1 << count) - 1``). Bytes count to 15 are null bytes and their
``tdata`` bits are 0. Each byte has two user bits, which travel with it as
AXI4-Stream recommends for a TUSER of a whole number of bits per byte.

.. list-table:: User bits of byte i
   :header-rows: 1
   :widths: 25 75

   * - bit
     - meaning
   * - ``tuser[2i]``
     - end: byte i is the last byte of a packet
   * - ``tuser[2i + 1]``
     - error: byte i is the last byte of a packet that held a byte with
       dn_error or was cut

Both bits are 0 for every null byte and for every data byte that ends no
packet. TLAST is 1 exactly when the beat's last data byte has its end bit set.

.. list-table:: Output beats
   :header-rows: 1
   :widths: 22 16 22 24 16

   * - beat
     - count
     - end bits
     - TLAST
     - TDEST
   * - full beat inside a packet
     - 16
     - none
     - 0
     - port
   * - last beat of a packet
     - 1 to 16
     - byte count - 1
     - 1
     - port
   * - aged beat, port queue empty
     - 1 to 15
     - none
     - 0
     - port
   * - packed beat
     - 1 to 12
     - one or more
     - 1 when byte count - 1 ends a packet
     - port
   * - closing beat
     - 1
     - byte 0, with its error bit
     - 1
     - port
   * - response
     - 9
     - byte 8
     - 1
     - 4

A packed beat's bytes up to its first end continue the packet that the port's
previous beat left open, or begin a packet if that beat ended one. The bytes
between two ends are a whole packet, and the bytes after the last end begin a
packet that continues in the port's next beat.

A closing beat ends a packet that was cut with no byte pending. Its one byte is
0x00 and is not part of the packet that the PHY sent, so the packet reaches the
bridge one byte longer, with its error bit set. A closing beat follows a
rst_sym_n release for each port whose packet was open. The response layout is
given in the Karlskrona-FEC specification, section Configuration.

Because every byte carries its own end and error bits and no data byte follows a
null byte, the meaning of the stream does not depend on where a byte stands in a
transfer. An interconnect may remove null bytes, insert them, or pack the bytes
of several transfers of one TDEST into one before TLAST, as long as it moves
each byte's user bits with the byte.


Uplink stream
-------------

The TDEST of a packet's first beat routes the whole packet, and the TDEST of its
later beats is ignored. A packet ends with the beat that has TLAST.

.. list-table:: Uplink routing
   :header-rows: 1
   :widths: 15 40 45

   * - TDEST
     - destination
     - s_axis_tready
   * - 0 to 3
     - that port's up_* interface
     - follows the port's up_ready
   * - 4
     - configuration engine
     - low for a first beat while no response entry is free
   * - 5 to 7
     - discarded, counted once in TDEST_INVALID
     - high

The block takes at most one word every other clk_half cycle, because
``s_axis_tready`` comes from a register and is low in the cycle after each
transfer.

In a port packet the bytes whose TKEEP bit is set are sent in order, byte 0 of a
word first. Null bytes (TKEEP bit 0) are skipped anywhere in a packet. A packet
with fewer than 2 or more than 1024 bytes counts in the port's UP_MALFORMED. The
first is dropped and the second is cut after its 1024th byte. A configuration
request must have TKEEP 0xF on all its words.


Downlink interface (dn_*)
-------------------------

``dn_valid`` is 1 for one cycle with each byte. Each byte leaves in the fixed
cycle given in the Karlskrona-FEC specification, section Decoder schedule, so the
bytes of a codeword never stall, and its 16 check symbols leave a gap of 16
cycles.

.. list-table:: dn_* cycles
   :header-rows: 1
   :widths: 12 12 12 12 52

   * - dn_valid
     - dn_first
     - dn_last
     - dn_error
     - meaning
   * - 1
     - 1
     - 0
     - e
     - first byte of a packet, and the end of any packet still open
   * - 1
     - 0
     - 0
     - e
     - middle byte
   * - 1
     - 0
     - 1
     - e
     - last byte
   * - 0
     - 0
     - 1
     - 1
     - abort marker, the open packet ends as cut without a byte
   * - 0
     - 0
     - 0
     - 0
     - nothing

Here e is 1 when the byte's codeword failed. Only codewords past the flush are
delivered.


Partition uplink interface (up_*)
---------------------------------

A word is transferred at a clk_half edge at which ``up_valid`` and ``up_ready`` are
both 1. ``up_keep`` bit i marks byte i valid, and ``up_last`` marks a packet's last
word. The first word after ``up_last``, and the first word after a reset, begins
a packet. The FIFO holds 8 words and takes at most one a clk_qtr cycle.
``up_ready`` is 1 only in the clk_half cycle that begins with phase 0 and ends at
the phase-2 edge, and only while the FIFO has room. It is 0 while any of the
three resets holds the FIFO and framer. A word with ``up_keep`` 0 is accepted,
and it is stored only when it has ``up_last``.


Status interface (stat_*)
-------------------------

Each good codeword, failed or not, gives one report after its list is complete
and before the next codeword's is. ``stat_valid`` is 1 for two clk_sym cycles,
loaded at an edge that begins phase 1 or 3, and the fields hold for those two
cycles. ``stat_corrected`` is the number of non-zero error values over all 256
positions, check symbols included (0 when the codeword failed),
``stat_erasures`` is the erasure count saturated at 31, and ``stat_failed`` is 1
for a failed codeword. ``stat_resync`` is 1 for two cycles, loaded the same way,
once for each resync, so resyncs close together give reports back to back. Up to
three resyncs wait for their report. Every resync is reported at rates up to one
a clk_half cycle, and in a run of up to six in consecutive clk_sym cycles, or
seven when the first marker is sampled at an edge that begins phase 1 or 3. A
resync that finds three waiting, at an edge that loads no report, is neither
reported nor counted in RESYNCS. The top counts each report once.


Configuration inputs and div_phase
----------------------------------

``cfg_rx_enable``, ``cfg_tx_enable`` and ``cfg_erasure_enable`` are the port's bits
of CONTROL. They are static in traffic, and the partition captures them under the
crossing rules. rx_enable 0 sends the receiver to HUNT. Codewords that leave the
deinterleaver whole are still delivered and reported, and an open packet then
ends with an abort marker. tx_enable 0 makes the framer send idle symbols and
stop reading the FIFO. erasure_enable 0 masks the erasure flags at the
deinterleaver output. A CONTROL write reaches that output within four clk_sym
cycles after its execute cycle, and the codeword then leaving it may see both
settings.

``div_phase`` holds, in each cycle, the phase of that cycle, and is 3 while the
divider is held by rst_sym_n.


Register behaviour
------------------

The register map is given in the Karlskrona-FEC specification, section
Configuration. A write stores its value at the end of the clk_half cycle in which
the request executes, and the response carries the value then stored. A read
returns the value held in the cycle after the execute cycle, the answer cycle.

.. list-table:: Registers
   :header-rows: 1
   :widths: 18 22 30 30

   * - register
     - read
     - write
     - changed by the block
   * - ID
     - 0x4B460100
     - status 0x05, no change
     - no
   * - CONTROL
     - bits 11:0
     - bits 11:0 stored
     - no
   * - AGE_LIMIT
     - bits 3:0
     - the whole word, clamped to AGE_MAX
     - no
   * - SCRATCH
     - bits 31:0
     - bits 31:0 stored
     - no
   * - counters
     - bits 15:0
     - bits 15:0 stored, plus any increment of the same cycle
     - see below

.. list-table:: Counter events
   :header-rows: 1
   :widths: 22 18 60

   * - counter
     - increment
     - event
   * - CFG_MALFORMED
     - 1
     - a configuration request answered with a status other than 0x00
   * - CFG_DISCARDED
     - 1
     - a configuration packet whose rest is discarded after rst_sym_n
   * - TDEST_INVALID
     - 1
     - a host packet with TDEST 5 to 7
   * - CODEWORDS
     - 1
     - a status report
   * - FAILED
     - 1
     - a status report with stat_failed
   * - CORRECTED
     - stat_corrected
     - a status report
   * - ERASURES
     - stat_erasures
     - a status report
   * - RESYNCS
     - 1
     - stat_resync
   * - DROPPED
     - 1
     - a downlink packet cut by a full buffer, or dropped whole for want of
       space or a descriptor. A packet cut by the delineator is not counted
   * - UP_DISCARDED
     - 1
     - an uplink packet to this port whose rest is discarded after rst_sym_n or
       rst_qtr_n
   * - UP_MALFORMED
     - 1
     - an uplink packet to this port with fewer than 2 or more than 1024 bytes

Counters wrap modulo 2^16 and keep no carry.


Where requests meet
-------------------

.. list-table:: Outcomes
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - two or more sources ready for the output in one cycle
     - the first ready source at or after the pointer, in the order port 0, 1,
       2, 3, response queue, is granted, and the pointer moves to the source
       after it. With all five ready the order is 0, 1, 2, 3, responses, 0.
   * - a source becomes ready while a beat waits in the output register
     - the waiting beat stays until it is transferred, and arbitration resumes
       after
   * - a port's bypass beat against its queued beats
     - cannot occur, because a beat bypasses only when its port's queue is
       empty. A port's beats leave in order.
   * - configuration write to a counter in the cycle of an increment
     - the counter stores the written value plus the increment, and the
       response carries that sum
   * - read of a counter in the cycle of an increment
     - a read whose execute cycle holds the increment returns the value after
       it, and one whose answer cycle holds it returns the value before it
   * - read of a counter as it wraps
     - a read whose answer cycle holds 0xFFFF returns 0xFFFF, and a read with a
       later answer cycle returns the wrapped value
   * - read of a counter while a partition's report is on its way
     - the order is free for a report whose stat_valid rises within four
       clk_half cycles of the execute cycle. Earlier reports are included.
   * - write of AGE_LIMIT above AGE_MAX
     - AGE_MAX is stored and returned, with status 0x00
   * - uplink traffic to a port whose FIFO is full
     - s_axis_tready is low until the FIFO has room, and all later packets,
       configuration included, wait behind it (head of line). No beat is
       lost or reordered.
   * - uplink traffic to a port whose tx_enable is 0
     - the FIFO fills and then blocks the stream as above, until rst_qtr_n or
       rst_half_n clears it. The host must not send to a disabled port.
   * - configuration packet while the response queue is full
     - with m_axis_tready held low, six requests are answered (four responses
       wait in the queue, one in the output register and one in the skid
       register behind it). The first beat of a seventh request is taken into
       the input register and waits there, and s_axis_tready then stays low
       until a response is transferred
   * - configuration responses against port beats
     - the response queue is one arbitration source, and responses leave in
       request order
   * - dn_first while a packet is open
     - the open packet ends as cut. Its pending bytes leave as a last beat with
       the error bit on its last byte, or a closing beat if none is pending. The new packet then
       starts in a new beat with the same TDEST.
   * - abort marker while a packet is open
     - as for dn_first, without a new packet
   * - downlink packet starts with no free descriptor
     - the packet is dropped whole and counted in DROPPED
   * - buffer full in the middle of a packet
     - the rest is dropped, the packet ends at the last byte of its last
       written beat with the error bit, and DROPPED counts it
   * - rst_sym_n in the middle of an uplink packet
     - after the release its remaining beats are accepted and discarded up to
       TLAST, and counted once in UP_DISCARDED or CFG_DISCARDED. Words of it
       already in a FIFO are cleared with the FIFO.
   * - rst_sym_n while a word waits in the uplink input register
     - the register is kept, and the word is handled after the release. The
       only word of a packet is routed as usual, so a read is executed and
       answered (also when it waited for a response entry), a packet to TDEST
       5 to 7 counts in TDEST_INVALID and a port packet goes to its port. Any
       other word belongs to a packet that counts as open, which is discarded
       up to TLAST and counted once. A two-word write whose second word waits
       is therefore not executed and counts in CFG_DISCARDED.
   * - rst_sym_n acting in a request's execute cycle
     - the request is not answered
   * - rst_half_n in the middle of an uplink packet
     - the bridge is reset with the block, and the next beat after the release
       starts a packet
   * - rst_qtr_n in the middle of an uplink packet to a port
     - its beats wait during the reset, and after the release its remaining
       beats are discarded up to TLAST and counted once in that port's
       UP_DISCARDED. Words of it already in the FIFO are cleared with the
       FIFO. s_axis_tready is low for every TDEST during the reset, so packets
       to TDEST 4 to 7 wait and are otherwise not affected.
   * - rst_qtr_n while a word to a port waits in the uplink input register
     - the register is kept. The only word of a packet waits and goes to its
       port after the release. Any other word is discarded during the reset
       with the rest of its packet, which counts once in UP_DISCARDED.
   * - rst_sym_n in the middle of an output packet
     - after the release, the next beat of that TDEST is a closing beat. The
       order of the closing beats of different TDEST is free.
   * - rst_half_n in the middle of an output packet
     - the bridge is reset with the block, and no packet is open after the
       release
   * - rst_qtr_n in the middle of an output packet
     - no effect
   * - rst_sym_n and rst_half_n together
     - as rst_sym_n, except that the host records and the uplink input register
       are cleared, so no closing beat is sent and no uplink packet is discarded
   * - a transfer offered in the first cycle after a release
     - it waits by the handshake and is taken exactly once. s_axis_tready and
       up_ready are high by the second clk_half cycle when the destination has
       room. After rst_sym_n or rst_half_n a configuration read there returns
       the reset value.

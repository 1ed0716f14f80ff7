Karlskrona-FEC specification
============================

.. |BYPASS_DEPTH| replace:: 4.5 clk_half cycles
.. |AGE_MAX| replace:: 5

Karlskrona-FEC is the forward-error-correction layer of a four-link automotive
camera deserializer in IHP SG13G2. It sits between four camera-link PHYs and the
chip's CSI-2 bridge and runs at 175 MHz. Each link has its own receive and uplink
path in one port partition, ``fec_port``, which is hardened once and placed four
times in the top level ``fec_top`` as ``u_port0`` to ``u_port3``. The top owns the
clock divider, the packet buffers, the output arbiter and the configuration
engine. The first synthesis gave about 125,000 cells and 20 SRAMs, against a
plan of 86,000 cells (section Sizing).


Data flow
---------

On the receive side each partition takes one 10-bit symbol and an erasure flag
from its PHY in each clk_sym cycle. The symbols pass a 16-branch convolutional
deinterleaver held in two two-port SRAMs, and are then decoded as shortened
Reed-Solomon codewords in five stages. A third two-port SRAM holds each codeword
while it is decoded. The corrected data symbols carry A-packet bytes, which the
delineator hands to the top one byte a clk_sym cycle on ``dn_*``. In the top, the
bytes of each port are packed into 128-bit beats, buffered in two single-port SRAMs
when the output is busy, and arbitrated with the configuration responses onto
the 128-bit output stream ``m_axis_*`` on clk_half.

On the uplink side the host sends 32-bit words on ``s_axis_*``. The configuration
engine routes each packet by TDEST to the ``up_*`` interface of a partition or
executes it as a configuration request. The partition frames the bytes as
A-packet symbols, encodes them into Reed-Solomon codewords and sends one symbol
to the PHY in each clk_qtr cycle, with clk_qtr forwarded as the uplink clock.

.. list-table:: Units
   :header-rows: 1
   :widths: 12 22 16 50

   * - level
     - unit
     - clocks
     - function
   * - fec_port
     - port_deinterleaver
     - clk_sym, clk_half
     - frame alignment, 16-branch deinterleaver in SRAM A and SRAM B
   * - fec_port
     - rs_syndrome
     - clk_sym
     - 16 syndromes by Horner's rule, one symbol a cycle
   * - fec_port
     - rs_erasure_locator
     - clk_sym
     - erasure locator and erasure count, built while the codeword arrives
   * - fec_port
     - rs_key_equation
     - clk_sym
     - errors-and-erasures Berlekamp-Massey on PE_COUNT processing elements,
       errata evaluator
   * - fec_port
     - rs_chien_search
     - clk_sym
     - one candidate position a cycle over the 256 positions
   * - fec_port
     - rs_forney
     - clk_sym
     - error values, list of up to 16 corrections, failure decision, status
   * - fec_port
     - codeword_buffer
     - clk_sym, clk_half
     - received symbols in SRAM C, corrected from the list on the way out
   * - fec_port
     - packet_delineator
     - clk_sym
     - A-packet framing of the corrected data symbols
   * - fec_port
     - uplink_encoder
     - clk_half, clk_qtr
     - uplink FIFO, framer and systematic encoder
   * - fec_top
     - clock_reset
     - clk_sym
     - divider, clock muxes, matched delay, reset synchronizers, host_clk
   * - fec_top
     - port_buffer (four)
     - clk_sym, clk_half
     - byte packing, beat assembly, bypass, two 256x64 SRAMs, packet-end
       descriptors
   * - fec_top
     - output_arbiter
     - clk_half
     - round-robin by beat over four ports and the response queue
   * - fec_top
     - config_engine
     - clk_half
     - uplink routing, configuration requests, registers and counters

Every SRAM, clock gate, clock mux and synchronizer sits behind a wrapper module.
The port and register level view of the block is given in the Karlskrona-FEC
interface.

A port receives 175 Msymbol/s, of which 240 in 256 symbols are data. It
delivers at most 1.875 bytes per clk_half cycle, and four ports give 7.5 bytes
per clk_half cycle against 16 at the output. Short packets do not take a transfer
each, because a beat that waits behind others carries the ends of several packets
(section Port buffers). Every such beat holds at least 12 bytes, so at line rate
the four ports need at most 7.5 / 12 = 62.5% of the output's transfers, whatever
the packet lengths. On the uplink a PHY takes 240 bytes in 256 clk_qtr
cycles, which is 0.47 bytes per clk_half cycle, while the top accepts a host
word of 4 bytes every other clk_half cycle. Back-pressure on the uplink stream
is therefore the normal case.


Code
----

Symbols are elements of GF(2^10) built with the primitive polynomial
x^10 + x^3 + 1 (0x409). Bit i of a symbol is the coefficient of x^i, and
alpha = 0x002. The code is Reed-Solomon over this field shortened to 256 symbols,
with 240 data and 16 check symbols. Its generator has the 16 consecutive roots
alpha^0 to alpha^15::

    g(x) = (x + alpha^0)(x + alpha^1) ... (x + alpha^15)

Symbol k of a codeword (k = 0 to 255, in the order sent) is the coefficient of
x^(255 - k), and position k has the locator X_k = alpha^(255 - k). Symbols 0 to 239
are data and 240 to 255 are check symbols, and the encoding is systematic::

    c(x) = d(x) x^16 + (d(x) x^16 mod g(x))

The syndromes are S_i = c(alpha^i) for i = 0 to 15. A codeword with e errors and
f erasures is corrected when 2e + f <= 16.

A data symbol is ``{type[1:0], byte[7:0]}``. The type is 0 for idle (with byte 0),
1 for the first byte of an A-packet, 2 for a middle byte and 3 for the last byte.
Check symbols carry no bytes, and packets cross codeword boundaries freely.


Deinterleaver
-------------

The transmitter's interleaver has B = 16 branches and M = 16. The symbol sent at
stream time t goes to branch j = t mod 16 and is delayed by 16j branch visits,
which is 256j symbol periods. Branch j of the receiver delays by (15 - j) x 16
visits. A symbol is thus delayed by 3,840 clk_sym cycles end to end on any
branch, and the receive side alone contributes (15 - j) x 256 cycles on branch j.
The transmitter starts each codeword on branch 0, and codeword symbol k travels
on branch k mod 16.

Branch j holds (15 - j) x 16 entries, 1,920 in all, and branch 15 has no storage.
An entry is ``{erasure, symbol}``, 11 bits. Two entries of one branch share a
32-bit word, the earlier in bits 10:0 and the later in bits 26:16, with the other
bits zero. SRAM A holds the even branches and SRAM B the odd ones.

.. list-table:: Deinterleaver storage
   :header-rows: 1
   :widths: 16 16 22 22 24

   * - branch
     - SRAM
     - entries
     - words
     - first word
   * - 0
     - A
     - 240
     - 120
     - 0
   * - 1
     - B
     - 224
     - 112
     - 0
   * - 2
     - A
     - 208
     - 104
     - 120
   * - 3
     - B
     - 192
     - 96
     - 112
   * - 4
     - A
     - 176
     - 88
     - 224
   * - 5
     - B
     - 160
     - 80
     - 208
   * - 6
     - A
     - 144
     - 72
     - 312
   * - 7
     - B
     - 128
     - 64
     - 288
   * - 8
     - A
     - 112
     - 56
     - 384
   * - 9
     - B
     - 96
     - 48
     - 352
   * - 10
     - A
     - 80
     - 40
     - 440
   * - 11
     - B
     - 64
     - 32
     - 400
   * - 12
     - A
     - 48
     - 24
     - 480
   * - 13
     - B
     - 32
     - 16
     - 432
   * - 14
     - A
     - 16
     - 8
     - 504
   * - 15
     - none
     - 0
     - 0
     -

SRAM A uses all 512 of its words and SRAM B uses 448.

Each branch keeps a word pointer. On an even visit the word at the pointer is
read, and it supplies the entries that leave on that visit and the next. On an
odd visit the two newest entries of the branch are written to the same word and
the pointer advances. A word is therefore read and rewritten 16 clk_sym cycles
apart, and the two ports of an SRAM never address one word in the same cycle.
The two symbols of a clk_half cycle are on consecutive branches, one even and one
odd, so each SRAM sees at most one access a clk_half cycle.

The frame marker can arrive in either half of a clk_half cycle, and the parity
of the branch of a symbol is not tied to the divider's phase. The gearboxes route by
parity. Beyond the structural delay, a symbol takes 12 clk_sym cycles from the
PHY pins to the deinterleaver output on any branch and at any alignment. A
symbol that the input register loads at edge c is on the output in cycle
c + 12 + (15 - j) x 256. The output carries one symbol a cycle while the receiver
is locked, with its erasure flag (masked to 0 when erasures are disabled), its
position in the codeword, a codeword-start flag and the good flag of its codeword.


Frame alignment
---------------

``phy_rx_frame`` is asserted with each symbol that begins a codeword on branch 0
of the transmitter's interleaver, once in 256 symbols. The receiver
keeps a position counter (0 to 255) whose value selects the branch, and has two
states.

.. list-table:: Receiver states
   :header-rows: 1
   :widths: 15 35 50

   * - state
     - event
     - action
   * - HUNT
     - any symbol without the marker
     - the symbol is discarded
   * - HUNT
     - marker
     - position 0, go to LOCKED, start the flush
   * - LOCKED
     - marker at position 0
     - none, lock is kept
   * - LOCKED
     - no marker at position 0
     - none, the counter runs on (flywheel)
   * - LOCKED
     - marker at any other position
     - resync, with position 0, a stat_resync report and the flush restarted.
       The codeword on the deinterleaver output is cut when the resync's
       codeword 0 reaches it, 12 clk_sym cycles after the marker's sampling
       edge, and an open packet ends there with an abort marker.
   * - any
     - receive-path reset, or rx_enable cleared
     - go to HUNT

The first lock after HUNT is not a resync and is not reported. A resync is
reported once on ``stat_resync`` and counted in RESYNCS, up to the rates given in
the Karlskrona-FEC interface, section Status interface.

After lock the deinterleaver still holds entries from before it. The codeword
that leaves the deinterleaver n codeword periods after lock (n = 0 for the first)
takes its branch j entries from n - (15 - j) periods after lock, and these were
received after lock only when j >= 15 - n. Branch 0 needs n >= 15, and codewords
0 to 14 hold stale entries from the SRAMs' initial contents or from before the
resync. The receiver marks these 15 codewords, and a codeword cut by a resync, as
not good. A codeword that is not good is decoded but neither delivered on
``dn_*`` nor reported on ``stat_*``. Because the flush equals the structural delay
of 15 codeword periods, the first codeword delivered is the one whose symbol 0
carried the marker that gave lock.


Decoder
-------

The decoder has five stages, each a unit of its own. A codeword is decoded in
full before its first byte leaves.

1. Syndromes. ``rs_syndrome`` computes S_0 to S_15 by Horner's rule as the symbols
   arrive, one a cycle.
2. Erasure locator. ``rs_erasure_locator`` builds
   Gamma(x) = product of (1 + X_k x) over the erased positions, one erasure a
   cycle while the codeword arrives, and counts the erasures f (0 to 256). It
   stops multiplying after 16 erasures and flags f > 16.
3. Key equation. ``rs_key_equation`` runs inversion-free Berlekamp-Massey for 16
   iterations, started from Gamma, and gives the errata locator Lambda(x) of
   degree L. Its errata evaluator then forms
   Omega(x) = S(x) Lambda(x) mod x^16, which takes 136 products.
4. Chien search. ``rs_chien_search`` evaluates Lambda and Omega at X_k^-1 for all
   256 positions, one a cycle, and marks each root.
5. Forney. ``rs_forney`` computes the error value at each root as
   Omega(X_k^-1) / Lambda_odd(X_k^-1), where Lambda_odd holds the odd-power
   terms of Lambda. This form holds because the first root of g(x) is alpha^0.
   The roots at data positions (0 to 239) go into a list of up to 16 entries
   in increasing position, with their error values.

Check symbols are never corrected, so a root at positions 240 to 255 takes no
list entry. It still counts in the root count, and a non-zero error value there
still counts in ``stat_corrected``. The values of the last positions could not
be ready when the list is handed over, which is the reason for the rule.

A codeword fails when f > 16, when 2L - f > 16, or when the root count over all
256 positions differs from L. The codeword buffer then passes it uncorrected,
with ``dn_error`` on every byte. Otherwise each data symbol whose position is in
the list is XORed with the value from the list on its way out.

Codewords follow back to back, one in 256 cycles, and the syndromes, the key
equation, the Chien search and the read-out each work on a different codeword.
Each unit holds its results until its next completion, with double-buffered
coefficient registers between the stages. The correction of data symbol 239 ends
before the next list is complete, which makes one copy of the list enough at the
output. SRAM C is written with each received symbol, two a word, as a circular
buffer, and is read at a fixed lag of 260 + 20 x ceil(17 / PE_COUNT) words. That
is 300 of its 512 words (600 symbols) at PE_COUNT 9 and 280 at 17.

The iteration of the key equation takes 2 x ceil(17 / PE_COUNT) clk_sym cycles,
because Lambda has up to 17 coefficients and each fold of PE_COUNT coefficients
takes one discrepancy cycle and one update cycle. The Karlskrona-FEC
requirements, section Targets, bound an iteration by four cycles.

.. list-table:: PE_COUNT
   :header-rows: 1
   :widths: 25 25 50

   * - PE_COUNT
     - cycles an iteration
     - result
   * - 1 to 8
     - 6 or more
     - breaks the iteration bound
   * - 9
     - 4
     - smallest legal value
   * - 10 to 16
     - 4
     - idle elements, no cycle or bit changes
   * - 17
     - 2
     - one fold

PE_COUNT is therefore 9 or 17. The discrepancy path is one GF multiply feeding a
sum of PE_COUNT products in one cycle, and must meet 5.714 ns at the slow corner
at both values without further pipeline stages, because the iteration bound and
the fixed latency leave no room for one. The GF multiplier is a balanced XOR tree.
PE_COUNT is set to 9 from the first synthesis (section Sizing).


Decoder schedule
----------------

The schedule is fixed. Each symbol of each codeword has the same latency,
whatever its error and erasure count and whether it decodes. Let d0 be the cycle
in which symbol 0 of a codeword is on the deinterleaver output. Each stage gives
its results, with a one-cycle completion pulse, in the cycle shown.

.. list-table:: Decoder schedule in clk_sym cycles
   :header-rows: 1
   :widths: 40 12 12 18 18

   * - step
     - PE_COUNT 9
     - PE_COUNT 17
     - results at 9
     - results at 17
   * - PHY pins to deinterleaver output, beyond the structural delay
     - 12
     - 12
     - d0
     - d0
   * - codeword arrival, syndromes and erasure locator
     - 258
     - 258
     - d0 + 258
     - d0 + 258
   * - key equation, 16 iterations
     - 64
     - 32
     - d0 + 322
     - d0 + 290
   * - errata evaluator, 136 products
     - 16
     - 8
     - d0 + 338
     - d0 + 298
   * - Chien search and Forney, 256 positions
     - 256
     - 256
     - d0 + 594
     - d0 + 554
   * - read from SRAM C, correction, delineation, output register
     - 20
     - 20
     - d0 + 614
     - d0 + 574
   * - total, PHY pins to ``dn_data``
     - 626
     - 586
     -
     -

The byte of data symbol k is on ``dn_data`` in cycle d0 + 614 + k at PE_COUNT 9
and d0 + 574 + k at PE_COUNT 17. Added to the structural delay of
(15 - j) x 256 cycles on branch j, a symbol takes 626 + (15 - j) x 256 cycles from
the PHY pins to ``dn_data`` at PE_COUNT 9. Each stage finishes within the
256-cycle codeword period, and the Chien search takes all of it.


Corrected symbols and A-packets
-------------------------------

``packet_delineator`` reads the data symbols (positions 0 to 239) of good codewords
and gives one byte a cycle on ``dn_data`` with ``dn_valid``, marking the first
byte of a packet with ``dn_first`` and the last with ``dn_last``. An A-packet holds
2 to 1024 bytes, a first byte, any number of middle bytes and a last byte.

.. list-table:: Delineation
   :header-rows: 1
   :widths: 20 25 55

   * - packet
     - symbol
     - output
   * - none open
     - first
     - byte with dn_first, the packet opens
   * - none open
     - idle
     - nothing
   * - none open
     - middle or last
     - nothing, the stray byte is dropped
   * - open
     - middle
     - byte
   * - open
     - last
     - byte with dn_last, the packet closes
   * - open
     - first
     - byte with dn_first, which ends the open packet as cut and opens a new one
   * - open
     - idle
     - abort marker, the packet closes
   * - open
     - 1025th byte
     - abort marker in place of the byte, then bytes are dropped up to the next
       first

The delineator reads only the type, so a symbol of type 0 is idle whatever its
byte.

The abort marker is one cycle with ``dn_valid`` low and ``dn_last`` and ``dn_error``
high. It ends the open packet as cut without a byte. An open packet is also ended
by an abort marker when a codeword that is not good follows (in the cycle of its
symbol 0) and, once rx_enable is cleared, after the last codeword delivered.
``dn_error`` is high on every byte of a failed codeword. The 16 check symbols of
each codeword leave a gap of 16 cycles without bytes.


Uplink path
-----------

``uplink_encoder`` writes the ``up_*`` words into a FIFO of 8 words on clk_half
and reads them on clk_qtr. The FIFO takes at most one word a clk_qtr cycle.
``up_ready`` is high only in the clk_half cycle that begins with phase 0 and ends
at the phase-2 edge, and only while the FIFO has room. A word without bytes
(``up_keep`` 0) is accepted, and it is stored only when it ends a packet.

The framer takes the bytes whose ``up_keep`` bit is set, byte 0 (bits 7:0)
first, and makes them A-packet symbols. A packet of fewer than 2 bytes is
dropped. A packet of more than 1024 bytes is sent with its 1024th byte as the
last, and the rest is dropped up to ``up_last``. The router at the top counts
both cases in UP_MALFORMED. With no byte ready the framer sends idle symbols. An
idle symbol inside a packet ends it as cut at the far end, and the framer then
drops the rest of that packet up to its last byte. A host that pauses inside a
packet until the FIFO and the framer run empty therefore has that packet cut,
and nothing counts it. A null word carries no byte, so a run of them counts as a
pause.

The encoder sends codewords back to back, 240 data symbols followed by 16 check
symbols, with ``phy_tx_frame`` high on symbol 0. There is no uplink interleaver.
When tx_enable is cleared the framer sends idle symbols only and stops reading
the FIFO, which then fills and holds ``up_ready`` low.


Port buffers
------------

``port_buffer`` packs the bytes of a port in pairs on clk_sym and hands each pair
to clk_half under the clk_sym to clk_half rule. A port delivers at most two bytes
a clk_half cycle. The pairs are assembled into beats of up to 16 bytes, byte 0 in
``tdata[7:0]``. A beat holds bytes of one port, and of one packet unless it is a
packed beat, which carries the ends of several packets (section Output
arbitration gives its form inside the block).

The queue of a port is empty when its SRAMs hold no beat and no descriptor and no
read beat waits. A beat leaves the beat register as shown below. The closed beats
wait in the queue of four described further down.

.. list-table:: Beat closing
   :header-rows: 1
   :widths: 50 50

   * - beat register
     - beat
   * - 16 bytes, no packet end
     - full beat
   * - a packet end and no earlier one, at byte 11 to 15 of the beat
     - last beat
   * - a packet end and no earlier one, while the queue is empty, no closed beat
       of the port is left waiting after the cycle and no other beat of the port
       closes in the cycle
     - last beat
   * - any other packet end
     - marked in the beat register, and the next packet's bytes follow in the same
       beat
   * - 12 bytes and at least one marked end
     - packed beat
   * - a marked end, while the queue is empty and no closed beat waits
     - packed beat, straight to the output register
   * - no marked end, the first byte has waited AGE_LIMIT clk_half cycles, while
       the queue is empty and no closed beat waits
     - aged beat, straight to the output register
   * - a first byte or an abort marker cuts the open packet, and no byte of it is
       in the beat register
     - closing beat

Packet ends are thus packed only while a port's beats wait, and a beat that waits
behind others holds at least 12 bytes unless it is a closing beat. The SRAM place of
a packed beat is reserved when its first end is marked, so a packed beat is never
dropped. A port with an empty queue sends its beats around the SRAMs, straight
from the closed queue or the beat register to the output register.

A byte that closes its beat reaches the output transfer |BYPASS_DEPTH| clk_half
cycles after the clk_sym cycle in which it was on ``dn_data``, counted from the
clk_sym edge that ends that cycle, when ``m_axis_tready`` is high and no other
source requests. The first byte of an aged beat takes AGE_LIMIT cycles more. A
beat that closes in the same clk_half cycle as the port's previous beat leaves one
clk_half cycle after it, and a packed beat waits in the beat register only until
the port's closed beats have left. The bound of 10 clk_half cycles
at the top therefore holds at any setting up to AGE_MAX, the largest whole number
not above 10 less the bypass depth, which is |AGE_MAX|. The bypass depth is the
worst of the four alignments of the byte's clk_sym cycle to the divider's phase.
AGE_LIMIT resets to AGE_MAX and a larger written value is clamped to it. While
the queue holds beats, beats fill to 16 bytes, or to 12 once a packet end is
marked.

While the output is blocked, beats go into the port's two
RM_IHPSG13_1P_256x64_c2_bm_bist SRAMs, one 128-bit beat across the pair at one
address, 256 beats a port. Only a beat with a packet end, a last, packed or
closing beat, can be partial there. Its byte count and flags go into a packet-end
descriptor queue of 16 entries beside the SRAMs. A descriptor holds the number of
beats from the one after the previous descriptor's beat up to its own, its byte
count (0 to 16, where 0 is a closing beat) and its last and error flags. A packet may
start only when a descriptor is free and at least two of the four places for
closed beats (below) are free, and the descriptor is reserved for it. A packet
whose end is marked in a beat that already holds one gives its descriptor back,
and the descriptor of a packed beat that leaves straight from the beat register
is free from the next clk_half cycle.

Between the beat register and the SRAMs each port buffer keeps a queue of four
closed beats, waiting for the output or an SRAM write, and a queue of two beats
read from the SRAMs, waiting for the output. These six 128-bit beats a port
take 3,072 registers over the four ports, about two fifths of the top's registers
(section Sizing).

A read of the SRAMs holds one of the two read places from the cycle in which it
is issued until its beat leaves the read queue. The SRAM address register, the
SRAM itself and the read register take three clk_half cycles, so a port's SRAMs
give at most two beats every three cycles. While a port's queue holds beats,
every beat but a closing beat holds at least 12 bytes, so from its two bytes a cycle
the port closes at most one such beat every six cycles, and its SRAMs empty
faster than they fill whenever the port's share of the output allows.

.. list-table:: Packet ends and drops
   :header-rows: 1
   :widths: 35 65

   * - event
     - output
   * - ``dn_last``
     - the packet's end, on a last beat or marked in a packed beat, with the
       error bit when a byte of the packet had dn_error
   * - ``dn_first`` while a packet is open
     - the end of the pending bytes, flagged, or a closing beat if no byte is
       pending, then the new packet
   * - abort marker
     - as for dn_first while a packet is open
   * - SRAMs full
     - the rest of the packet is dropped, and the packet ends at the last beat
       written, flagged (DROPPED counts it)
   * - no free descriptor, or fewer than two free places for closed beats, when
       the packet starts
     - the whole packet is dropped (DROPPED counts it)

A closing beat holds no byte of the packet. It leaves with one 0x00 byte that
carries the packet's end and error bits (Karlskrona-FEC interface, section Output
stream). When the SRAMs are full
before any beat of a packet is written, the whole packet is dropped, because no beat of it
can have left around them. DROPPED counts only the two drop events of the table.
A packet that the delineator cuts (``dn_first`` while open, or an abort marker)
ends flagged but is not counted.


Output arbitration
------------------

``output_arbiter`` serves five sources, ports 0 to 3 and the response queue, by
round-robin over beats. Beats of different TDEST therefore interleave on the
output. The pointer is at port 0 after reset and moves to the source after each
one granted. A beat in the output register stays there, unchanged, until it is
transferred. The output sustains one beat a clk_half cycle, 16 bytes, while two
or more ports hold full beats.

Inside the block a beat travels in a compact form with a keep mask, one user bit
and TLAST. A packed beat carries its end mask in ``tdata[107:96]`` and its error
mask in ``tdata[123:112]``, with keep bits 12 to 15 set and TLAST 0, and its user
bit set. A packet cut with no byte pending ends in a beat with no byte, with
TLAST and the user bit set. The port buffers, the response queue, the arbiter's
multiplexers, its skid register and the output register all carry this form.
The stream form of the Karlskrona-FEC interface, section Output stream, is
derived from the output register on the way to the pins: the mask bytes leave
as null bytes with ``tdata`` 0, each byte gets its end and error bit in
``m_axis_tuser``, TLAST follows the end bit of the last data byte, and a beat with
no byte leaves as a closing beat. With the conversion ahead of the output
register the top did not route (runs/layout_user_bits.rst), because the wider
multiplexers moved the configuration engine over a port buffer channel in
global placement.


Configuration
-------------

``config_engine`` routes the uplink stream by the TDEST of each packet's first
beat. TDEST 0 to 3 sends the packet to that port's ``up_*``, TDEST 4 to the
configuration engine, and TDEST 5 to 7 discards it and counts it in
TDEST_INVALID. A port whose FIFO is full holds ``s_axis_tready`` low and blocks the
whole stream (head of line). The stream enters through an input register, and
``s_axis_tready`` comes from a register that is low in the cycle after each
transfer, so the top takes at most one word every other clk_half cycle.

A configuration request is a packet of 32-bit words, each with TKEEP 0xF. Word 0
is ``{opcode[31:24], tag[23:16], address[15:0]}`` with a word address. Opcode
0x01 reads one register in a one-word packet. Opcode 0x02 writes one register in
a two-word packet, with the data in word 1. A request executes in the clk_half
cycle that begins one clk_half cycle after the edge at which its last beat is
transferred, or later while its first beat waits for a response entry. A write
takes effect at the end of that cycle only if the packet is well formed. A read
returns the value held in the next cycle, which includes any write or increment
of the execute cycle.

Each request is answered with one response beat on the output stream, with
TDEST 4 and TKEEP 0x01FF, laid out as below.

.. list-table:: Response beat
   :header-rows: 1
   :widths: 25 75

   * - bits
     - contents
   * - ``tdata[31:0]``
     - word 0 of the request
   * - ``tdata[63:32]``
     - read data, or the value stored after a write, otherwise 0
   * - ``tdata[71:64]``
     - status
   * - ``tdata[127:72]``
     - 0

The checks are made in the order below, and the first that fails gives the
status. A write must have two words and any other request one. An unknown
opcode in a longer packet is therefore reported as a bad length. A packet that fails a
check is consumed up to TLAST, answered once and counted in CFG_MALFORMED.

.. list-table:: Status
   :header-rows: 1
   :widths: 15 35 50

   * - status
     - name
     - cause
   * - 0x03
     - bad keep
     - a word with TKEEP other than 0xF
   * - 0x02
     - bad length
     - a write of other than two words, or another request of other than one
   * - 0x01
     - unknown opcode
     - opcode other than 0x01 or 0x02
   * - 0x04
     - unmapped address
     - no register at the address
   * - 0x05
     - read-only
     - write to ID
   * - 0x00
     - OK
     - all checks passed, executed

The response queue holds four responses, and an entry is reserved for a packet
when its first beat leaves the uplink input register. A response leaves the queue
when the arbiter grants it, into the output register or the skid register behind
it, so six requests are answered while ``m_axis_tready`` is low. The first beat of
a seventh waits in the uplink input register, and ``s_axis_tready`` stays low until
a response is transferred.

Registers are 32 bits at word addresses. Counters are 16 bits wide in bits 15:0,
wrap from 0xFFFF to 0, and can be written. Bits outside the fields of a register read
as 0 and ignore writes. Port N (0 to 3) has its counters at 0x010 + 0x10 x N.
All other addresses are unmapped.

.. list-table:: Register map
   :header-rows: 1
   :widths: 14 18 12 14 42

   * - address
     - name
     - access
     - reset
     - contents
   * - 0x000
     - ID
     - RO
     - 0x4B460100
     - block identifier
   * - 0x001
     - CONTROL
     - RW
     - 0x00000FFF
     - bits 3:0 rx_enable, 7:4 tx_enable, 11:8 erasure_enable, bit N of each
       for port N
   * - 0x002
     - AGE_LIMIT
     - RW
     - AGE_MAX
     - bits 3:0 age limit in clk_half cycles, clamped to AGE_MAX
   * - 0x003
     - SCRATCH
     - RW
     - 0
     - bits 31:0
   * - 0x008
     - CFG_MALFORMED
     - counter
     - 0
     - malformed configuration packets
   * - 0x009
     - CFG_DISCARDED
     - counter
     - 0
     - configuration packets discarded after a reset cut them
   * - 0x00A
     - TDEST_INVALID
     - counter
     - 0
     - host packets with TDEST 5 to 7
   * - base + 0
     - CODEWORDS
     - counter
     - 0
     - good codewords decoded
   * - base + 1
     - FAILED
     - counter
     - 0
     - good codewords that failed
   * - base + 2
     - CORRECTED
     - counter
     - 0
     - sum of the corrected symbols
   * - base + 3
     - ERASURES
     - counter
     - 0
     - sum of the erasures, saturated at 31 for each codeword
   * - base + 4
     - RESYNCS
     - counter
     - 0
     - resyncs
   * - base + 5
     - DROPPED
     - counter
     - 0
     - downlink packets that lost bytes to a full buffer, or were dropped whole
       for want of a descriptor or of room
   * - base + 6
     - UP_DISCARDED
     - counter
     - 0
     - uplink packets discarded after a reset cut them
   * - base + 7
     - UP_MALFORMED
     - counter
     - 0
     - uplink packets shorter than 2 or longer than 1024 bytes

CONTROL and AGE_LIMIT are static in traffic. The partitions capture the enables
under the crossing rules. The status outputs of each partition are captured on
clk_half and counted there.


Clocks
------

.. list-table:: Clocks
   :header-rows: 1
   :widths: 22 28 14 36

   * - clock
     - source
     - period
     - use
   * - clk_sym
     - port clk_sym
     - 5.714 ns
     - PHY receive, decoder, crossing registers
   * - clk_half
     - divider, /2
     - 11.428 ns
     - all SRAMs, host streams, configuration
   * - clk_qtr
     - divider, /4
     - 22.856 ns
     - uplink encoder, forwarded to each PHY
   * - host_clk
     - clk_half forwarded on port host_clk
     - 11.428 ns
     - clock of the bridge
   * - phy0_tx_clk to phy3_tx_clk
     - clk_qtr forwarded by each partition
     - 22.856 ns
     - clock of the uplink serializer in the PHY
   * - clk_scan
     - port clk_scan
     - 40 ns
     - scan shift only

The divider is one 2-bit register ``phase`` on clk_sym, placed beside the clock
pin, with clk_half = NOT phase[0] and clk_qtr = NOT phase[1]. Phase p is the
clk_sym cycle that begins at an edge where the register is loaded with p. Phase 0
begins at a common rising edge of clk_half and clk_qtr.

.. list-table:: Divider phases
   :header-rows: 1
   :widths: 15 15 15 55

   * - phase
     - clk_half
     - clk_qtr
     - at the clk_sym edge that begins it
   * - 0
     - 1
     - 1
     - clk_half and clk_qtr rise
   * - 1
     - 0
     - 1
     - clk_half falls
   * - 2
     - 1
     - 0
     - clk_half rises, clk_qtr falls
   * - 3
     - 0
     - 0
     - clk_half falls

The divider's outputs carry its clock-to-output delay. The clk_sym branch
therefore passes a matched delay element (one kit cell) at the same point of the root.
host_clk is taken at the divider root, ahead of the tree. Each partition receives
clk_sym, clk_half and clk_qtr on its own clock pins and forwards clk_qtr to its
PHY as ``phy_tx_clk``.

The top keeps five copies of the phase register and of the reset registers
(section Resets), one for each partition, to be placed beside its pins, and one
for the top's own logic. Only the divider and its reset input register run on
the clk_sym pin ahead of the tree. The copies run on the clk_sym tree and repeat
the divider's state machine from the same synchronized reset, so the
synchronizer's output is the only data path from the root into the tree, and
every copy holds the divider's phase. Each partition receives ``div_phase[1:0]``
from its own copy. In a given cycle it holds the phase of that cycle. The
partition loads a register with div_phase + 1, which then holds the current
phase, and the units take the phase from it.

All crossings between clk_sym, clk_half and clk_qtr are synchronous and timed as
one domain. The RTL keeps each crossing word stable for the whole slow-clock
cycle, marked by the phase, and the constraints need only the multicycle paths
that the 2:1 and 4:1 ratios define. A cycle below is a clk_sym cycle unless
stated otherwise.

.. list-table:: Crossing rules
   :header-rows: 1
   :widths: 17 43 40

   * - direction
     - rule
     - constraint
   * - clk_sym to clk_half
     - the source loads only at edges that begin phase 1 or 3, and clk_half
       captures at the next edge
     - none, one clk_sym period (5.714 ns), hold at the shared edge
   * - clk_sym to clk_qtr
     - the source loads only at the edge that begins phase 3
     - none, one clk_sym period
   * - clk_half to clk_sym
     - the destination loads only at edges that begin phase 0 or 2, which end
       the clk_half cycle
     - set_multicycle_path -setup 2 -end, -hold 1 -end, to the listed capture
       registers only
   * - clk_qtr to clk_sym
     - the destination loads only at the edge that begins phase 0
     - none, no functional path (only scan chain links, in one clk_sym period)
   * - clk_half to clk_qtr
     - the clk_half source loads only at the edge that begins phase 2
     - none, one clk_half period (11.428 ns)
   * - clk_qtr to clk_half
     - the clk_half destination loads only at the edge that begins phase 0
     - set_multicycle_path -setup 2 -end, -hold 1 -end, to the listed capture
       registers only

The reason for each multicycle path is the same. The source is a slow-clock
register that changes only at its own rising edge, and the destination's enable
admits the word only at the edge that ends the slow cycle. The word thus has
the whole slow period, and the multicycle path times that capture and no other. An earlier
capture would be a single-cycle path that the exception times as a longer one,
so a destination that needs the word earlier must take it through a register that
keeps the rule. Each crossing register carries an assertion of its rule. The
assertions sample at the falling clk_sym edge, where no clock changes, except in
the uplink FIFO, which samples at the falling clk_half edge. A check on a divided
clock is armed, and its sample before is cleared, by the reset itself, because
rst_sym_n stops clk_half and clk_qtr and can reach a register just after their
last falling edge. The assertions compare each load with the real clk_half and clk_qtr: a capture of a slow word
must come at the slow clock's rising edge, and the slow word must not have
changed at the clk_sym edge before it. A clk_sym word that a slow clock
captures may change only where that clock falls. In each partition a further
assertion compares the registered phase with clk_half and clk_qtr in every
cycle. A bench run with div_phase one cycle ahead (``make phase-offset-case``)
makes them fire.

The assertions are armed by the first reset, because a random start state before
it can break them. A partition arms at the first clk_sym edge at which its
rst_sym_n has been low at five edges in a row, and each of its units arms at such
an edge within its own reset. The top arms once the divider and the top's reset
registers have each been held at five clk_sym edges in a row. Five is the
shortest hold that the shortest pin pulse gives: a pin low at eight clk_sym edges
holds the reset registers for five to eight edges, depending on where it falls
against the divider, because they change only at phase-3 edges. A random start
state can fake a hold of at most four edges while the synchronizers flush, and
arms nothing. The uplink FIFO and the SRAM wrappers, whose checks the reset arms
without a clock, also wait for the arming of the unit around them. The top bench
runs the shortest pulse at each of the four alignments and then runs div_phase
one cycle ahead (``make minimal-reset-case``), and the assertions of all four
partitions and of the top fire.

Each multicycle path names its capture registers by their D pins, and never a
whole clock, so a crossing added later is timed in one cycle until its capture
is phase-gated and listed here. All four are in the partition's functional
constraints, each as a setup and a hold pair from the source clock. The top has
no multicycle path, because its only slow-to-fast crossing (the clk_half
configuration into each partition's rx_enable_q and erasure_enable_q) meets
one clk_sym period.

.. list-table:: Multicycle paths of fec_port
   :header-rows: 1
   :widths: 14 40 46

   * - from
     - capture registers (D pins)
     - assertion that guards the capture
   * - clk_half
     - ``u_deinterleaver.rx_enable_q``, ``u_deinterleaver.erasure_enable_q``
     - configuration captured at a clk_half rising edge (port_deinterleaver)
   * - clk_half
     - ``u_deinterleaver.capture_*`` (capture_entry_q, capture_valid_q,
       capture_first_q, capture_restart_q)
     - memory word captured at a clk_half rising edge and unchanged at the
       clk_sym edge before it (port_deinterleaver)
   * - clk_half
     - ``u_codeword_buffer.capture_symbol_q``
     - read word captured at a clk_half rising edge and unchanged at the
       clk_sym edge before it (codeword_buffer)
   * - clk_qtr
     - ``u_uplink_encoder.u_fifo.read_pointer_half_q``
     - read pointer captured at a clk_half edge where clk_qtr rises, and
       unchanged at the clk_half edge before it (uplink_fifo)

``make crossing-report`` reads a layout of each level with the functional
constraints at the slow and the fast corner. It lists every path between two of
the three clocks that no multicycle path covers, and fails on negative slack, on
a multicycle path that matches no path, and on one that names or reaches a
register outside the list above.

A fast-side source launches one clk_sym cycle before the slow capture edge and
keeps its word stable across that edge. A zero-delay simulation sees a divided
clock's edge one delta after clk_sym's, and the two divided clocks need not
reach a register in the same delta. A clk_sym register that changed at a
divided-clock rising edge would be captured in that same edge in RTL and gate
simulation, one cycle early, while silicon captures the old value. With the
source launched a cycle earlier both see the same word.


Resets
------

The reset pins rst_sym_n, rst_half_n and rst_qtr_n are asynchronous. At the top
each passes a two-flop synchronizer on clk_sym (rst_sym_n ahead of the tree, the
other two on it) and then, in each of the five register copies of section
Clocks, a register that changes only at an edge that begins phase 3, for
assertion and release alike. No divided clock rises at that edge. The zero-delay
simulation and silicon then agree on the cycle in which a divided-clock register
first sees the change, and a release leaves a full clk_sym cycle of recovery
before the next divided edge at phase 0. Each domain sees its reset change at an
edge that its multicycle paths assume. An internal reset follows its pin after
the synchronizer and at most one clk_qtr cycle of alignment, within eight
clk_sym edges. The registers use asynchronous active-low reset inputs driven by
these synchronized resets, which makes assertion and release synchronous events.
In scan shift mode the synchronizers are bypassed and the internal resets follow
the pins. A partition's reset pins are driven by its own copy, so the path from
that register to the partition's reset tree stays short and leaves it most of
the clk_sym cycle for recovery.

The divider is cleared synchronously and never through an asynchronous pin, so
no clock pulse is cut short. rst_sym_n takes effect at the edge at which the
divider enters phase 3 by itself. All domains enter reset at that edge, and the
divider holds phase 3 from then on, so clk_half and clk_qtr stop low after a
full last pulse. A request that still waits after a whole clk_qtr cycle (four
clk_sym edges) can only come from an unknown or upset divider state, and only
then is phase 3 forced. This is also how the divider leaves an unknown state at
power-up. While the divider is held each edge loads phase 3, so the release
takes effect as soon as the synchronized pin arrives, and the next edge begins
phase 0 with both divided clocks rising. "The first cycle after a reset" below
is the cycle that begins at that phase-0 edge, in all domains.

.. list-table:: Reset scopes
   :header-rows: 1
   :widths: 26 20 54

   * - internal reset (partition pin)
     - asserted by
     - resets
   * - rst_sym_int_n (rst_sym_n)
     - rst_sym_n
     - everything except the host open-packet records and the uplink input
       register, divider included
   * - rst_half_int_n (rst_half_n)
     - rst_sym_n or rst_half_n
     - the receive path of each partition in both domains (deinterleaver,
       decoder, codeword buffer, delineator, status), the port buffers, the
       arbiter, the configuration registers and counters, the uplink router
   * - rst_qtr_int_n (rst_qtr_n)
     - rst_sym_n or rst_qtr_n
     - the encoder's codeword sequence (position and parity)
   * - uplink FIFO and framer reset, formed in the partition
     - any of the three
     - both FIFO pointers and the framer's packet state
   * - host record reset
     - rst_half_n
     - the router's open-packet record and uplink input register, and the
       output's open flag for each TDEST

The partition forms the uplink FIFO and framer reset as the AND of its rst_half_n
and rst_qtr_n, so one reset alone never leaves the two FIFO pointers or the
framer out of step. The AND can glitch only at an edge that begins phase 3, where
neither divided clock rises.

The bridge shares rst_half_n, and its clock stops with the block's during
rst_sym_n without the bridge being reset. The host open-packet records are
therefore cleared by rst_half_n alone. While a path is in reset no port behind it
accepts a transfer, codewords in flight are dropped, and a receive path that
leaves reset starts in HUNT and suppresses 15 codewords after lock.

The uplink input register is kept through rst_sym_n and rst_qtr_n and cleared by
rst_half_n, like the host records. A word held there through rst_sym_n is handled
after the release. The only word of a packet is routed as usual. Any other word
belongs to a packet that counts as open, which is discarded up to TLAST and
counted once. During rst_qtr_n a held word to a port waits if it is the only word
of its packet and is otherwise discarded at once, and a word to TDEST 4 to 7 is
handled as usual.

.. list-table:: What each reset alone does
   :header-rows: 1
   :widths: 16 28 28 28

   * - domain
     - rst_sym_n
     - rst_half_n
     - rst_qtr_n
   * - divider
     - held in phase 3, clocks stopped low
     - runs
     - runs
   * - clk_sym logic
     - reset
     - receive path and byte packing reset
     - runs
   * - clk_half logic
     - reset
     - receive path, port buffers, arbiter, registers, counters, router and
       uplink FIFOs reset
     - uplink FIFOs and framers reset
   * - clk_qtr logic
     - reset
     - framer reset, codeword sequence runs on
     - reset
   * - host records, uplink input register
     - kept
     - cleared
     - kept

.. list-table:: Ports during rst_sym_n and in the first cycle after it
   :header-rows: 1
   :widths: 24 36 40

   * - port
     - during
     - first cycle after
   * - host_clk, phyN_tx_clk
     - stopped low
     - first rising edge begins it
   * - phyN_tx_symbol, phyN_tx_frame
     - 0
     - symbol 0 of a new codeword, phy_tx_frame 1
   * - phyN_rx_*
     - discarded
     - taken from the symbol sampled at the edge that begins it, HUNT, a marker
       there gives lock
   * - m_axis_*
     - tvalid low, tkeep, tlast, tdest and tuser 0, tdata undefined
     - the next beat of each TDEST whose packet was open is a closing beat
   * - s_axis_tready
     - low
     - high by the second clk_half cycle, and the rest of a packet open before
       the reset is discarded up to TLAST and counted
   * - div_phase (partition)
     - 3
     - 0
   * - dn_*, stat_* (partition)
     - low
     - dn_* and stat_valid low until the first good codeword. stat_resync
       reports every resync.
   * - up_ready (partition)
     - low
     - high by the second clk_half cycle

.. list-table:: Ports during rst_half_n and in the first cycle after it
   :header-rows: 1
   :widths: 24 36 40

   * - port
     - during
     - first cycle after
   * - host_clk, phyN_tx_clk
     - running
     - running
   * - phyN_tx_symbol, phyN_tx_frame
     - idle symbols in the data slots and parity in the check slots, so the far
       end sees the open packet end at the next idle or first-byte symbol, with
       the codeword sequence and phy_tx_frame unbroken
     - idle symbols until bytes arrive
   * - phyN_rx_*
     - discarded
     - taken from the symbol sampled at the edge that begins it, HUNT, a marker
       there gives lock
   * - m_axis_*
     - tvalid low, tkeep, tlast, tdest and tuser 0, tdata undefined
     - no packet open, tvalid low until a response or a delivered packet
   * - s_axis_tready
     - low
     - high by the second clk_half cycle, and the next beat starts a packet
   * - div_phase (partition)
     - counts on
     - counts on
   * - dn_*, stat_* (partition)
     - low
     - dn_* and stat_valid low until the first good codeword. stat_resync
       reports every resync.
   * - up_ready (partition)
     - low
     - high by the second clk_half cycle

.. list-table:: Ports during rst_qtr_n and in the first cycle after it
   :header-rows: 1
   :widths: 24 36 40

   * - port
     - during
     - first cycle after
   * - host_clk, phyN_tx_clk
     - running
     - running
   * - phyN_tx_symbol, phyN_tx_frame
     - 0
     - symbol 0 of a new codeword, phy_tx_frame 1
   * - phyN_rx_*, m_axis_*, div_phase, dn_*, stat_*
     - unaffected
     - unaffected
   * - s_axis_tready
     - low for every TDEST, so a packet to TDEST 4 to 7 waits and is otherwise
       unaffected
     - high by the second clk_half cycle, and the rest of a packet to a port
       open before the reset is discarded up to TLAST and counted in that
       port's UP_DISCARDED
   * - up_ready (partition)
     - low
     - high by the second clk_half cycle

A packet discarded after rst_sym_n is counted in UP_DISCARDED of its port, or in
CFG_DISCARDED for TDEST 4. These counters were cleared by the reset, and the
count starts again from that packet.


Scan
----

The block has 20 scan chains. Chains 4p to 4p + 3 of the top's ``scan_in`` and
``scan_out`` run through partition p on its ``scan_in[3:0]`` and ``scan_out[3:0]``,
and chains 16 to 19 run through the top's own registers. The scan ports stand in
the RTL with their outputs tied low, and the chains are stitched in the layout by
location after a first global placement. A lockup latch is placed wherever a
chain passes from one clock tree to another, and no chain ends on the first
stage of a synchronizer. The SRAMs are not scanned, and their BIST inputs are
inactive.

In the shift mode scan_mode and scan_en are 1. The three clock muxes select
clk_scan, the divider is bypassed, the reset synchronizers pass the pins through,
and the clock gates are opened by their test enable (scan_en). Each partition's
clk_sym, clk_half and clk_qtr pins then all carry clk_scan. Shift runs at 25 MHz.

The constraints hold scan_mode and scan_en by case analysis in both modes, so
the repairs see no edge on the nets that they drive, while the sign-off
measures those edges all the same. An sg13g2_inv_1 drove 310 fF there at
2.2 ns. The top therefore repairs these nets after the tree with the case
analysis lifted in the functional mode (``flow/test_nets.tcl``), and on the
routed wires a driver whose edge is still over the limit is made stronger where
it stands. The partition does the same on its routed wires ahead of its last
repair (``flow/port_test_nets.tcl``), with the limit lowered by 12%, because the
router's extraction there reads lighter than the sign-off's.

The root registers (the divider and the clk_sym synchronizer) are clocked at the
clk_sym pin, a whole tree before the register that the chain puts ahead of them,
without a lockup latch between. Their scan input therefore gets a clock cycle
less the tree's latency, and the cells' setup check on a scan input holds
whatever the scan enable is. At release 1.0's register arrival of 3.80 ns that
path met the functional clock, and at release 1.2's later arrival it did not.
With scan_en at 0 every scan flop loads D, so no value on a root register's
scan input reaches it in the functional mode. The functional constraints
therefore drop the setup check of those scan inputs alone. Shift mode times the
same paths against clk_scan, hold stays timed in both modes, and ``make
scan-shift`` shifts every chain through them.


Floorplan
---------

The partition's utilization of 53% is counted as the sign-off report counts it,
standard-cell and macro area over the core area of the routed partition. The
outline was sized for the routed area at release 1.0. The synthesized netlist at
PE_COUNT 9 (section Sizing) has 490,333 um2 of cells, every register counted at
the size of its scan flop because scan replaces each flop right after the
floorplan, and the three RM_IHPSG13_2P_512x32_c2_bm_bist macros (685.49 x
219.77 um each) take 451,950 um2. The clock tree, repair and port buffers grew
the cells by 10.9% in port_route_5 (490,333 to 543,805 um2), so the core was
sized for 1.109 times the synthesized cell area. At the plan's aspect of 1,150
to 1,400 that gave a core of 1,243.68 x 1,512.00 um and, with the core margins
of 10.08 um and 11.34 um, a die of 1,263.84 x 1,534.68 um (1.9396 mm2), against
the planned 1,150 x 1,400 um. The outline is larger because the netlist has
23,598 cells against the estimate of 18,000.

From release 1.2 the partition keeps that core, and the floorplan no longer
derives it from the netlist. The top's outline is four partitions wide and is
held by the chip floorplan as release 1.0 gave it, so the partition cannot
grow. The spare cells and the repairs under the 0.6 ns edge limit count against
the same core, and the routed utilization, spare cells included, is measured
against the 53% target (54.1% at release 1.2, against 53.2% at release 1.0). The macros stand
in one column flush with the west core edge, SRAM A flush with the south edge,
with a column of about 555 um beside them.

PHY pins are on the partition's south edge and all other pins on its north
edge, with the clock pins at its centre. The data flows north. SRAM A stands
nearest the PHY pins, mirrored so that its pins face north, and SRAM B stands
above it with its pins facing south, across a 100 um logic channel that both
pin edges share. SRAM C sits between the key-equation logic below it and the
Chien and Forney logic above it. The uplink path runs down the east side to the
PHY uplink pins. Each macro keeps a 10 um halo free of cells. The partition
routes signals on Metal1 to Metal5.

The four partitions stand in a row along the south edge of the top in port
order, at y = 30.24 um, with channels of 30 um between them (the limit is 40 um).
The row is 4 x 1,263.84 + 3 x 30 = 5,145.36 um wide, 5,145.60 um on the site
grid, and with the core margins the top is 5,165.76 um wide and, at 2.5:1 on the
row grid, 2,067.66 um high, against the planned 4,800 x 1,920 um. Above each
partition, 40 um clear of it, its two RM_IHPSG13_1P_256x64_c2_bm_bist macros
(118.78 um high) face each other across a 100 um channel that holds the port's
buffer logic. The partition's top edge is at 1,564.92 um, so the stack of gap,
SRAMs and channel reaches 1,942.48 um, which leaves 113.84 um below the core's
top edge at 2,056.32 um for the north band (the floorplan's lower bound is
100 um). The north band holds the arbiter, the output registers and the
configuration engine, under the host pins. The clock pins are at the centre of
the north edge with the clock unit below them, so an H-shaped trunk reaches the
four partitions' clock pins at equal length. The top's PHY pins are on the south
edge in port order, each port's just south of its partition's PHY pins.

The channel between each port's two SRAMs was 80 um up to release 1.1. With
the flow of release 1.2 at that width the detailed router left over 3,800
faults in port 2's channel, so the channel is now 100 um. ``make
density-measure`` gives the local cell density in the four channels of the
routed top, which the release notes record.

The partition row with its channels, and the strip below it, are blocked for the
top's cells, except for a window under each partition's PHY pins where the
buffers of the PHY ports sit. Cells in the channels joined logic in the north
band with wires across the partitions, and a fully blocked strip pushed the PHY
buffers 1.5 mm from their pins (top_trial_4.rst). The partition keeps its north
data pins outside the span of the buffer SRAMs above it, with div_phase, scan
and the downlink to the west and the uplink, status and configuration pins to
the east. Only the clock and reset pins stay at the centre of its north edge.

The blockages do not keep the global placement off the partitions: it leaves
some of the top's cells over them, and legalization took those over the lower
half of the band, with the cells placed in the windows themselves, into the
windows under the PHY pins. On the layout of runs/signoff_make_9.rst about 700 of the
top's cells stood there (the configuration router's uplink registers, the
per-port phase and reset registers, a clock gate and their logic), joined to
the north area 1.6 mm away. Their repair and clock buffers filled the four rows
below u_port2's transmit pins, and the ECO's buffers for four partition outputs
were legalized 190 to 250 um west of their pins. From commit b5010f2, right
after global placement and ahead of the scan stitching, every movable cell whose
centre lies below the middle of the band, other than a PHY port buffer, is
lifted to four rows above the band at its own x (``flow/top_south_clear.tcl``),
and legalization places it in the north area with the cells that the placement
left over the band's upper half. The windows then hold only the PHY port
buffers, their delay cells and the spare cells.

The strip between the partitions and the buffer SRAMs carries the wires from
the partitions' north pins sideways to the gaps between the SRAMs. Its lowest
full row, just above the partitions, holds the clock trunk and is blocked for
cells until the trunk is built in it. At release 1.0 the placer had filled that
row, and the trunk's repeaters moved up to 166 um in a trial. The three rows
above the trunk row hold a window over each group of the partition's north
pins, and the rest of the strip is free of cells. A group is split where two
neighbouring pins are more than 40 um apart, and its window reaches 8 um beyond
the outer pins. The reset pins at the centre of the north edge have a window of
their own. Up to release 1.1 they stood under the buffer SRAMs with no room
nearby and kept drivers far from the pins.

Every north data pin of each partition gets an sg13g2_buf_4 of its own in the
window straight above it, on the free site of the window nearest the pin
(``flow/top_pin_buffers.tcl``). The buffer is placed FIRM, and the buffer and its
net to the pin are marked dont_touch, so no repair moves or resizes them. The
rest of each window is then blocked. Registers that the placer had put there
were clocked over long leaf nets from the band above and came about 0.25 ns
after the mean of their tree. The PHY pins are met by the top's port buffers in
the strip under each partition, and the clock pins by the trunk.

The die is 10.68 mm2, of which the partitions take 7.76 mm2. The top is routed
against the partition's abstract and timing views, written from the routed
partition (section Partition abstract of the integration notes).


Power grid
----------

In the partition, the standard cells' Metal1 rails are joined by vertical
TopMetal1 straps, which are also the partition's supply pins. Horizontal Metal5
straps cross each SRAM's Metal4 supply pins and join the TopMetal1 straps above.
The partition's TopMetal1 straps are 3.2 um wide, VDD and VSS 6 um apart, at a
60.48 um pitch. The Metal5 straps over its SRAMs are 2 um wide, 2 um apart, in
pairs at a 16 um pitch.

At the top, horizontal TopMetal2 straps cross the whole block, partitions
included, and join the partitions' TopMetal1 pins. They are 10 um wide at a 40 um
pitch, because they carry every partition's current half the width of the die.
Vertical TopMetal1 straps join the top's own rows to them. Their pitch is the
partitions' pitch divided into a whole number of straps near 60 um (1,292.64 um
over 21, so 61.55 um), placed so that one VDD and VSS pair stands in the middle
of every 30 um channel between two partitions. The eight buffer SRAMs are joined
as in the partition, but their Metal5 pairs stand at a 32 um pitch. Metal5 is the
only horizontal routing layer that crosses an SRAM, whose abstract blocks Metal1
to Metal3 and half of Metal4, and at 16 um the pairs took 37% of its tracks
there: the routes at the SRAMs' pin edges then stalled with Metal5 shorts
whenever a step after detailed routing routed nets there again
(layout_read_places.rst).

Every row of the top reaches TopMetal1 and TopMetal2 within one strap pitch. The
rows of the strip below the partitions, where the PHY port buffers sit, are the
exception that needs care, because the partitions cut the TopMetal1 straps
there to short stubs. A narrow TopMetal2 pair (4 um straps, 2 um apart) runs
along that strip, below the partitions' south edge, and the stubs join the
strip's rails to it every 61.55 um. The pair meets the main grid through the
channel straps and at the west and east edges. The main TopMetal2 straps start
10 um above the partitions' south edge. The row of trunk buffers just above the
partitions is crossed by every TopMetal1 strap of the top.

The supplies are fed where the chip grid reaches the block. The block's south
edge faces the PHYs and its north edge the bridge, and both carry the block's
signal pins, so the chip grid meets the block at the west and east ends of its
TopMetal2 straps, 2 um inside the die. Those points alone are declared as feed
points in the analysis, never all straps. The partition is fed as the top feeds
it, at every crossing of a top TopMetal2 strap with one of its TopMetal1 pins of
the same net, 40 um apart along each pin. ``scripts/power_sources.py`` writes
both lists from the routed top and the partition's abstract.

The static IR drop limit is 3% a rail. The drops of the two levels add, because
the partition's pins are fed through the top's straps. The budget is 2.0% in the
partition and 1.0% at the top, 24 mV and 12 mV at 1.20 V. The partition gets the
larger share because its current reaches the cells through Metal1 rails and a
single TopMetal1 layer, while the top carries it over the wider TopMetal2.


Clock trees
-----------

.. list-table:: Clock tree targets
   :header-rows: 1
   :widths: 45 55

   * - target
     - value
   * - insertion delay, clk_sym pin to any flop or SRAM, all clocks
     - at most 5.1 ns at the slow corner
   * - skew within a clock, across the hierarchy
     - 0.6 ns
   * - clk_sym against each divided clock at crossing registers
     - within 0.5 ns, at the slow and the fast corner
   * - root and H-trunk, clk_sym pin to each partition clock pin
     - at most 2.4 ns
   * - partition trees, from the partition's pins
     - at most 2.7 ns, one latency for all three clocks

Each tree, at the top and in each partition, is built to one register arrival
of at most 5.1 ns at the slow corner. Each partition builds its three trees to
one latency from its clock pins, so the top only balances the arrival at the
partition pins. The divided clocks come out of the divider late by its
clock-to-output delay, and the matched delay on clk_sym takes that out at the
root.

The top balances its trees in two parts, split at the three clock muxes. Ahead of
each mux's functional input, clk_sym's matched delay and the divider's outputs
are brought to one arrival. Behind the muxes, every branch (the trunk to the
partitions' registers and the top's own tree of each clock) is brought to one
delay from its mux input. In shift mode clk_scan enters the three muxes alike,
so the balance holds in both modes. The delay is set once after the tree is
built and again on the extracted wires of the routed top, where the tree
step's delay cells behind the muxes are taken out, each early branch gets a
chain of delay cells and outlying leaves of the top's own trees are trimmed,
because the estimates before routing priced the top's long tree nets at up to
twice their extracted capacitance (top_route_7.rst). The neighbours' trees
arrive at 5.1 ns at the slow corner, later than the block's registers, and the
PHY receive budget carries the difference (section Port budgets).

Every new clock cell of the top (the root and trunk buffers, and the delay cells
of both balance steps) is put on the nearest free sites of its own row or the
rows beside it before legalization, so that the legalizer has no reason to move
it. The trim makes the buffers above a late leaf stronger only where the
stronger cell stays within one row (3.78 um) of its place after legalization.
A buffer moved further goes back to its place one drive step weaker, down to its
old drive, because a buffer moved away from its registers drives them over the
longer wire with a slow edge (top_route_22.rst). Release 1.0 allowed 10 um here.
Every legalization of the clock stages reports how many clock cells it moved by
more than one row. The trunk's own row is kept free for it (section Floorplan).

The top routes every clock net above the leaves, the trunks to the partitions
included, by a rule of twice the default spacing on Metal2 to Metal5
(``clock_spaced``), which keeps the neighbours' coupling off the tree. The leaf
nets keep the default rule, since they are short and many. A rerun of release
1.0's clock steps routed one gated clk_half net through a 1.6 kohm detour and
read 0.651 ns of skew, where release 1.0's layout read 0.473 ns
(top_route_22.rst). Twice the width as well would halve the resistance that such
a detour adds, but on every net above the leaves it overflowed the port buffer
channels and left 3,848 faults after detailed routing, and on the trunks alone
the partition pins came about 0.7 ns later than at release 1.0, because the trunk
buffers then drive the wider wire's larger capacitance (runs/rebuild12_trials.rst).
The partition's clock
nets keep the rule of the tree builder, because its records show no skew that
depends on the route. The top's clock and routing stages are run a second time
at another thread count, and the flat skew of both runs is recorded, to show
how far the skew still depends on the route.

The bridge clocks its registers from host_clk through a tree of its own. Its
registers are meant to be clocked together with the block's clk_half registers
at the host streams, because the host budgets count from those registers' mean
arrival (section Port budgets). host_clk's pin latency is therefore the block's
clk_half register arrival less the bridge's tree delay. For integration the
bridge's tree is assumed to take 1.5 ns at the slow corner and 0.7 ns at the fast
corner, and chip integration must confirm these figures. The block's trees are
balanced on the routed wires to one register arrival of about 3.7 ns at the slow
corner, and the same trees give about 1.65 ns at the fast corner, which sets the
values below.

.. list-table:: host_clk pin latency from the clk_sym pin
   :header-rows: 1
   :widths: 25 25 25 25

   * - corner
     - block's clk_half registers
     - bridge tree (assumed)
     - host_clk pin latency
   * - slow_1p08V_125C
     - 3.7 ns
     - 1.5 ns
     - 2.2 ns
   * - fast_1p32V_m40C
     - 1.65 ns
     - 0.7 ns
     - 0.95 ns

The measured pin latency must lie within 0.3 ns of the table's value at each
corner, and the measured pin latency plus the assumed bridge delay must lie
within 0.3 ns of the mean clk_half arrival at the block's host-stream registers,
which leaves the rest of the 0.6 ns skew to the bridge. The neighbours' trees on
clk_sym, by contrast, arrive at 5.1 ns at the slow corner and 2.3 ns at the fast
one, the 5.1 ns scaled by the kit's fast-to-slow cell delay ratio of about 0.45,
and the PHY receive budget carries the difference (section Port budgets).


How skew is counted
~~~~~~~~~~~~~~~~~~~

The clock figures are measured on the routed top read flat with its four routed
partitions, each partition's extracted parasitics under its instance, in the
functional mode at the slow and at the fast corner. Every limit of this section
applies at both corners. The latency of a sink is the arrival of the rising clock
edge from the clk_sym pin less the time of that edge in the clock's waveform, so a
divided clock adds no part of its period. The on-chip variation derate is left out.

The sinks are the clock pins of the edge-triggered registers and of the SRAMs,
their BIST clock pins excepted. Clock gates are nodes of the tree and no sinks.
The scan lockup latches are no sinks either, because they pass data only in the
shift mode, where flat timing covers them. A sink belongs to the one clock that
reaches it, and a sink that none or more than one of the three clocks reaches
fails the check. The divider and the rst_sym_n synchronizer are clocked at the
root, ahead of the tree. Their latency counts toward the insertion delay, but not
toward skew or the crossing figure.

The insertion delay of a clock is the latest latency among its sinks, and its
skew is the latest less the earliest. The crossing figure of a divided clock is
the largest difference in latency between the launch sink and the capture sink
of any timed path between clk_sym and that clock, in either direction. Every
launch sink in the fan-in of a capture sink counts, so the figure covers every
pair and not only the worst path. A path that ends at a clock gate or a latch has
no capture sink and is only counted. Crossings between clk_half and clk_qtr are
reported without a limit.

host_clk's pin latency is the latency of its rising edge at the port. It must lie
within 0.3 ns of the value in the table above for the corner, and the rule above
holds it against the mean latency of the clk_half sinks of the registers that
launch ``m_axis_*`` and ``s_axis_tready`` or capture ``s_axis_*`` and
``m_axis_tready``. The check fails when any figure cannot be computed, when a
crossing has no pair, or when a parasitics file is given and a driver is left
without parasitics. A net that crosses a partition pin keeps the wires of one
level only and is reported as partly annotated, and an output pin left open in
the netlist has no wire and is only counted.


Hold at crossings inside a partition
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A partition times its crossings between clk_sym, clk_half and clk_qtr with the
three clocks at one arrival at its pins. In the block they come through three
trunks of the top that part at the root, so two things reach the crossing
registers that the partition alone does not see: the on-chip variation of the
trunks, 5% of each trunk on each side of a path, since the common path ends at
the clk_sym pin, and the spread of the four partitions' pin arrivals around the
mean that the top balances. The partition's functional constraints therefore
give hold at every crossing between two of the three clocks an uncertainty of
the clocks' own 0.05 ns plus 0.1 of the trunk budget of 2.4 ns and a pin spread
of 0.1 ns at the slow corner, scaled by 0.65 at the typical corner and by 0.42
at the fast one, the ratios of the top's trunks:

.. list-table:: Hold uncertainty at crossings inside a partition
   :header-rows: 1
   :widths: 40 20 20 20

   * - corner
     - slow
     - typical
     - fast
   * - clocks' own, trunk variation, pin spread
     - 0.05 + 0.24 + 0.1
     - 0.05 + 0.16 + 0.06
     - 0.05 + 0.1 + 0.04
   * - hold uncertainty
     - 0.39 ns
     - 0.27 ns
     - 0.2 ns

The top balances each trunk to the partition's mean register arrival of that
clock from its pin. The partition's layout writes those means for each corner
beside its timing views, because the views' clock tree paths give only the
earliest and the latest register, and their midpoint read clk_half's tree
0.13 ns shorter than its mean at the slow corner, so the top brought clk_half
that much later than clk_sym to every partition (top_route_21.rst). Flat timing
in the functional mode at both corners holds the result.


Port budgets
------------

Port budgets count from the mean clock arrival at the block's port registers,
which is where the bridge's registers are clocked. The PHYs' receive registers
are clocked later, at the neighbours' arrival of 5.1 ns at the slow corner and
2.3 ns at the fast one (the typical corner takes 0.65 of the slow figure, the
ratio of the block's own trees). The PHY receive maximum input delay therefore
adds that arrival less the block's own arrival at its reference register to the
PHY's 2.3 ns at each corner, and never falls below 2.3 ns. The minimum stays 0
from the block's own arrival, because the neighbours' arrival is an assumption.
The partition takes the same difference from its own clock pins, with the top's
root and trunk budget of 2.4 ns taken off the 5.1 ns. The margins below take off
the setup uncertainty of 3% of the period.

.. list-table:: Top port budgets
   :header-rows: 1
   :widths: 28 18 18 36

   * - ports
     - clock
     - external delay
     - left inside the block
   * - phyN_rx_*
     - clk_sym
     - input 2.3 ns after the neighbours' arrival
     - 3.24 ns less the neighbours' lead over the block
   * - phyN_tx_symbol, phyN_tx_frame
     - phyN_tx_clk, at the pin
     - output 9.1 ns
     - 13.07 ns, after the forwarded clock edge at the pin
   * - m_axis_*, s_axis_*
     - clk_half
     - 5.7 ns both ways
     - 5.39 ns, register to pin or pin to register
   * - test and other ports
     - their clock
     - 30% of the period
     -

The budgets of the partition derive from those of the top. Its PHY pins lie a few
micrometres from the top's, and 0.1 ns is kept for the top's wire. Its north pins
are registered on both sides. The top gets 60% of the period for its side,
because its wires reach the port buffers above the partition and, for up_*,
cfg_* and div_phase, come from the north edge.

.. list-table:: Partition port budgets
   :header-rows: 1
   :widths: 30 16 24 30

   * - ports
     - clock
     - delay, max and min
     - derivation
   * - phy_rx_*
     - clk_sym
     - input 2.4 ns after the neighbours' arrival, 0 ns
     - 2.3 ns at the top, and the wire to the top pin
   * - phy_tx_symbol, phy_tx_frame
     - phy_tx_clk
     - output 9.2 ns, -0.1 ns
     - top's 9.1 ns, with 0.1 ns for the clock and data wires differing
   * - dn_*, stat_*, div_phase, up_*, cfg_*, resets
     - their clock
     - 60% of the period
     - launch or capture at the top, and its wire
   * - scan ports
     - clk_scan
     - 30% of the period
     - as at the top

The partition's constraints also state what the top does at each of its pins.
Every input is timed as driven by an sg13g2_buf_4, the buffer that the top puts
beside each pin (section Floorplan), and every output against a load of 20 fF.
``make boundary-check`` reads both budgets from the partition's functional
constraints and holds every partition pin of the routed top to them at the slow
corner. An input passes when the top drives it from that cell, or a stronger one
of its kind, and adds no more than the load budget of wire and other loads to the
pin's own capacitance in the partition's timing view, because the partition was
timed with that cell driving its own pin. An output passes when the top adds no
more than its load budget to the pin's own capacitance. The edge at each input is
reported, not judged. The check fails on a budget line that it cannot read and on a
data pin without a budget. Up to release 1.1 the check held inputs to an edge of
0.071 ns, the edge of an sg13g2_buf_4 into 20 fF, which it kept as a figure of
its own.

Both levels limit every edge to 0.6 ns in both modes, the SRAM pins' own limit.
The limit stands in the constraints, so every repair from the first one after
the floorplan to the routed repair works against it, and the sign-off times it
in both modes.

At the fast corner the PHY receive pins must keep at least +0.030 ns of hold
in both modes, in the sign-off and in the hand-off views timed alone. The flow
times both corners in one session, where the port budgets count from the
reference register's late arrival, and it read about 0.1 ns more hold slack at
these pins than the sign-off. A delay cell (sg13g2_dlygate4sd1_1) therefore
stands ahead of the port buffer of each PHY receive pin at the top from
placement on. At the slow corner that cell took the receive paths to -0.208 ns
of setup in the sign-off of release 1.2's first layout, with +0.079 ns of hold
left at the fast corner, and the flow's session of both corners does not see
that miss either. On the routed wires every such cell becomes an sg13g2_buf_2
where it stands, which left -0.095 ns of setup (runs/signoff_make_7.rst). The
top's ECO then chooses the cell of each pin one by one against that pin's
figures from one-corner sessions, and makes the port buffer an sg13g2_buf_4
(section ECO of the routed top).


Latency budget
--------------

The latency of the partition is counted for each data symbol in clk_sym cycles, from
its sampling at the PHY pins to its byte on ``dn_data``, less the structural delay
of the deinterleaver. That delay is set by the code and is the same in any
implementation. The limit is 660 cycles, and the latency must be one constant
for all symbols.

.. list-table:: Latency budget
   :header-rows: 1
   :widths: 40 20 20 20

   * - part
     - PE_COUNT 9
     - PE_COUNT 17
     - limit
   * - partition, clk_sym cycles
     - 626
     - 586
     - 660
   * - margin, clk_sym cycles
     - 34
     - 74
     -
   * - top, clk_half cycles
     - bypass depth + AGE_LIMIT
     - bypass depth + AGE_LIMIT
     - 10

The latency of the top runs from the clk_sym cycle in which a byte is on ``dn_data``,
counted from the clk_sym edge that ends that cycle, to
the clk_half edge at which the output transfer carrying it completes, with
``m_axis_tready`` high and no other source requesting. Without the bypass, the
crossing, SRAM write, SRAM read (5.2 ns at the slow corner), read register and
output register would take 12 or 13 cycles. A beat that straddles the 16 check
symbols fills in 15.5 cycles, which the age limit cuts short.


Spare cells
-----------

Both levels carry groups of spare cells, so that a logic change after routing can
be made in the metal and via layers alone. Every group holds the same ten cells
in one row, 42.24 um long and 159.67 um2 in area.

.. list-table:: Cells of a spare group, west to east
   :header-rows: 1
   :widths: 18 26 56

   * - function
     - cell
     - inputs
   * - tielo
     - sg13g2_tielo
     - none, drives ``spare_N_low``
   * - inv
     - sg13g2_inv_2
     - A low
   * - nand2
     - sg13g2_nand2_2
     - A, B low
   * - nor2
     - sg13g2_nor2_2
     - A, B low
   * - xor2
     - sg13g2_xor2_1
     - A, B low
   * - mux2
     - sg13g2_mux2_2
     - A0, A1, S low
   * - a21oi
     - sg13g2_a21oi_2
     - A1, A2, B1 low
   * - buf
     - sg13g2_buf_4
     - A low
   * - flop
     - sg13g2_dfrbp_1
     - D and CLK low, RESET_B high
   * - tiehi
     - sg13g2_tiehi
     - none, drives ``spare_N_high``

A cell is named ``spare_N_FUNCTION`` and the group's tie nets ``spare_N_low`` and
``spare_N_high``, with the groups numbered from the south-west corner. Every
output is left open and every input is held by the group's own tie cells, so a
group shares no net with the design. The flop is a plain sg13g2_dfrbp_1, not a
scan flop, so no chain passes through it, and its clock pin is on a tie net, not
on a clock net, so the tree builder never sees it as a sink.

The groups are added by ``flow/spare_cells.tcl`` after the scan chains are
stitched in the first global placement, and before the resizing, detailed
placement, clock tree, routing and fill. Each cell is placed FIRM, so that no
later placement moves it, and the cells and both tie nets are marked dont_touch,
so that no repair resizes, removes or buffers them. The resizer otherwise merges
tie cells whose loads a neighbour can serve, and on the partition it removed
3,011 of the design's own.

Placement
~~~~~~~~~

Every point of a level's standard-cell rows, outside the macros, their halos and
the placement blockages, lies within 150 um of the centre of a group. The step
finds the rows, macros and blockages by query. It samples the middle of every
row each 10 um, so every point of a row lies within 5.4 um of a sample, and it
plans the cover at a radius of 144 um. A hexagonal pattern covers the plane at
that radius with points sqrt(3) x 144 = 249 um apart in a line and lines
1.5 x 144 = 216 um apart. The pattern is tried in both orientations and at 16
offsets. Each point moves to the nearest free slot on the site grid of a row
within 72 um, points that fall over macros are dropped, the samples that remain
out of reach get groups chosen greedily, and groups that no sample needs are
taken out again. The trial with the fewest groups is kept.

No group is placed in the row beside a pin of a macro or partition, nor within
20 um of it along the row, because the pin's driver and antenna diode are placed
there. At the top a group once stood on the reset pin of a partition, the pin's
driver was pushed away, and the reset missed setup by 1.85 ns.

The rows around the macros and in the narrow windows of the top need more groups
than the open pattern, so the share of cells is above the 1% that the pattern
alone would give. At the top the trunk row above the partitions is blocked
while the groups are placed, so it holds none, and the groups in the band above
it reach it.

.. list-table:: Spare cells of release 1.2, as placed
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - fec_port
     - fec_top
   * - groups
     - 41
     - 69
   * - cells
     - 410
     - 690
   * - area
     - 6,546 um2
     - 11,017 um2
   * - farthest row point from a group, at placement
     - 143.3 um
     - 144.0 um

``make spare-check`` reads each level's DEF and fails on a missing or incomplete
group, a cell of another size, an input not held by its group's tie cell, an
output that drives a net, a net shared with the design, a spare that moved,
turned or changed size since the spare step placed it, or a row point farther
than 150 um from every group.

Use in an ECO
~~~~~~~~~~~~~

An ECO on the routed database takes the nearest group that has the functions it
needs. The dont_touch mark is taken off the chosen cells and their tie net first,
because a net marked dont_touch takes no new pins. Each chosen input is moved
from the tie net to its functional net and the output is joined to its loads.
Global routing is then run incrementally, the wires of every net whose pins
changed are destroyed, and the detailed router routes them again. The cells, the
fill and every base layer stay as they were. A spare flop takes its clock from
the nearest leaf net of its clock, which changes that leaf's load, so the
clock's skew is checked again after such an ECO.


Release 1.1 ECO
---------------

Release 1.1 (commit e6c9636) was an ECO on the routed top of release 1.0. It
buffered the partition pins, added delay at the PHY receive pins and repaired
the top's slow nets under a 0.6 ns edge limit of its own. It was never signed
off, because 243 nets stayed over that limit, and release 1.2 supersedes it. Its
scripts are no longer part of the flow, and its records stay in runs/
(eco1_top_1.rst, eco1_top_2.rst, signoff_make_6.rst).


Release 1.2 rebuild
-------------------

Release 1.2 rebuilds both levels from the RTL of release 1.0 to GDS with the
changes below. The top keeps release 1.0's outline, ports, pins and pin order,
which the chip floorplan holds.

At release 1.0 the constraints set no edge limit, so the repairs worked only
against the cells' own limit of 2.5 ns. The partition had 674 pins on 163 nets
over 0.6 ns at the slow corner (worst 1.10 ns) and the top 9,204 pins on 2,756
nets (worst 2.13 ns). Both levels now
carry the 0.6 ns limit in both modes (section Port budgets). The released top
also loaded 125 of the partition's 168 outputs with more than 20 fF and drove
251 of its 256 data inputs with slower edges than the partition assumed. The
partition's constraints now state the driving cell and the load at every pin,
and the top keeps them with a buffer beside every north data pin (section
Floorplan). Hold
at the PHY receive pins was +0.003 ns at the fast corner, and a delay cell now
stands ahead of each of them. The clock changes (section Clock trees) answer
the route-dependent skew of clk_half and the clock buffers that legalization
moved away from their registers, and the test control nets are repaired
(section Scan).

The top's sign-off configuration ``signoff/fec_top.toml`` has a ``[frozen]``
table that keeps ports, pins, pin order and outline against release 1.0's
routed top. Its start, ``signoff/fec_top_1v0_boundary.def``, is written by
``scripts/boundary_def.py`` from release 1.0's routed DEF and holds the header,
die, rows, the four partitions and the pins. In a trial the check passed on release 1.1's layout and failed when one pin was moved by 5 um.
Since ``m_axis_tuser`` grew to 32 bits, the table excepts the TUSER pins and the
order of m_axis_tdata[0] and m_axis_tvalid, which keep their places but now
stand beside TUSER pins. Bit 0 stands where the one TUSER pin stood, and bits 1
to 31 stand west of the output stream at its pitch.

.. list-table:: Targets of release 1.2
   :header-rows: 1
   :widths: 6 44 24 26

   * - no.
     - target
     - limit
     - checked by
   * - 1
     - sign-off of both levels, with the 0.6 ns edge limit in both modes
     - SIGNOFF PASS
     - ``make signoff``, ``signoff run --release``
   * - 2
     - load and edge at every partition pin of the routed top, against the
       partition's budgets, and the boundary that the chip floorplan holds
     - no pin outside, frozen check passing
     - ``make boundary-check``, sign-off frozen check
   * - 3
     - hold at every PHY receive pin, fast corner, both modes
     - at least +0.030 ns
     - ``make boundary-check``, sign-off, ``make handoff-timing``
   * - 4
     - skew within each clock at the slow and the fast corner, with the clock
       route rules and the room for clock cells
     - at most 0.5 ns, crossings within 0.5 ns, insertion at most 5.1 ns,
       the second run's skew recorded
     - ``make clock-report`` on both runs, the flow's reports of clock cell
       moves
   * - 5
     - spare cells at both levels
     - every point of the standard-cell area within 150 um of a group
     - ``scripts/spare_check.tcl``
   * - 6
     - hand-off worst setup and hold against the sign-off's
     - within 5 ps, same sign
     - ``make handoff-timing``
   * - 7
     - every other figure against release 1.0
     - no worse by more than 2% of the period
     - sign-off record, clock report, IR drop, ``make latency-final``

The skew target is tighter than the 0.6 ns of section Clock trees, because the
route alone moved clk_half's skew by 0.18 ns in a rerun of release 1.0's clock
steps (top_route_22.rst). The results against these targets, and the targets
that release 1.2 misses, stand in the release note and in
runs/signoff_make_8.rst, runs/signoff_make_9.rst and runs/signoff_make_10.rst.


ECO of the routed top
---------------------

The flow's last repair times both corners in one session on the router's own
extraction, which reads about 10% less capacitance at the slow corner than the
sign-off's. On release 1.2's second layout it saw +0.037 ns of setup where the
sign-off found -0.195 ns, and it left 25 pins over the edge limit. The top
therefore ends with an ECO on its routed database (``flow/top_eco.tcl``, the
layout flow's variant ``eco``, ``make fec_top-eco``), which the sign-off reads.

The routed top is first extracted as the sign-off extracts it, and the
capacitance is scaled by 1.12 for the slow corner and 0.88 for the fast one.
The ECO reads these parasitics per corner, so its timing equals the sign-off's
on every net that keeps its wires. The PHY receive pins are also timed one
mode and corner a session (``flow/eco_timing.tcl``), because their budgets are
worked out from the clock arrivals when the constraints are read, and in a
session of two corners they take the slow corner's late arrival. The ECO takes
the difference between the two timings as an offset for each pin and mode.

The ECO makes these changes, in order:

.. list-table:: Steps of the top's ECO
   :header-rows: 1
   :widths: 30 70

   * - step
     - change
   * - PHY receive pins
     - The port buffer becomes an sg13g2_buf_4, the partition's budget cell.
       The delay cell ahead of it becomes the cell (sg13g2_dlygate4sd1_1,
       sg13g2_buf_2 or sg13g2_buf_1) that leaves the most of the smaller of
       setup at the slow corner and hold less 0.06 ns at the fast corner.
   * - late clock branches
     - A clk_sym or clk_half buffer whose top registers all come more than
       0.2 ns after the mean of its clock is made one step stronger, up to
       sg13g2_buf_16, whether it drives the registers, other buffers or a
       clock gate. clk_half was added at commit 5171384, when one gated branch
       of g_buffer[2]'s head registers read 0.630 ns of flat skew.
   * - partition outputs
     - An output whose net adds more than 18 fF to the pin gets an
       sg13g2_buf_4 beside the pin.
   * - nets across the partition band
     - A net from the south strip to the north area, or back, whose edge is
       over 0.57 ns gets an sg13g2_buf_8 midway up the channel between two
       partitions where one lies within 200 um of its course, and both halves
       are routed at twice the width. Without a channel in reach, a net over
       0.6 ns is only routed at twice the width.
   * - edges, setup, hold
     - The resizer's repairs with 5% off the edge and load limits, with the
       scan case analysis lifted, then setup with 0.08 ns of margin, and hold
       only where an end misses.
   * - blockages and spare cells
     - The placement blockages between the pin windows are taken out, so that
       the fill closes the gaps between the pin buffers (NW.b). The strips
       north and south of the partitions and the keep-outs at the SRAM pins
       stay closed. Spare groups are added where a point of the rows lies over
       144 um from a group.
   * - routing
     - The nets whose pins changed or moved are routed again, and the route is
       checked and taken on until it has no fault, three more times at most.
   * - edges on the routed wires
     - The routed top is extracted and scaled to the slow corner, and the
       driver of every edge within 2% of the limit is made one step stronger
       where it stands and routed again.

Only new and resized cells move in legalization. A resized cell that moves
more than 20 um, or a clock cell more than one row, goes back to its place and
cell, except the PHY receive cells. A clock buffer made stronger is wider, and
with every other cell locked the legalizer takes it to the nearest gap wide
enough, so in full rows it goes back to its old cell: at commit 5171384, 24 of
the 32 clk_half and clk_sym buffers that the late-branch step made stronger
did, every buffer of the latest clk_half branch among them. Commits e06ea23 to
cb813df let such a buffer keep its place and the logic cells of its row move
aside; the sign-off of that ECO failed on the edge limit (8 pins at the slow
corner, up to 1.211 ns, on rerouted nets around g_buffer[2]'s registers), and
f06bb03 took the change back (runs/signoff_make_10.rst).

The nets from each PHY receive delay cell to its port buffer and from the port
buffer to the partition pin are dont_touch from placement on (commit 48c9ba4).
With the strip under the partitions cleared, the repair after the tree had put
a pair of inverters between 41 port buffers and their pins, and the sign-off
read phy0_rx_symbol[3] 0.031 ns short of setup at the slow corner. The port's
own net stays free, since the input's antenna diode joins it before global
routing.

Sizing
------

.. list-table:: Sizing
   :header-rows: 1
   :widths: 28 18 22 16 16

   * - level
     - planned estimate
     - first synthesis
     - planned ceiling
     - size check
   * - fec_port, PE_COUNT 9
     - 18,000 cells
     - 23,404 cells
     - 36,000 cells
     - 54,000 cells
   * - fec_port, PE_COUNT 17
     -
     - 27,379 cells
     - 36,000 cells
     - 54,000 cells
   * - fec_top, partitions as boxes
     - 14,000 cells
     - 31,137 cells, about 29,000 of them logic and 2,100 buffers
     - 28,000 cells
     - 42,000 cells
   * - whole block
     - 86,000 cells and 20 SRAMs
     - about 125,000 cells and 20 SRAMs
     -
     -

The planned ceiling is the cell count in each level's sign-off configuration,
and the sign-off size check admits a synthesized netlist of up to 1.5 times it.
The counts are of the mapped netlists at the slow corner, before scan stitching
and timing repair, so the counts as placed will be somewhat higher. The
PE_COUNT 9 netlist and its placement are recorded in port_trial_1.rst, and the
top's count in the runs table (top_trial_9). The first top netlist, 31,518 cells
with 8,021 registers, is described in top_trial_1.rst. The PE_COUNT 17 count
comes from the same synthesis (``make count``) and has no run record of its own.

The 20 SRAMs are three RM_IHPSG13_2P_512x32_c2_bm_bist in each partition and
eight RM_IHPSG13_1P_256x64_c2_bm_bist at the top. PE_COUNT is set to 9, because
23,404 cells lie nearer the estimate of 18,000 than 27,379 do. At PE_COUNT 9 the
discrepancy register ``u_key_equation.delta[3]`` is the worst clk_sym endpoint
of the placed partition, with 0.28 ns to spare after setup repair
(port_trial_1.rst). PE_COUNT 17 was not placed. The partition is 30% above its
estimate and within its ceiling. The planned partition size is corrected to the
synthesized netlist, and the outline in section Floorplan follows from it.

The top's own logic is above its estimate of 14,000 cells by more than a factor
of two and above the planned ceiling of 28,000 cells, although within the size
check. The estimate did not count the storage that the port buffers need around
their SRAMs. Each port buffer holds four closed beats and two beats read from
the SRAMs (section Port buffers), 3,072 register bits over the four ports, and
with the beat registers and the multiplexers that select among them these
account for a large part of the difference. Synthesis also keeps every register's name and
polarity until the outline is frozen, which costs about 5% of the cells. The
planned size of the top is therefore corrected to the synthesized count, and
the top outline follows from the partitions at 2.5:1, not from its own cells.

The SRAMs' clock-to-output is 6.6 ns (two-port) and 5.2 ns (single-port) at the
slow corner, out of an 11.428 ns clk_half period. Read data therefore goes
straight into a clk_half register beside the SRAM. Their input hold is 1.0 to
1.4 ns. Each SRAM input is therefore driven from a register on the same branch of the
tree as the SRAM's clock pin, and delay cells are budgeted there for hold. The
kit's fast SRAM views are at -55 C and are used with the -40 C cell views at the
fast corner. The DLY pins are tied to 1.

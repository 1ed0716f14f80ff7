Karlskrona-FEC design review
============================

The plan was reviewed against the requirements before any design work, by
working concrete cases through it step by step. Each finding below was worked
against the plan and confirmed, and the plan was then fixed. Findings R1 to R13
come from the first review and S1 to S6 from a second one. Findings I1 to I18
were found in the layouts, the sign-off runs, the hand-off and the use of the
released RTL, not in a review.
The Karlskrona-FEC specification and interface describe the design with all
fixes in place.

Bench runs are named as ``fec_top_tb +test=NAME`` and ``fec_port_tb +test=NAME``,
RTL assertions by module, sign-off checks by name (for example slack, gatesim,
crossings) and the project's own checks by make target (for example
flat-timing, clock-report). Every bench run named below passes on the RTL, and
the testbench's pending list is empty. A finding whose cover rests on an item
of the sign-off pending list is marked open.

.. list-table:: First review
   :header-rows: 1
   :widths: 5 30 9 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A codeword with 9 errors and no erasures gives a degree-8 locator with 3
       roots, and with the Chien search in output order its false corrections
       left on dn_data before the root count was known.
     - serious
     - The Chien search and Forney pass fill a list over all 256 positions
       before SRAM C is read out. A failed codeword leaves uncorrected with
       dn_error on every byte, at the same latency.
     - fec_top_tb +test=decoder_limits, fec_port_tb +test=decoder_limits,
       fec_port_tb +test=latency
   * - R2
     - Clearing the divider through an asynchronous pin 0.1 ns after a clk_half
       rising edge gave a high phase of 0.03 to 0.33 ns, below the SRAM's
       0.4 ns minimum pulse.
     - serious
     - The divider is cleared synchronously. It stops only when it enters
       phase 3 by itself, with all domains entering reset at that edge, and
       holds phase 3 with both divided clocks low. Phase 3 is forced only when
       a request has waited a whole clk_qtr cycle, which only an unknown or
       upset state can cause.
     - pulse-width checks of the forwarded clocks in every fec_top_tb run,
       with rst_sym_n in fec_top_tb +test=reset_sym, pulse-width assertions in
       clock_reset, sign-off slack (pulse width)
   * - R3
     - rst_half_n asserted asynchronously in uplink traffic dropped up_valid at
       an arbitrary moment, sampled by the clk_qtr FIFO outside any timed path.
     - serious
     - Every reset is synchronized on assertion and release and changes only at
       an edge that begins phase 3, where no divided clock rises.
     - reset-phase assertions in clock_reset and crossing assertions, in
       fec_top_tb +test=reset_sym, fec_top_tb +test=reset_half and
       fec_top_tb +test=reset_qtr, sign-off slack (recovery, removal)
   * - R4
     - rst_half_n held for 4 clk_half cycles in mid-codeword stopped the
       deinterleaver and SRAM C while the decoder ran on, and 8 stale symbols
       left as 8 wrong bytes without dn_error.
     - serious
     - rst_half_n resets the whole receive path in both domains. Codewords in
       flight are dropped, and the receiver restarts in HUNT with the flush.
     - fec_top_tb +test=reset_half, fec_port_tb +test=resets
   * - R5
     - rst_qtr_n after beat 8 of a 16-beat uplink packet framed beats 9 to 16
       as a new packet, and rst_half_n inside a configuration packet made its
       next beat parse as a header.
     - serious
     - After rst_sym_n or rst_qtr_n the rest of an open packet is discarded up
       to TLAST and counted. After rst_half_n the bridge is reset as well, so
       both sides start with no open packet (S3).
     - fec_top_tb +test=reset_qtr, fec_top_tb +test=reset_sym,
       fec_top_tb +test=reset_half
   * - R6
     - One port's long packet reached the output 12 or 13 clk_half cycles after
       its byte through the crossing, SRAM write and SRAM read, against 10, and
       a beat across the check symbols filled in 15.5 cycles.
     - serious
     - A port with an empty queue bypasses its SRAMs, a beat ages out only then,
       and AGE_MAX is 10 less the bypass depth.
     - fec_top_tb +test=latency_age, fec_top_tb +test=workload (largest top
       latency 9.5 clk_half cycles)
   * - R7
     - A 20-byte packet buffered under back-pressure left its 4-byte last beat
       with no stored tkeep, tlast or tuser.
     - moderate
     - Only a beat with a packet end is partial in the SRAMs, and a 16-entry
       packet-end descriptor queue a port holds its byte count and flags.
     - fec_top_tb +test=backpressure, sign-off size (31,137 cells at first
       synthesis, against the check's bar of 42,000)
   * - R8
     - From PE_COUNT 10 to 16 an iteration still takes 4 cycles, so raising the
       parameter to reach the cell estimate only adds idle elements.
     - moderate
     - PE_COUNT is 9 or 17, set once from the first synthesis, and the
       discrepancy path must meet timing at both values.
     - ``make count`` (23,404 cells at 9, 27,379 at 17), the placed partition at
       PE_COUNT 9 in port_trial_1.rst (``u_key_equation.delta[3]``, +0.28 ns),
       sign-off slack (setup). PE_COUNT 17 was not placed, and its count has
       no run record of its own.
   * - R9
     - The partitions' gearbox registers load in a phase that only the divider
       knew, and sampling clk_half with a clk_sym register cannot meet setup and
       hold within 0.5 ns of skew.
     - moderate
     - div_phase[1:0] goes to each partition on clk_sym, from the partition's
       own copy of the divider's phase register (I1).
     - crossing assertions in port_deinterleaver, codeword_buffer, rs_forney,
       uplink_encoder and uplink_fifo, in all runs of both benches
   * - R10
     - The errata evaluator needs 136 products, 16 cycles at PE_COUNT 9, where
       the latency table had 8.
     - moderate
     - The schedule counts 16 at PE_COUNT 9 and 8 at 17, with each step exact,
       626 and 586 cycles in all.
     - fec_port_tb +test=latency, fec_top_tb +test=workload, sign-off gatesim
       on the final netlist
   * - R11
     - The kit gives SRAM input hold of 1.0 to 1.4 ns against the plan's
       0.9 ns, and its fast SRAM views are at -55 C.
     - minor
     - SRAM inputs come from registers on the SRAM's own tree branch with delay
       cells budgeted, and the fast corner pairs the -40 C cells with the
       -55 C SRAM views.
     - sign-off slack (hold) at both corners
   * - R12
     - One deinterleaver mapping put branch 0's read and write of one entry in
       the same cycle on both ports of SRAM A.
     - minor
     - Reads on even visits and writes on odd ones keep a word's read and write
       16 cycles apart.
     - assertion in sram_2p_512x32, in all bench runs
   * - R13
     - With every symbol erased on link loss, f = 256 and stat_erasures read 0.
     - minor
     - stat_erasures saturates at 31.
     - fec_top_tb +test=link_loss

.. list-table:: Second review
   :header-rows: 1
   :widths: 5 30 9 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A clk_sym serializer that takes the second symbol of SRAM C's clk_half
       read register at the next clk_sym edge meets its 11.4 ns multicycle path
       in timing, yet captures a mixed symbol in silicon, while zero-delay
       simulation and a source-side assertion pass.
     - serious
     - Slow-to-fast destinations load only at the edge that ends the slow cycle,
       and their assertions check that capture phase. A fast-side source
       launches one clk_sym cycle before the slow edge.
     - crossing assertions in all runs of both benches, sign-off crossings,
       sign-off slack (setup, hold), ``make clock-report`` (clk_sym against
       each divided clock at crossing registers, on the built trees)
   * - S2
     - After power-up codeword 13 takes 32 entries of unwritten SRAM on branches
       0 and 1, and in 14% of cases exactly 16 of them are erased, so wrong data
       decodes with dn_error low.
     - serious
     - After lock or resync the first 15 codewords, and a codeword cut by the
       resync, are neither delivered nor reported.
     - fec_top_tb +test=framing, fec_port_tb +test=resync, sign-off gatesim
       from random starts
   * - S3
     - After rst_half_n the bridge has forgotten its open packet, so discarding
       to TLAST swallows its next packet, and after rst_sym_n the bridge goes on
       with a packet whose record the block has lost.
     - serious
     - The open-packet records of both host streams are cleared by rst_half_n
       alone. rst_sym_n leads to a discard on the uplink and a closing beat on
       the output.
     - fec_top_tb +test=reset_half, fec_top_tb +test=reset_sym
   * - S4
     - rst_qtr_n alone cleared the FIFO's read pointer and not its write
       pointer, so old words were sent again, and rst_half_n alone left the
       framer inside a packet that it then joined to the next.
     - serious
     - Any of the three resets clears both pointers and the framer's packet
       state, and up_ready stays low until both sides are clear. The codeword
       sequence runs on under rst_half_n alone.
     - fec_top_tb +test=reset_qtr, fec_top_tb +test=reset_half,
       fec_port_tb +test=resets
   * - S5
     - When an error turns a packet's last symbol into an idle one after its
       other bytes have left, no byte remains to carry TLAST, and the next good
       packet is joined to the errored one.
     - serious
     - dn_first during an open packet ends it, cuts end with a last beat or a
       closing beat with the error bit, and a descriptor is reserved when a
       packet starts.
     - fec_port_tb +test=framing, fec_top_tb +test=framing,
       fec_top_tb +test=backpressure
   * - S6
     - host_clk had no pin latency, and with a 2 ns bridge tree the bridge's
       registers were clocked at 7.1 ns, missing hold on m_axis by about
       1.4 ns at chip integration.
     - serious
     - host_clk is taken at the clk_half mux ahead of the tree, and delay cells
       in the top's clock tree step set its pin latency to the mean clk_half
       arrival less an assumed bridge tree of 1.5 ns at the slow corner. The
       fast corner assumes 0.7 ns.
     - sign-off sdc (port budgets), sign-off clocks, ``make clock-report``,
       which holds host_clk's pin latency at both corners within 0.3 ns of the
       specification's value and of the host-stream registers' arrival less the
       assumed bridge tree.

.. list-table:: Found in implementation
   :header-rows: 1
   :widths: 5 30 9 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - I1
     - One register at the clock unit drove rst_half_int_n to four
       partitions spread over 5 mm, and the partitions' reset trees had to
       meet recovery within the same clk_sym cycle, with 60% of it for the
       top. The first placed top missed by 0.25 ns at ``u_port2/rst_half_n``,
       and setup repair left 0.48 ns (top_trial_1.rst).
     - moderate
     - Each partition gets its own copy of the phase and reset registers,
       free to be placed beside its pins, and the top's logic a fifth copy.
       The copies run the divider's state machine from the same synchronized
       pins.
     - sign-off slack (recovery, removal) at both levels, ``make flat-timing``
       on the routed top with four routed partitions.
   * - I2
     - The partition's multicycles named whole clocks, so a later crossing whose
       capture is not phase-gated would have been timed at two cycles and
       passed.
     - moderate
     - Each multicycle names the D pins of the capture registers that a phase
       assertion guards, and every other path between the clocks is timed in
       one cycle.
     - ``make crossing-report`` at both corners on both levels, with its bad
       input (the multicycles widened back to whole clocks).
   * - I3
     - The neighbours' trees reach the PHYs' registers at 5.1 ns, while the
       port budgets counted from the block's own mean arrival, about 1.4 ns
       earlier at the slow corner, so the sign-off saw that much more setup
       margin at the PHY receive inputs than the chip will have.
     - moderate
     - The PHY receive maximum input delay carries the difference at each
       corner. The minimum stays 0 from the block's own arrival.
     - sign-off sdc and slack at both levels.
   * - I4
     - The platform's RC settings gave each cut a tenth of the kit's
       resistance, and the global route priced the top's long tree nets at up
       to twice their extracted capacitance, so trees balanced before routing
       came out 0.6 ns apart after it, and hold failed at every partition input
       (top_route_7.rst). With the balance behind the clock muxes, the divider's
       delay also became skew between a partition's clock pins in shift mode.
     - serious
     - Cuts are priced at the kit's resistance in every stage, the delay is
       split at the clock muxes so both modes balance, and the trees are
       balanced again on the extracted routed wires.
     - ``make clock-report`` and ``make flat-timing`` in both modes at both
       corners, sign-off slack at both levels.
   * - I5
     - A block leaving reset with scan_mode high fired config_engine's phase
       assertion, because the tree copies of the divider's state ran on
       clk_scan while the divider ran on clk_sym.
     - moderate
     - scan_mode requests the root reset, so the divider and every copy wait in
       phase 3 and leave it together, and the phase assertions are disarmed in
       scan mode.
     - fec_top_tb +test=scan_entry (an extra bench in sign-off's coverage and
       mutants).
   * - I6
     - Flat timing missed hold by 0.012 ns at 25 clk_sym to clk_half crossings
       inside partition 0 at the fast corner (+0.026 ns at the slow one). The top
       balanced its trunks to the midpoint of the partition view's earliest and
       latest register, which read clk_half's tree 0.13 ns short, so clk_half
       reached every partition later than clk_sym; and the trunks' on-chip
       variation, up to 0.2 ns on a path, is unseen by the partition alone.
     - moderate
     - The partition's layout writes each clock's mean register arrival beside
       its views, and the top balances to it. The partition keeps a hold
       uncertainty at its crossings for the trunks' variation and the pin spread
       (specification, section Hold at crossings inside a partition).
     - ``make flat-timing`` in the functional mode at both corners, sign-off
       slack of the partition.
   * - I7
     - The top's sign-off failed clock slew at four register clock pins
       (223.7 ps against 150 ps at the typical corner): the routed balance had
       made a late leaf's buffer stronger, the stronger cell no longer fitted in
       the full rows beside port buffer 2, and legalization put it 170 um from
       its registers (runs/signoff_make_2.rst).
     - moderate
     - A buffer that the trim makes stronger and that legalization moves more
       than one row (3.78 um, 10 um up to release 1.1) goes back to its place
       one drive step weaker, down to its old drive, and the leaves are
       measured again after the trim (top_route_22.rst). From release 1.2 every
       new clock cell is put on free sites beside its place before
       legalization (I13).
     - sign-off clocks of the top (slew at the typical corner), ``make
       clock-report`` at both corners for the skew that the trim keeps, the
       flow's report of clock cells moved over one row.
   * - I8
     - Read against the partition's constraints, the released top loaded 125 of
       the partition's 168 output pins with more than the 20 fF they assume, up
       to 501 fF, drove 251 of its 256 data inputs slower than the
       sg13g2_buf_4 they assume, and left 2,756 nets with edges over 0.6 ns at
       the slow corner. Hold at the PHY receive pins was +0.003 ns at the fast
       corner.
     - moderate
     - Release 1.1, an ECO on the routed top, left 243 nets over 0.6 ns and 144
       partition pins outside their budgets, and is superseded. Release 1.2
       rebuilds both levels with a 0.6 ns edge limit in both levels'
       constraints, states the driving cell and load budgets in the
       partition's constraints, and gives every north data pin a buffer of its own in a
       window of rows above it, placed FIRM and marked dont_touch, with the rest
       of the window blocked (specification, sections Port budgets, Floorplan
       and Release 1.2 rebuild).
     - ``make boundary-check`` (budgets read from the partition's constraints,
       loads, edges and PHY receive hold of every partition pin), sign-off
       electrical and slack of ``fec_port`` and ``fec_top``, ``make
       handoff-timing``.
   * - I9
     - The hand-off views timed alone read the top's fast-corner hold 7 ps
       below the sign-off's. Their extraction came from the router, whose
       engine reads 1.8% more capacitance than the sign-off's on the same DEF,
       and their constraints were resolved on the netlist alone, where the
       partitions' and SRAMs' clock pins count as registers and move the PHY
       budgets' reference register.
     - minor
     - The hand-off extracts and resolves its constraints in openroad from the
       routed DEF, as the sign-off does.
     - ``make handoff-timing`` against the sign-off's figures of each level,
       mode and corner.
   * - I10
     - A rerun of release 1.0's clock steps routed one gated clk_half net of
       port buffer 2 through a 1.6 kohm detour, and clk_half's flat skew read
       0.651 ns at the slow corner against 0.6 ns, where the released layout
       read 0.473 ns (top_route_22.rst). The top's clock nets had no routing
       rule of their own.
     - moderate
     - Every top clock net above the leaves, the trunks included, is routed
       at twice the spacing on Metal2 to Metal5. Twice the width overflowed
       the port buffer channels on every such net and made the partition pins
       about 0.7 ns later on the trunks alone, so all keep the default width
       (specification, section Clock trees).
     - ``make clock-report`` at both corners, with the skew of a second run of
       the top's clock and routing stages at another thread count recorded
       beside it.
   * - I11
     - scan_mode and scan_en are held by case analysis in both modes, so the
       repairs saw no edge on the nets that they drive, while the sign-off
       measured an sg13g2_inv_1 driving 310 fF at 2.2 ns against the 0.6 ns
       edge limit.
     - moderate
     - The top repairs these nets after the tree with the case analysis
       lifted in the functional mode, and makes a driver that is still too
       slow on the routed wires stronger where it stands.
     - sign-off electrical of ``fec_top`` in both modes.
   * - I12
     - The flow times both corners in one session, where the port budgets
       count from the reference register's late arrival, and it read about
       0.1 ns more hold slack at the PHY receive pins than the sign-off, which
       read +0.003 ns at the fast corner at release 1.0.
     - moderate
     - A delay cell (sg13g2_dlygate4sd1_1) stands ahead of each PHY receive
       pin's port buffer, for at least +0.030 ns at every such pin. It cost
       -0.208 ns of setup at the slow corner, so on the routed wires it becomes
       an sg13g2_buf_2.
     - ``make boundary-check`` at the fast corner in both modes, sign-off
       slack (hold), ``make handoff-timing``.
   * - I13
     - At release 1.0 the placer filled the row above the partitions that the
       clock trunk needs, and the trunk's repeaters moved up to 166 um in a
       trial. With the flow of release 1.2 and an 80 um port buffer channel,
       the detailed router left over 3,800 faults in port 2's channel.
     - moderate
     - The trunk row is blocked for cells until the trunk is built in it, new
       clock cells go onto free sites beside their place before legalization,
       and the port buffer channel is 100 um, which leaves 113.84 um for the
       north band against its lower bound of 100 um.
     - the flow's report of clock cells moved over one row at every
       legalization, the detailed router's fault count, ``make
       density-measure`` (channel density in the release notes).

   * - I14
     - At release 1.2's register arrival (about 4.2 ns at the slow corner,
       against 3.80 ns at release 1.0) the scan input of the first root
       register, driven by a register of the top's tree, missed setup by
       0.48 ns in the functional mode (runs/rebuild12_trials.rst).
     - moderate
     - With scan_en held at 0 no scan flop loads its scan input, so the
       functional constraints drop the setup check of the root registers' scan
       inputs alone, with the reason beside it. Shift mode times these paths
       and hold stays timed (specification, section Scan).
     - sign-off slack in shift mode, ``make scan-shift`` through every chain,
       and the sign-off's exception check, which matches the exception to paths.
   * - I15
     - The global placement left about 700 of the top's cells over the lower
       half of the partition band and in the strip under it, and legalization
       put them into the windows under the PHY pins, 1.6 mm from the rest of
       their logic. Their repair and clock buffers filled the rows below
       u_port2's transmit pins, and four partition outputs stayed over their
       20 fF load budget (runs/signoff_make_9.rst).
     - moderate
     - After global placement every such cell but the PHY port buffers is
       lifted above the band, and the nets from each PHY receive delay cell to
       the partition pin are dont_touch, since with room in the strip a repair
       had put inverters on 41 of them (specification, sections Floorplan and
       ECO of the routed top; runs/signoff_make_10.rst).
     - ``make boundary-check`` in both modes at both corners, sign-off slack
       of ``fec_top``.
   * - I16
     - A packed beat of five bytes left the block with TKEEP 0xF01F and its
       end and error masks in bytes 12 to 15. An AXI4-Stream component that
       removes null bytes moved the masks to bytes 5 to 8, where the bridge
       read null bytes, lost or invented packet ends and error flags, and
       merged or split packets.
     - serious
     - Each byte carries its own end and error bit in ``m_axis_tuser`` (two
       bits a byte), data bytes stand from byte 0, the mask bytes leave as null
       bytes, and a packet cut with no byte pending ends in a closing beat of
       one 0x00 byte (interface, section Output stream).
     - ``fec_top_tb +test=line_rate_interconnect``, which reads the stream only
       through a model of an interconnect that removes null bytes and packs
       transfers, and the checks of every beat at the pins in every top run.
   * - I17
     - A power-up reset of the documented minimum, rst_sym_n and rst_half_n
       low at eight clk_sym edges, held a partition's reset for five to eight
       edges depending on where the pin fell against the divider. The
       partitions' crossing assertions waited for seven and the top's for
       seven edges of a held request, so one to three partitions and often the
       top checked no crossing for the whole run.
     - moderate
     - A partition arms at the fifth edge in a row of a low rst_sym_n, which a
       random start state of the top's reset registers cannot fake (at most
       four), and its units arm within their own reset at such an edge. The
       top arms after five held edges of its reset register and the divider
       (specification, section Clocks).
     - ``make minimal-reset-case``: the minimal pulse at each of the four
       alignments, then div_phase one cycle ahead, and the crossing
       assertions of all four partitions and of the top fire.
   * - I18
     - With the per-byte user bits made ahead of the output register, global
       placement moved the configuration engine over port 1's or port 2's
       buffer channel, and global routing failed with 500 to 2,000 gcell
       edges short of free tracks (runs/layout_user_bits.rst).
     - moderate
     - The compact beat of release 1.2 runs through the arbiter and its
       registers, and the stream form is made from the output register on
       the way to the pins.
     - global routing of the top (31 edges short of free tracks) and the
       sign-off of the routed top.

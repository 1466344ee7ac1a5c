Urial-ERG specification
=======================

Urial-ERG is the execution-report and drop-copy fan-out generator of the exchange gateway. It takes match events from the matching engine, looks up the session context, subscriptions and fee codes of both counterparties, and builds the execution reports and drop copies that leave on four egress ports to the TCP transmit engines. The gateway carries two instances, one for each matching-engine partition. The block is one flat partition, level ``erg`` with top module ``erg``, in ASAP7 at a 1.125 GHz core clock, with ten SRAM macros and 81,785 placed cells in release 1.0 (see Size). What is seen at the ports and registers is given in the Urial-ERG interface document. This document gives the structure, the pipeline, the clocking, the floorplan and the budgets behind them.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - function
   * - ingress
     - ``erg_ingress``
     - port register with skid buffer, framing of whole events, four event slots holding descriptor, body and body byte sum, slot release
   * - destination expansion
     - ``erg_expand``
     - subscription and fee tables, two to six message requests per event in creation order, up to three a cycle
   * - session context
     - ``erg_session``
     - four sequence banks and four template banks, each with arbiter, write-back queue and sequence loop, disabled-session drop, tracking entries, lost-message record
   * - dispatch
     - ``erg_dispatch``
     - numbered messages to the lanes with the least queued work, up to two a cycle
   * - builder lane
     - ``erg_lane``, ``LANES`` copies
     - descriptor queue, header, sequence number, fee code, BodyLength and checksum, byte insertion one beat at a time
   * - egress
     - ``erg_egress``
     - lane to port connection, per-session start order, two-entry port buffers
   * - feed pipeline
     - ``erg_feed_stage``, two copies
     - one 288-bit register stage each, no reset
   * - register port
     - ``erg_reg_port``
     - ``clk_reg`` side of the register handshake and its crossing
   * - control
     - ``erg_ctrl``
     - registers, counters, status and table access in ``clk_core``
   * - wrappers
     - ``erg_sram_256x32``, ``erg_sram_256x128``, ``erg_sram_256x64``, ``erg_clock_gate``, ``erg_sync``, ``erg_reset_sync``
     - macros, clock gates and synchronizers

``LANES`` is the top's sizing parameter and is offered at 4 only, the one count that meets its rate and latency. Lane i drives port i modulo 4. The RTL also builds with three lanes, where port 3 stays idle, and with five, where lanes 0 and 4 share port 0 through a whole-message arbiter. Neither meets its rate, so neither is offered. Four one-beat ports carry the 18 beats of a full fan-out event in no less than 4.5 cycles, so no design with these ports reaches the 4 cycles asked of five lanes. The workload run gives the following, with events offered back to back for the interval and at the count's rated pace for the latency (``make tb-sim``, ``make tb-lanes3`` and ``make tb-lanes5``, run 041).

.. list-table::
   :header-rows: 1

   * - lanes
     - rated interval
     - interval, random, shared drop-copy session, self-match
     - report latency, idle, rated, chained, buy report dropped
   * - 3
     - 6 cycles
     - 6.007, 6.006, 6.026
     - 10, 10, 10, 11
   * - 4
     - 5 cycles
     - 4.502, 4.501, 4.509
     - 10, 10, 10, 11
   * - 5
     - 4 cycles
     - 5.273, 5.764, 5.435
     - 10, 23, 27, 11

With three lanes the protocol run's second report also waits one edge longer than its limit, because dispatch puts both reports of a two-message event into one lane.

Memories
--------

.. list-table::
   :header-rows: 1

   * - table
     - macro
     - count
     - bank
     - row
     - word
   * - sequence numbers
     - ``fakeram7_256x32``
     - 4
     - session[1:0]
     - session[9:2]
     - next outbound MsgSeqNum
   * - header templates
     - ``fakeram_256x128``
     - 4
     - session[1:0]
     - session[9:2]
     - template bytes 0 to 15
   * - subscriptions
     - ``fakeram_256x64``
     - 1
     - 
     - firm
     - subscription word
   * - fee codes
     - ``fakeram_256x64``
     - 1
     - 
     - firm
     - fee word

Each macro sits behind its wrapper, which registers nothing and passes ``ce``, ``we``, address and write data straight to the macro pins. The read word appears after the rising edge that samples the address. The SRAMs have no reset and keep their contents through either reset. The kit's simulation model ORs each write into the old word, so the project's simulations use models with plain write semantics and the same pins.

Pipeline
--------

The table gives the cycle of each step for the first report of an event with back-to-back beats, counted from the edge that transfers the descriptor.

.. list-table::
   :header-rows: 1

   * - edge
     - step
   * - 0
     - descriptor in the ingress port register
   * - 1
     - first body beat in the port register, descriptor in its slot, subscription and fee reads for the buy firm
   * - 2
     - last body beat in the port register, sell firm reads, event offered to expansion
   * - 3
     - expansion takes the event, report requests formed
   * - 4
     - requests in the bank request queues, arbitration and SRAM read issue with the in-flight compare
   * - 5
     - SRAM word, bypass select, increment, enable check
   * - 6
     - sequence number and template registered, write-back queued, tracking entry taken
   * - 7
     - descriptor in a lane queue
   * - 8
     - lengths, offsets and header sum
   * - 9
     - beat 0 in the lane output buffer
   * - 10
     - beat 0 in the egress port buffer, visible on the port

The report latency is therefore 10 cycles against the limit of 11. When the buy report is dropped for a disabled session, the sell report follows it through their shared bank and is numbered a cycle later, together with the buy firm's two drop copies. Dispatch takes reports ahead of drop copies, so the sell report reaches a lane in the next cycle and is shown at 11. Expansion waits for the whole event, because a core reset can cut an event after its descriptor and no number may be spent on a short event. Drop copies follow one or two cycles behind the reports.

Expansion forms requests in creation order, two a cycle: the buy report in the cycle after the take, the sell report and the buy firm's first drop copy in the next, and the sell firm's drop copies in the third. The buy firm's second drop copy joins the second cycle as a third request when the buy firm's two drop copies are on different banks, and otherwise follows in the third. A bank request queue then takes at most two requests a cycle, and a full fan-out event occupies expansion for three cycles, or four when the buy firm's copies share a bank.

At the rated load a report can wait for the earlier messages of its session. Its first beat enters the port buffer as soon as it reaches the port, and is shown from the edge at which the first beat of the session's previous message is transferred, so it can leave on the next edge (see Tracking and order). A report whose session took two drop copies of the previous event, in the worst case the last two requests of that event, therefore waits only while those copies are late on their ports. The testbench's workload run measures 10 cycles at one full fan-out event every 5 cycles on its rated stream, on chained-session streams that send each event's first report to a session that took two drop copies of the previous event in every pair of copy positions, and on the worst streams without bank conflicts that the reference model's search found (run 028), and 11 cycles on idle events whose buy report is dropped (all in run 041). No bound is derived for every stream without bank conflicts, so the limit is shown on these streams and the model's search only, which ``report-latency`` in ``signoff/pending`` lists as open.

Full fan-out is six messages, or 18 beats, per event. Each lane builds one beat a cycle and each port takes one beat a cycle, so four lanes carry one event every 5 cycles at 90% load. Each sequence bank has one port and a message costs a read and a write on it, so an event needs 12 bank accesses against 20 bank cycles in five cycles. The subscription and fee tables take two reads per event each.

Sequence banks
--------------

Each of the four banks has a request queue of four entries filled by expansion in creation order, a write-back queue of four entries, an issue register, a loop register and eight tracking entries.

Arbitration
~~~~~~~~~~~

The arbiter grants one access a cycle, in this priority: the write-back queue when it is full counting the write of the operation in the loop stage, a table access from the register port, the head of the request queue, then the write-back queue. The full queue comes first because any read granted then would push a fifth entry. A request is granted only while the bank holds an issue credit. The credit is a registered flag, formed from the previous cycle's free tracking entries less the message in the loop stage and the message granted then, without counting that cycle's finishes, and from result-queue room registered from the next state. A table access is registered in each bank and granted in the cycle after ``tbl_valid``. A granted request, table read or sequence write is issued, and its template row is read in the same cycle. A template write is performed at its grant and does not pass through the loop.

In-flight compare
~~~~~~~~~~~~~~~~~

At issue the row is compared with the operation now in the loop stage and with every write-back queue entry, and the choice is registered: the loop register if the loop-stage operation has the same row, else the matching write-back entry, else the SRAM word. The compare results for both grant candidates (the table access and the request head) are formed in parallel, and the grant only selects between them. The write-back queue coalesces, so an entry for a row already queued is updated in place and the queue never holds two entries for one row. Its entries do not move, and the lowest valid entry drains first, which is safe because no two entries share a row. When the queue is full, the entry being drained takes the new row in the same cycle, and an entry drained and rewritten in one cycle stays valid with the new word.

Sequence loop
~~~~~~~~~~~~~

In the cycle after issue the loop selects the SRAM word, its own last result or the matched write-back entry, and forms the next word. The word plus one is formed unconditionally through a parallel-prefix carry whose nodes synthesis keeps, and the enable (message numbered or not) is the last 2:1 select before the register. For a message to an enabled session it is the word plus one, and the message takes the word as its MsgSeqNum. For a disabled session the word is unchanged and the message is dropped. A sequence write from the register port replaces the word with the written value, so that it is ordered against every message in grant order. A sequence read returns the selected word. The next word is registered in the loop register and queued for write-back. Two back-to-back messages to one session therefore pass through a register, a select, a 32-bit incrementer and the register again in one cycle.

The incrementer's carry into bit 31, the AND of bits 0 to 30 of the selected word, is a named net (``seq_carry31``), the last prefix node for bit 30, which synthesis keeps in each loop. The B-stepping wrap to 1 then needs a few gates a loop (23 spare cells for the four loops in B0), ORed into bit 0 ahead of the enable select, so that a sequence write over an all-ones word is not changed.

.. list-table:: Sequence loop at SS, 0.63 V, 100 C
   :header-rows: 1

   * - item
     - ps
   * - period
     - 888
   * - setup uncertainty
     - 25
   * - 5% derate on data and clock, and skew
     - 45
   * - SRAM clock to output, 218 ps typical view with 10% derate
     - 240
   * - pin to loop wire
     - 30
   * - select and incrementer
     - 200
   * - setup
     - 30
   * - reserve for the B-stepping wrap gates
     - 60
   * - remaining
     - 258

The SRAM figure rests on the typical-only view and is an estimate.

Tracking and order
~~~~~~~~~~~~~~~~~~

A numbered message takes a tracking entry of its bank in the loop stage and keeps it until the last beat of the message is transferred. A message dropped for a disabled session takes no entry and changes no entry. Every message of one session lives in one bank.

.. list-table:: Tracking entry, eight for each bank
   :header-rows: 1

   * - field
     - bits
     - reset
     - meaning
   * - used
     - 1
     - yes
     - set in the loop stage, cleared by the report of the last beat
   * - row and number
     - 8 + 32
     - no
     - the session's row in the bank and the message's MsgSeqNum, for the lost record
   * - started
     - 1
     - yes
     - the first beat has been transferred
   * - newest
     - 1
     - yes
     - the latest message of its session in the bank
   * - previous
     - 3
     - no
     - the entry of the session's previous message
   * - wait
     - 1
     - yes
     - the previous message's first beat is still to be transferred

A message that takes an entry names the entry of its session that has the newest bit as its previous message, and takes the newest bit from it. Its wait bit is set if that message is still in use, has not started and is not reported started in the same cycle. Egress reports a first beat transferred at edge T, and a last beat, in the cycle before edge T+1, and at T+1 the started bit is set, the wait bits that name the entry clear, or the entry is freed.

A lane's first beat enters its port buffer without waiting for permission. Egress reads the wait bit and the previous entry of the beat's tag, and the beat enters with a wait flag and that entry's tag if the wait bit is set and the previous first beat is neither reported transferred in this cycle nor leaving now. The flag holds ``eg{p}_valid`` low while that entry is shown, and clears at the edge at which a first beat with that tag is transferred on any port, so the beat is shown from that edge and can leave on the next. A session's first beats are therefore transferred in the order in which their numbers were given, never two on one edge, and at best on consecutive edges.

The flags are set and cleared from ``eg{q}_ready`` of every port in the transfer cycle. The tag compares are formed from flops, so the ready is the last input of the set and clear gates, on the input budget of 445 ps at SS. These paths are timed with the rest, and at the clock tree stage of run 028 the worst of them had -0.6 ps before the ECO.

No wait can deadlock. Lanes are filled in dispatch order, which keeps each session's order, and with four lanes each port takes from one lane, so every beat ahead of the earliest waiting message in its lane and port was dispatched before it and does not wait. With five lanes, lanes 0 and 4 share port 0, where a waiting beat could hold the port against the message that it waits for. Port 0 therefore takes a first beat only when its wait bit is clear or its previous first beat is reported transferred in this cycle, and its whole-message arbiter passes over a lane whose first beat may not be taken yet.

Dispatch
~~~~~~~~

Numbered messages leave each bank through a two-entry result queue. Dispatch takes up to two messages a cycle from the result queues, reports ahead of drop copies and each kind in rotating order of banks, and gives them to the two open lanes that hold the fewest beats, the lower index first on a tie. A lane counts three beats for each descriptor pushed and one less for each beat that leaves its output register, so a lane about to finish a message ranks ahead of one that has just started. The count is registered and is at most 11 (a message in the build stage, two output entries and two queued descriptors). Dispatch decides a cycle ahead, from registered state that counts the message in each bank's loop stage and gives the kind of each bank's next head (the head if it stays, else the entry behind it, else the message in the loop stage), and registers a one-hot bank select for each lane, so that the late decision reaches only the push and valid bits. A push whose message turns out to be dropped is cancelled, and a lane pushed in one cycle is not chosen in the next. Messages of one session come from one bank's queue in order and go into lane queues in order, and the wait flags of the port entries keep their order on the ports.

Lanes
~~~~~

A lane holds a queue of two message descriptors and builds one beat a cycle into a two-entry output buffer. The build stage advances only while the registered state of the buffer shows room, so the lane's output ready, which egress forms from the port buffer's registered full flag, reaches the buffer's valid flags, read selects and output framing flops but no clock gate. The data waits in two entries behind a read select, and the framing fields (first, last, session and tag) move through a second register into the output register, so that the wait check in egress begins at a flop. While the port takes every beat, a lane delivers one beat a cycle.

For each beat the lane selects a 44-byte window of the slot's body, starting at body byte 32b - 31 for beat b. It then shifts the window down by 12 minus the offset index, first by 0, 4, 8 or 12 bytes and then by 0 to 3 bytes, each step a one-hot four-input select. The header bytes are formed in the stage before. Each select is registered in copies that are placed with the bytes they drive.

.. list-table::
   :header-rows: 1

   * - select
     - copies per lane
     - inputs driven by each copy
   * - window, by slot and beat
     - 180, one per two window bytes
     - 16
   * - four-byte shift, a one-hot select of 4 bits
     - 9
     - 32
   * - one-byte shift, a one-hot select of 4 bits
     - 8
     - 32
   * - output read
     - 8, one per 32 data bits
     - 32

The body byte sum is formed once per event in ingress, so the lane adds only the header, CompID and padding bytes to it. A lane reports the slot and message position of a message once its last beat is in the output buffer. Ingress frees a slot when expansion has finished with it and every message it created is either built or dropped.

Egress
~~~~~~

Each egress port holds a buffer of two entries. A beat accepted from a lane is written into the entry named by the write pointer, behind that entry's own clock gate, which is enabled by the write alone. The port shows the entry named by the read pointer through one 2:1 select, and ``eg{p}_valid`` is the buffer's filled flag, held low while the entry shown is a first beat that waits for the session's previous first beat (see Tracking and order). A transfer advances the read pointer. ``eg{p}_ready`` reaches only the read pointer, the filled and full flags, the start and finish pulses and the wait flags of the eight port entries, and never a clock gate's enable or a data flop. ``lane_ready`` is formed from the registered full flag alone, and with five lanes at port 0 also from the wait bit of the lane's first beat. A port therefore takes one beat a cycle while ``eg{p}_ready`` is held high, and a beat taken from a lane is shown on the port in the next cycle unless it waits. While the port is not ready the buffer fills with two beats and the lane waits.

.. list-table:: Port buffer registers, for each port
   :header-rows: 1

   * - register
     - bits
     - reset
     - loaded
   * - entry data, session and tag
     - 2 x 271
     - no
     - on a write to the entry, behind its clock gate
   * - entry first and last
     - 2 x 2
     - yes
     - on a write to the entry
   * - entry wait flag
     - 2 x 1
     - yes
     - on a write to the entry, and cleared by the transfer that it waits for
   * - entry wait tag
     - 2 x 5
     - no
     - on a write to the entry, behind its clock gate
   * - write pointer, read pointer
     - 1 each
     - yes
     - on a write, on a transfer
   * - filled and full flags
     - 2
     - yes
     - every cycle
   * - start and finish pulses
     - 2
     - no
     - every cycle
   * - report tag
     - 5
     - no
     - while the buffer holds a beat

The framing bits of both entries are reset, so ``eg{p}_first`` and ``eg{p}_last`` are known while the port is idle. The start and finish pulses are registered from the transfer and the framing bits of the entry shown, a cycle after the transfer. They are not reset, because a transfer on the edge at which a core reset acts must still be reported. With five lanes, port 0 takes whole messages from lanes 0 and 4 in turn, passing over a lane whose first beat may not be taken yet (see Tracking and order).

Reset behaviour
---------------

``rst_core_n`` and ``rst_reg_n`` are synchronized by ``erg_reset_sync`` (two flops, asserted asynchronously at the port and released synchronously) and then act synchronously, because the kit's scan flops have no asynchronous reset. ``erg_clock_gate`` enables its clock while its domain is in reset, so gated groups are cleared too. Pure data registers (feed stages, bodies, templates, staging, table index, lost record, read data) are not reset.

A core reset acts in the second ``clk_core`` cycle after ``rst_core_n`` falls. Its first edge clears the ingress port register, the lanes and the egress port buffers with their wait flags, so no beat is taken into a port buffer or transferred after it. ``in_ready`` is its flop masked by the synchronized reset, so it is already low in the cycle before that edge and no beat is taken into the register being cleared. Its second edge copies the tracking entries still in use into the lost record, leaving out those whose last beat was transferred at the first edge, because egress reports a transfer a cycle after it. The banks then grant nothing but their write-back queues, which drain into the SRAMs. A message in the loop stage while the reset acts takes no number and writes nothing back, so every number given before the reset is either in the lost record or delivered, and no number is given during it. A table write in the loop stage completes. Eight cycles after the reset acts, the write-back queues and all control state are cleared. The drain takes at most six cycles (one loop stage, four writes and one cycle of margin). The minimum length of 32 cycles covers the synchronizer, the clock gates' latches, the copy and the drain with margin.

The register handshake keeps a done bit in ``clk_core`` outside the core reset. It is set when the core performs an access and cleared when the synchronized request falls, and the core acknowledges while it is set. An access cut by a core reset is therefore acknowledged without being performed again, or performed once after the reset if the reset came before it was performed. A flag in ``erg_ctrl`` is set while the core reset is high and cleared by a ``STATUS`` read. While it is set, ``CLEAR_LOST`` and ``STATUS`` writes leave the record, ``CORE_RESET`` and ``LOST_OVERWRITE`` as they are. No access is performed while the reset is high, and the copy and the overwrite flag land while it is high, so a clear that was cut by the reset or written after it without a ``STATUS`` read between cannot erase its report. The read data register is not reset. The lost-record read (``LOST_SESSION``, ``LOST_SEQUENCE``) is registered a cycle behind ``LOST_INDEX``, and ``LOST_COUNT`` follows the record two cycles late, which the register port's handshake hides. The ``clk_reg`` side needs four ``clk_reg`` cycles of reset to clear its two synchronizer flops, its request register and ``reg_ack``.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - func
     - shift
   * - ``clk_core``
     - ``clk_core``
     - 888 ps (1.125 GHz)
     - 10 ns
   * - ``clk_reg``
     - ``clk_reg``
     - 10 ns
     - 10 ns

The two clocks are asynchronous. Setup uncertainty is 25 ps and hold uncertainty 8 ps, with 5% OCV on cells and nets and 10% on the SRAMs, which have only a typical view. Setup is closed at SS and hold at SS and FF. In ``func`` ``scan_en`` is held low. In ``shift`` both clocks run at 10 ns and case analysis holds the SE pins of the scan flops high, while the clock gates' test enable is left free, because OpenSTA passes no clock edge through ``ICGx1_ASAP7_75t_R`` with its SE pin held at 1. Every register is therefore clocked and timed in both modes.

The only clock-domain crossing is the register port. Its request is a four-phase handshake, with address, write flag and data held stable in ``clk_reg`` and qualified by the synchronized request in ``clk_core``. The read data and the done bit are held stable in ``clk_core`` and qualified by the synchronized acknowledge in ``clk_reg``. Resets cross only through their synchronizers.

Clock gating uses ``ICGx1_ASAP7_75t_R`` behind ``erg_clock_gate`` on the wide data groups (event slots, lane queues, tracking entries, lost record), with its test enable on ``scan_en``, and synthesis infers the same cell on every other register group with an enable. The feed stages are not gated because they load every cycle. The egress port buffers gate each entry on its write alone, so that ``eg*_ready`` reaches only a few flops and no gate's enable.

A register group behind one gate holds up to 273 flops spread over its unit, and a tree under such a gate clocks the gate several hundred picoseconds ahead of its flops, which every enable path loses. After placement each gate is therefore cloned by location, so that one copy serves at most 20 flops that lie within 30 um of each other (width plus height of their box) and is placed among them. The span bound keeps the clock slew at the flops within the 60 ps limit at TT, which groups of 20 flops over up to 114 um broke with 106.6 ps (run 013). The clones share the enable and test enable of the gate in the netlist. Before the clock tree every copy is sized to ``ICGx4_ASAP7_75t_R``, which drives its flops without buffers, and the tree is built for the two clock ports' nets only. The tree builder takes the gates for sinks with an insertion delay of their own and clocks them ahead of the ungated registers by about the gate's delay, 45 ps at SS on average in run 027, which brings the gated registers nearly level with the ungated ones. An enable path therefore loses the gate delay and its branch against a path between registers, 116 ps at SS on run 016's worst path, and that is where its remaining setup misses lay. The ECO on the routed database therefore clocks such a gate later, by a ``BUFx4f`` ahead of its clock pin (at most two), where the enable has less than 20 ps of setup slack at SS on the extracted parasitics, every path from the gate's registers keeps 40 ps after the added delay, and each of its registers that starts or ends a port path stays within 32 ps of the mean clock arrival at SS and FF, so that the port registers keep the 44.4 ps limit on their skew. The gate and its registers move later together: the enable gains the buffer's delay, paths from the registers lose it, paths into them gain it, and hold is repaired afterwards in both modes.

The ECO's incremental route costs setup against the resizer's estimate: in run 023 its repair estimated +20.0 ps at SS and read -5.0 ps once routed and extracted, and the sign-off command then failed three outputs by up to 11.0 ps and one far-load buffer's input on slew (323 ps against 320), while run 022's route of the same files had passed. The final stage therefore ends with threshold-voltage swaps on the extracted parasitics (``flow/vt_swap.tcl``, a session of its own after extraction). The kit's cells come in R, L and SL flavours with one footprint, the same pins and the same layout but for the threshold-voltage layer, so a swap moves no cell and changes no wire. Each combinational cell on a data path within 20 ps of failing setup at SS moves one flavour faster, and so does the driver of each net whose slew at SS comes within 20 ps of the 320 ps limit; flops, clock gates and clock-network cells keep their flavour in these swaps. On run 023's ECO database (run 024) the stage swapped 159 cells for setup and one for slew.

The span bound on a gate's group is set at placement, and the flops then move in legalization and repair, so a few leaves end longer than planned. In run 040 one ``ICGx4_ASAP7_75t_R`` drove 18 flops whose clock pins read up to 64.6 ps at TT against the limit of 60, the same figure in the flow and in the sign-off command. Before its setup swaps the final stage therefore reads the slew at every register clock pin at TT, and the driver of each pin over 55 ps moves one flavour faster, for up to three passes. The 5 ps below the limit are kept for the flops that B0 may add to a leaf. Such a swap makes the gate's flops clock a few picoseconds earlier, and the hold and setup figures that the stage reports afterwards include it.

The ten SRAM clock pins are taken off the tree while it is built, because the tree builder would give the macros a subtree of their own. Each pin is then driven by a buffer of its own beside the macro, fed from the tree two levels above the leaf buffer of the nearest ungated register through a ``BUFx12f_ASAP7_75t_R`` repeater at that upper net's load nearest the macro, so that the wire to the macro, up to 92 um, does not load the upper net. Fed directly, the buffers hung up to 85 um of wire on the three level-3 nets that clock the macros, and the level below came out 12 to 20 ps late at SS. The macros are therefore clocked ahead of the registers that launch into them, by about two buffer stages, which covers the SRAM inputs' hold time without the five hold buffers an input that the first pass needed (about 4,300 on 868 inputs), and gives the read data the same time. The setup paths into the macros lose it, and the flow times them with the rest.

The tree builder gives the clock gates and the ungated registers trees of their own, which meet only at the clock port. In run 027 the gated registers were clocked 14 ps ahead of the ungated ones at SS on average, but a path between the two kinds shared no clock buffer and carried the 5% derates of both whole branches, about 40 ps at SS. Once the tree is built, each register leaf buffer is therefore moved onto a gate's clock net within 30 um whose arrival is within 15 ps of its own, one leaf to a net. Leaves left over, mostly in the feed channels, may go up to 90 um and share a net with two others, because a leaf kept on the register tree's trunk came out up to 50 ps early once the other leaves had left it. The trunk is then removed as far as it drives nothing, so that a gated register and an ungated one nearby share the tree down to the last gate net. The builder takes the gates for macros and by default groups up to four of them on a leaf over as much as 176 um, which put the ingress port's skid register gate 90 um from its leaf in run 027 and made its registers the latest in the design, so groups are held to 30 um. The leaf buffers are ``BUFx6f_ASAP7_75t_R``, because two leaves in three drive four or five gate pins, and the builder adds no dummy loads.

Scan is full scan with 16 chains, each within one clock domain, stitched by placement after scan flops replace plain flops. A scan link between registers that share few clock buffers needs hold delay for the derates of the rest of both branches, and in run 027 the chains took 2,398 hold buffers on their scan inputs. The clock tree stage therefore stitches the chains again before timing repair. Each chain takes whole clock nets from a vertical stripe of the core, climbs the west half of its stripe and comes back down the east half, so both ends stay near the scan pins. Within each half the flops follow the tree, subtrees taken by the mean height of their flops, so that consecutive flops share all but the last few clock buffers. The nets under one gate net are taken earliest first, which puts the later register at the launch end of each link between subtrees. The kit's ``SDFHx1`` has only QN, so the chains invert.

Every input from outside needs hold delay, about 30 ps at FF at a register clocked at the mean and more at a later one, because its minimum input delay of 0 counts from the mean clock arrival with the derates on the whole clock path. No clock placement within the 44.4 ps port skew limit removes that. The hold repair builds all its delay from one cell, the one with the most delay for its area, so the clock tree stage allows the kit's delay cells (``HB1xp67`` to ``HB4xp67``), which the flow otherwise bars together with the other weak cells. One ``HB4xp67`` gives about 36 ps at FF for 1.4 times the area of a ``BUFx2``, which gives about 15 ps. Scan links keep ``BUFx2``, because the floorplan check follows a scan link through buffers and inverters only.

Size
----

The requirements estimate about 50,000 placed cells, 24,000 of them in the builder lanes and 26,000 in the rest of the block. Release 1.0 places 81,785 cells without taps (run 027). Their 13,671 um2, with 219 um2 of taps and the 8,427 um2 of macros, fill 53.0% of the 42,115 um2 core. The units' own logic takes 63,444 cells, 27% above the estimate. The other 18,341 are the clock tree, the hold and repair buffers, the port buffers and the spares, which the flow adds and the estimate left out. The lanes hold 26,882 cells, 6,505 to 6,932 a lane against the 6,000 estimated, and egress and the session context are the largest parts of the rest. The units hold 18,455 registers and 7,347 inverters, 5,891 of them driven straight from a register, because the kit's ``SDFHx1`` has only QN.

.. list-table:: Placed cells of release 1.0 (run 027)
   :header-rows: 1

   * - part
     - cells
     - area (um2)
     - content
   * - builder lanes, four
     - 26,882
     - 4,744
     - each lane 1,459 registers (two 256-bit output entries, two descriptors and the registered select copies) and about 4,900 gates of the window, shift and header selects
   * - egress, four ports
     - 9,653
     - 1,393
     - each port 565 registers (two 271-bit entries with their tags and framing), an inverter behind most of them
   * - dispatch
     - 266
     - 46
     - the registered bank and lane selects; the descriptor selects feed the lane queues and are counted with the lanes
   * - session context
     - 17,996
     - 3,376
     - banks 6,487 (request, write-back and result queues and arbiters), tracking 4,141, loops 1,774, lost-message record and table access 5,594
   * - ingress
     - 5,041
     - 1,290
     - four event slots of 64 bytes (2,048 registers), the port register and skid buffer (512), the body byte sums
   * - destination expansion
     - 892
     - 136
     - request formation; the subscription and fee tables are macros
   * - control and register port
     - 1,562
     - 273
     - counters, staging registers, status, the ``clk_reg`` side of the handshake and the synchronizers
   * - feed stages
     - 1,152
     - 239
     - 576 registers, each with an inverter behind it
   * - clock tree
     - 2,191
     - 624
     - 1,376 clock-gate clones, 636 buffers, 169 tree loads, 10 SRAM clock buffers
   * - hold buffers of the clock tree stage
     - 4,676
     - 341
     - 2,398 on scan inputs, 1,580 on logic, 696 on register data inputs, 2 on SRAM inputs
   * - ECO
     - 764
     - 68
     - 590 hold buffers, 125 clock-gate skew buffers, 37 far-load buffers, 12 design-rule buffers
   * - timing repair
     - 6,480
     - 668
     - 5,706 buffers from timing-driven global placement, 663 for slew, capacitance and fanout, 111 for setup
   * - port buffers
     - 1,792
     - 131
     - 1,776 input and output buffers and one at each of the 16 scan outputs
   * - spares
     - 2,438
     - 343
     - 46 clusters with their tie cells, 2.5% of the cell area
   * - total
     - 81,785
     - 13,671
     -

``make size-breakdown`` gives these figures from the final database (``scripts/size_breakdown.py``). Registers, clock gates and macros are assigned by their hierarchical names. A cell without a unit in its name takes the unit that most of its loads have, nearest first, or the unit of its drivers where no load has one, so logic between two units is counted with the unit whose registers it feeds. Hold buffers are classed by the endpoint at the end of their chain, as the clock tree stage reports them, and the ECO's hold and repair buffers are told apart by the ECO's input database. The script fails if more than 1 in 2,000 placed cells are left without a unit. The release 1.1 changes remove 224 registers of the start masks and most of the hold buffers (runs 028 and 030). Release 1.1's A0 (run 038, whose clean run signs A0 off) places 77,250 cells, 4,535 fewer than release 1.0, and fills 52.1% of the core. The units' own logic is 63,170 cells. The hold buffers of the clock tree stage and the ECO together fall from 5,266 to 1,228. Release 1.2's A0 (runs 042 and 043) places 76,738 cells at 51.8% of the core, of which 63,250 are the units' own logic and 902 hold buffers.

.. list-table:: Placed cells of release 1.2 (runs 042 and 043)
   :header-rows: 1

   * - part
     - cells
     - area (um2)
     - content
   * - builder lanes, four
     - 26,620
     - 4,715
     - 6,415 to 7,088 a lane; with their dispatch and egress shares 8,980 to 9,654
   * - egress, four ports
     - 10,118
     - 1,461
     - 2,526 to 2,533 a port, with the start rule's wait flags and tags
   * - dispatch
     - 391
     - 61
     - 32 to 194 a lane and 88 shared
   * - session context
     - 17,466
     - 3,261
     - banks 6,746, tracking 3,322, loops 1,771, lost-message record and table access 5,627
   * - ingress
     - 5,046
     - 1,289
     -
   * - destination expansion
     - 897
     - 136
     -
   * - control and register port
     - 1,561
     - 273
     - control 1,393, register port 162, reset synchronizers 6
   * - feed stages
     - 1,151
     - 239
     -
   * - clock tree
     - 2,006
     - 514
     - 1,321 clock-gate clones, 665 buffers, 20 SRAM clock buffers and repeaters
   * - hold buffers of the clock tree stage
     - 781
     - 77
     - 585 on logic, 117 on register data inputs, 79 on scan inputs
   * - ECO
     - 259
     - 29
     - 76 clock-gate skew buffers; 121 hold buffers (77 logic, 34 scan inputs, 10 data inputs); 33 far-load buffers; 17 repair buffers; 12 register skew buffers
   * - timing repair
     - 6,262
     - 645
     - 5,560 from placement, 655 for slew, capacitance and fanout, 47 for setup
   * - port buffers
     - 1,742
     - 128
     -
   * - spares
     - 2,438
     - 343
     - 46 clusters with their tie cells
   * - total
     - 76,738
     - 13,171
     -

The corrected planned size of the block is therefore about 77,000 placed cells: 63,000 of the units' own logic (26,700 of them in the four lanes), about 2,300 of clock tree, 1,200 hold buffers, 6,100 buffers of timing repair, 1,800 port buffers, 2,400 spares and a few hundred ECO buffers, against the requirements' estimate of about 50,000, which stands as ``size-estimate`` in ``signoff/pending``.

Floorplan
---------

The outline is a rectangle with a width to height ratio of 1:1.6, tall north to south, fixed at 165.456 x 265.68 um (43,958 um2) when the RTL was frozen. Standard cells with taps and spares, plus the macros (8,427 um2: four 351, four 1,405 and two 702 um2), must fill 52% of the core on the final routed database. The first full pass (run 013) filled 52% with a die of 165.7 x 265.1 um, and the row and track grid round that to the outline above. The die is the core plus 2.16 um on each side, a common multiple of the 0.27 um row height and the 0.048 um M4 track pitch, so that macros flush with a core edge keep their pins on tracks, and the core is 161.136 x 261.36 um (121 steps of 2.16 um in height). The floorplan stage still derives a core from the synthesized area (the scan netlist plus 12% for the clock tree and repair, hold buffers on the SRAM inputs, 2.5% spares and the taps) and reports it beside the fixed outline.

Every SRAM signal pin lies on one long edge of its macro, on M4. Macros therefore stand upright in facing pairs, one mirrored (pins east) and one unmirrored (pins west), with an 11 um channel between them: a 2 um halo on each side and 7 um of rows for the logic that uses the pins and the hold buffers of the SRAM inputs. In a template-bank channel the hold buffers of 276 inputs take 101 um2, about 17% of the rows there. Each row segment in a channel is 7 um long with a tap at each end.

.. list-table::
   :header-rows: 1

   * - region
     - size (um)
     - content
   * - south strip, flush with the south core edge
     - 108 x 84
     - the four template banks as two facing pairs, with the feed channel between the pairs
   * - north strip, flush with the north and east core edges
     - 119 x 42
     - the four sequence banks as two facing pairs with their loops in the channels, and the subscription and fee tables as a facing pair
   * - north-west corner
     - 
     - register port, crossing and control
   * - middle band
     - 
     - ingress at the west edge, expansion and dispatch in the west half, lanes in the east half, egress at the east edge

The feed channel is 19.44 um wide and the two strips' channels are aligned. The 288 feed bits alternate between M5 and M7 at every second track, and ``feed_in`` and ``feed_out`` bits sit at the same x, so each bit runs straight from the south edge to the north edge. Each feed stage is held in its strip's channel by a placement region.

.. list-table:: Pins
   :header-rows: 1

   * - interface
     - edge
     - layer and spacing
   * - ingress, ``clk_core``, ``rst_core_n``
     - west, middle
     - M4
   * - egress, 1,080 pins
     - east, middle
     - M4 at every second track, 103.7 um
   * - ``feed_in``
     - south, in the feed channel
     - M5 and M7
   * - ``feed_out``
     - north, in the feed channel
     - M5 and M7
   * - register port, ``clk_reg``, ``rst_reg_n``
     - north-west corner
     - M4 and M5
   * - scan
     - south, east of the feed
     - M5

Power
-----

Each rail may drop at most 2.5% of the 0.7 V supply, 17.5 mV, at the workload's power with 2 mW for each SRAM. M1 and M2 carry the rails. A rail segment fed from both ends drops i r p^2 / 8 between straps of pitch p, and one fed from one end drops i r L^2 / 2 over its length L. The densest rows (about 28 uA per um of rail) need straps no further than about 5 um apart, so the grid is:

.. list-table::
   :header-rows: 1

   * - layer
     - width (um)
     - pitch (um)
     - role
   * - M1, M2
     - 0.018
     - row
     - rails
   * - M5
     - 0.12
     - 5.4
     - vertical straps over the core, about 5% of M5 tracks
   * - M5 over macros
     - 
     - 2.16
     - straps across each macro's M4 supply pins
   * - M8
     - 1.6
     - 5.4
     - mesh
   * - M9
     - 1.6
     - 10.8
     - mesh and the block's supply pins

M6 and M7 carry only the via stacks between M5 and M8. Each stack has eight cuts on V5, V6 and V7 at a pitch of 0.078 um, and the M8 to M9 vias have cuts at a pitch of 0.114 um, to keep the via spacing rules. The stack is limited to eight rows because pdngen would otherwise fill the whole 0.12 by 1.6 um crossing, which leaves an M6 pad 1.5 um tall, above the 0.64 um maximum width of M6, and V7 cuts at the ends of the M7 pad with no enclosure (run 013: 707 M6.W.2 and 123 V7.M7.EN.1 markers). With n rows the M6 pad is 78n - 24 nm tall, so eight rows give 0.6 um, and M7 then encloses the end V7 cuts by 11 nm. Each stack covers one M7 track and about ten M6 tracks over 0.6 um, so M6 and M7 stay almost free for signals. The flow's own analysis on a placed database read 1.82% on VDD and 1.77% on VSS (run 003). It rests on default activity and the SRAMs' typical-only views, so it is an estimate.

Vt mix and spare cells
----------------------

RVT is the default flavour, with LVT and SLVT allowed where timing needs them. SLVT must stay at or below 28% of the placed cells, counted by the project's own script on the final database.

Spare cells take at least 2% of the standard-cell area, in clusters on a grid no coarser than 35 um, so that every point of the core lies within 25 um of a cluster (half the diagonal of a 35 um square is 24.7 um). The kit has no MUX2, so each cluster holds an AO22 with an inverter as its 2:1 mux, beside two scan flops, NAND2, NOR2, XOR2, INV, BUF and an ICG. Spares are added after global placement with their inputs tied. The spare flops hang on clock-tree leaves and sit in the scan chains from A0 on, so that the B stepping adds no clock or scan cell. One cluster is placed beside each of the four sequence loops and one beside the status register in the control block.

B stepping
----------

The metal-only respin has two changes, each built from spare cells alone by ``flow/b0_eco.tcl`` on A0's final database, fillers included. No instance is added, removed, moved, resized or swapped, and only the nets whose pins change are routed again.

.. list-table::
   :header-rows: 1

   * - change
     - logic
     - spare cells
   * - sequence wrap to 1
     - (``seq_carry31`` AND bit 31 of the selected word AND the increment select) ORed into bit 0's next value, in each of the four loops, so that a sequence write of all ones is stored as written
     - 23 in all: in each loop an AO22 or NAND2 for bit 31 and the select, a NAND2 with the carry, an inverter where a polarity needs one, and two NAND2 that drive the loop register and the write-back queue entries apart
   * - dead subscription flag
     - a spare scan flop on an ungated ``clk_core`` leaf and in a chain, whose next value is NOR(NOR(NOR(QN, clear), set), reset), and an AO22 that ORs (address ``STATUS`` AND flag) into bit 3 of the read data register's input
     - 6: the flop, four NOR2 and an AO22

The loop register's inputs are found by their logic, because the synthesized netlist keeps only ``seq_carry31``, ``dead_subscription_event`` and ``status_clear_dead_subscription`` as named nets. Bit 31 of the selected word, the increment select and the decode of address ``STATUS`` in the read mux are matched by their values on 512 random patterns evaluated through the cells' Liberty functions, and every changed next value is checked against the B logic on the same patterns before anything is routed. Bit 31 and the select come in either polarity, because synthesis mapped each loop differently. The carry is the latest input of the loop, so it enters at the second-last gate. A single AO22 driving the loop register and four queue entries missed by 13.4 ps at global route on run 013's database, which is why the last stage is split into two NAND2.

The flag's flop and its next-value gates come from the cluster beside the status register, and the two gates of the read path (the NOR2 of the decode and the flag, and the AO22 into bit 3 of the read data) from the cluster nearest the read data register. The decode of address ``STATUS`` and A0's read data both come from the read mux beside that register, and the decode is the read path's late input, so only the flag, which leaves a register, crosses between the two clusters. With all six cells in the status cluster, the AO22 drove 15.6 fF of wire back to the read data register and the path missed setup at SS by 13.4 ps (run 019). ``flow/b0_eco.tcl`` reports the setup slack into bit 3 of the read data beside the loops' slacks, for A0 and for B0.

M1 is an in-cell layer, so the XOR requires B0's M1 to equal A0's, while the router lands a via on an M1 pin at every connection. Signal wiring starts on M2, so those landings are the router's only M1 shapes outside the cells. A VIA12's M1 enclosure is 18 by 22 nm, and where the via's centre sits near the end of a pin bar, half of it reaches past the bar and is M1 of its own. A0's route, the ECO and B0's route restrict pin access to vias inside M1 pins (``detailed_route -via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1``), but the router still lands some vias so. In run 019, routed without the setting, B0 differed from A0 by 148 such slivers of about 18 by 11 nm: 73 at pins of the rerouted tie nets, 44 at pins of the nets that gained or lost a load, 18 at the new nets' pins and 13 at pins of untouched neighbouring nets, clock nets among them, that the incremental router moved. With the setting (run 022) 58 remained, all but one at pins of the nets that B0 routes again.

B0 therefore routes its touched nets in a scratch design (``flow/b0_landing.tcl``, ``flow/b0_landing.py``, ``flow/b0_scratch.tcl``) in which nothing else can move: every other net in the touched nets' region is special, its wiring held as special wires, so no untouched net is rerouted. Each pin at which one of A0's VIA12s reaches past the pin keeps that VIA12, since only the same via keeps A0's M1 there; the scratch design has a block pin on M2 at its top enclosure, and the router joins it there. Every other pin is left to the router, and a pin at which the router's VIA12 reaches past the pin is held in the next round inside the pin, at A0's landing if that lies inside, else at a VIA12 point on an M2 track whose enclosure lies inside the pin. A held landing at which the router reports a rule violation moves to the pin's next such point. Up to eight rounds are run (five until release 1.1, whose status change needed all five on run 034's A0); the touched nets' wiring and the held VIA12s are then encoded into B0's database, and the plain incremental route stands in if the rounds fail. Tried on run 022's A0 before run 023, round 1 held 64 of A0's VIA12s and left 31 of the router's landings past their pins (31 M1 shapes in the XOR, all at those pins), round 2 held those 31 inside and left one landing past its pin and two violations at one held landing, and round 3 ended with no violation and no landing past a pin; the XOR of that B0 against run 022's A0 passed on all 18 layers, and in run 023 ``make b0-xor`` passed too (three rounds, 66 of A0's VIA12s held and 29 landings held inside their pins). The scratch design holds the router's patches (``RECT``) of the other nets as well, read from a DEF of B0's database, since the database's wire path iterator leaves them out; without them (run 023) one rerouted net passed a patch of an untouched net too closely and the sign-off command's routing check found one M2 corner spacing. A landing held inside a pin is a fixed shape, and the router compares no fixed shape with another, so a held landing must itself keep clear of the held nets: only points whose VIA12 keeps the M2 end-to-end spacing (31 nm) along the track and the line spacing (18 nm) across it, and the M1 line spacing (18 nm), from every other net's M1 and M2 shapes are offered, and the stage fails if one of the chosen landings is nearer than that to another. Without this (run 025) one landing held inside the output pin of a spare NAND2 lay 18 nm from a neighbouring net's VIA23 on the same M2 track, and the sign-off command's LVS found the short. Pin access with the setting found an access point for each of the 312,159 standard-cell pins.

The same blind spot holds the other way round: a landing held at one of A0's VIA12s is a block pin of the scratch design, and the other nets' A0 wiring is held, so the router checks neither against the other. Where A0's wire of a touched net ran on past such a VIA12 and B0's route ends there, the via's M2 enclosure can form a corner that A0's layout did not have. In run 038's B0 the held VIA12 of ``spare_loop_3_low`` at (83.421, 211.455) um ended 13 nm across and 18 nm along from the line end of ``_017184_``, the scratch route reported no violation, and the sign-off command's routing check found one M2 corner spacing there. After the last round of a cycle, ``flow/b0_landing_check.tcl`` therefore turns each held landing back into a VIA12 of its net on the cell pin, encodes the exported wiring, and runs the router's checker over 10 um squares around the held landings, keeping the markers within 500 nm of one; the checker takes memory by the window's area (40 GB over that run's region of 81 by 147 um, 2.4 GB over the 17 squares). Every A0 net in such a marker with a touched net loses its wiring and is routed with the touched nets in the next cycle, its own pins landing as theirs do, up to four cycles. The router also adds no metal to a block pin, so where it reaches a held landing by a VIA23 from M3, the M2 there is the two vias' enclosures alone, 504 nm2 against M2's minimum area of 666 nm2 and without V1's 5 nm end cap on M2 (run 040's B0, ``spare_loop_2_low`` at (71.217, 210.645) um, which the sign-off command's routing and DRC checks failed). A minimum-area marker on M2 of a touched net alone at a held landing therefore grows that landing's M2 to a 38 by 18 nm bar on its track in the next cycle, as the block pin of the scratch design and as a wire in the exported wiring. Other markers of touched nets alone, which the scratch route has checked, are noted and left to the sign-off command. On run 038's A0 the check of the first cycle found that one marker and nothing else near a held landing; in the second cycle ``_017184_`` was routed with the 59 touched nets, the check found no marker, and the layout XOR of that B0 against run 038's A0 passed (a trial before run 039, in a folder of its own).

B0 has its own sign-off configuration (``signoff/erg_b0.toml``) with the same limits, the B RTL and bench, and a ``[frozen]`` table that holds ports, the clock tree, placement, the base layers, pins and their order and the outline to A0's final database, with goals of zero cells added, removed, resized or moved. ``make b0-xor`` compares the front-end and in-cell layers of the two GDS files.

Design review
=============

The plan was reviewed against the requirements before design work began, and a second reading of the plan followed. Each row below is a fault that was shown with a concrete case. The fix is in the specification and the interface document, and the last column names the test or run that covers it. Bench runs are named by their plusargs.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - failing case
     - severity
     - fix
     - covered by
   * - Egress ports bound to sessions by session[9:8] put two whole messages on one port in every full fan-out event, giving 6 cycles per event or worse.
     - serious
     - Any message may leave on any port, ``eg{p}_session`` names its session, dispatch picks the least-loaded lane and each lane has a descriptor queue.
     - reference model rates on the repeated and random mixes, ``test=workload`` (``FIGURE event_interval_cycles``), per-session order checked in every run
   * - A fixed bank schedule needs two accesses in one cycle on a single-port bank (buy session 0x004 and sell session 0x008 both on bank 0).
     - serious
     - Each bank has an arbiter, a request queue and a coalescing write-back queue, and the bypass is chosen when the read is issued.
     - Murphi bank model, ``test=fanout`` (both counterparties on one bank, a report and a drop copy on one bank, both drop copies on one bank, a write-back meeting the next event), ``test=backpressure`` (every tracking entry of each bank in use under self-matches)
   * - A self-match gives both reports the same sequence number when both reads issue together.
     - moderate
     - Both requests go through one bank's queue in creation order, and the second takes the loop register's result.
     - Murphi message model, ``test=fanout`` (self-match and internal cross)
   * - The SRAM pins lie on one long edge, so the first macro groups did not fit their half of the core.
     - serious
     - Macros stand upright in facing pairs in a south strip (templates) and a north strip (sequence banks and tables), with the feed bus in their aligned pin-free channels.
     - floorplan check in CI on every placement run, sign-off placement and macros checks
   * - The B-stepping wrap built as an all-ones detect takes 31 gates a loop, beyond the 30-gate limit and the loop's slack.
     - serious
     - Each loop keeps its carry into bit 31 as the named net ``seq_carry31``, so the wrap needs a few gates a loop (23 spare cells for the four loops in B0, against the limit of 30).
     - ``make own-checks`` (each ``seq_carry31`` driven and within 10 um of a spare cluster with two free NAND2), the B bench's wrap cases in ``test=fanout``, ``test=tables`` and ``test=model``, and B0's equivalence and sign-off (run 016)
   * - A core reset during a register read clears the read data after the acknowledge has started to cross, and zeros are returned.
     - serious
     - The read data register is not reset, and a done bit outside the core reset keeps the acknowledge.
     - ``test=reg_handshake`` (core reset in each cycle of a read)
   * - A core reset between the staging writes and the commit clears the staging word and writes zeros to entry 0.
     - serious
     - Staging, ``TABLE_INDEX`` and ``LOST_INDEX`` are not reset, and ``STATUS.CORE_RESET`` records the reset.
     - ``test=core_reset`` (reset between staging and commit)
   * - A core reset under back-pressure discards numbered messages and cuts a message on a port.
     - serious
     - The lost record keeps the session and number of every discarded message, and ``eg{p}_first`` marks each message start.
     - ``test=core_reset`` (ports held not ready)
   * - A core reset clears the feed pass-through for L+2 cycles.
     - moderate
     - The feed stages have no reset.
     - feed check in every cycle of every run, through the resets of ``test=core_reset``
   * - A gated port register keeps ``eg0_valid`` high through a reset while its clock gate is closed.
     - moderate
     - ``erg_clock_gate`` is enabled while its domain is in reset, and the minimum reset length counts its latch.
     - ``test=core_reset`` (every ``eg{p}_valid`` low during the reset with every port not ready)
   * - The sizing rule can pick five lanes, where four ports cap the rate at 4.5 cycles per event.
     - moderate
     - Four lanes are the only count offered, because three and five miss their rates (specification, Units).
     - run 020 (cells at three, four and five lanes; four kept, the size estimate listed as open), ``make tb-lanes3`` and ``make tb-lanes5`` (the rate and latency checks of each count)
   * - The area and cell budgets left out taps, spares and hold buffers.
     - moderate
     - The core is sized with taps and spares, and the lane count is set against the placed-cell count.
     - floorplan check on every placement, ``make own-checks`` (utilization, judged against 52% on the final routed database, which does not exist yet)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - failing case
     - severity
     - fix
     - covered by
   * - A core reset clears a queued sequence write-back, so the SRAM keeps 500 for a session whose message already carried 500, and the number is given again.
     - serious
     - During a core reset the banks grant only write-backs, the queues drain into the SRAMs, and control is cleared eight cycles after the reset acts. A message in the loop stage during the reset takes no number.
     - Murphi bank model (reset in any cycle), ``test=core_reset`` (no number reused after the reset)
   * - After a core reset in mid-event, ingress takes a body beat as a descriptor and spends numbers on sessions made of body bytes.
     - serious
     - Ingress hands an event on only when all three beats have arrived, and discards short and long groups. The wait adds two cycles, giving a latency of 10 against 11.
     - ``test=core_reset`` (remainder of a cut event), ``test=framing``
   * - With two messages to one drop-copy session per event, per-session serialization on whole messages caps the rate at 6 cycles per event.
     - serious
     - A session's next message may start on another port once the previous message's first beat is transferred, and the transmit engines order a session's messages by MsgSeqNum.
     - reference model rate with a shared drop-copy session, Murphi message model, per-session start order checked in every run
   * - A host sequence write granted while a message is in the loop is overwritten by that message's write-back.
     - serious
     - A sequence write passes through the loop in grant order and replaces the word there.
     - Murphi bank model, ``test=tables`` (sequence writes during traffic)
   * - Repeating a register write after a core reset rewinds a sequence number that traffic has moved on.
     - serious
     - The done bit and the access state in ``clk_core`` are outside the core reset and cleared only when the synchronized request falls, so an access is performed exactly once.
     - ``test=reg_handshake`` (core reset in each cycle of a sequence write, then traffic)
   * - The lost record holds random entries after power-up, and the host cannot tell them from real losses.
     - moderate
     - ``COMMAND.CLEAR_LOST`` clears the record and ``STATUS.CORE_RESET``, and the power-up sequence requires it before any session is enabled.
     - ``test=resets`` (record after the power-up sequence)

Review of the changes after the first full pass
-----------------------------------------------

The RTL changes that followed the first sign-off run (a two-entry egress port buffer, copied byte-insertion selects, a two-entry lane output buffer and lane ranking by the beats held) were read against the requirements by a reviewer who had no part in them, with bench runs and traces of the changed RTL.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - failing case
     - severity
     - fix
     - covered by
   * - At one full fan-out event every 5 cycles, the first report of an event to session 0x015 waits two cycles at its lane output for the start of the session's older message on another port, because the start rule spaces one session's starts two cycles apart: 12 cycles against the limit of 11.
     - serious
     - Lanes are ranked by the beats they still hold, and expansion requests the buy firm's second drop copy with the sell report when the two copies are on different banks, so that a drop copy to the report's session starts by edge 8. The start rule is unchanged, because a one-edge spacing would need ``eg*_ready`` ahead of the transfer.
     - ``test=workload`` (``FIGURE report_latency_rated_cycles`` over 1,000 events after a warm-up of 200, failing above 11), reference model rated stream
   * - The second lane output entry and the select copies add about 712 um2 before the clock tree, which puts the fixed die at about 53.7% against the target of 52%.
     - serious
     - The hold buffers at the SRAM inputs are removed by clocking the macros earlier, and a port that repair has already buffered keeps no second buffer. The utilization is measured on the final routed database.
     - ``make own-checks`` on the final database (utilization within one point of 52%)
   * - ``eg{p}_data`` leaves the port buffer through a 2:1 select on the read pointer, which drives about 271 selects a port, so the output path is no longer a flop alone and its 418 ps budget at SS is at risk.
     - moderate
     - The select is the only logic allowed after the entries, and the read pointer is kept in copies, one for each 32 data bits. The output budget is timed after routing.
     - sign-off setup on the ``eg*`` outputs at SS in every full pass
   * - With five lanes the workload runs at 5.30 cycles per event, against 4.5 for four ports.
     - minor
     - Five lanes are not offered. The shared port 0 holds back a session's later messages on other lanes.
     - run 020, ``make tb-lanes5``
   * - A lane can hold 11 beats (a message in the build stage, two output entries and two queued descriptors), where the specification said 10.
     - minor
     - The specification gives 11, and the 4-bit count holds it.
     - ``test=backpressure``
   * - The specification's table of select copies did not match the RTL for the two shift steps.
     - minor
     - The table was corrected.
     - none needed

Review of the start rule in release 1.1
---------------------------------------

Release 1.1 replaces the start permission with wait flags in the port buffers. The review had no part in the change and worked from the requirements, the specification (Pipeline, Sequence banks, Lanes, Egress, Reset behaviour) and the interface document (Egress, Throughput and latency) alone. No RTL, bench run, model or trace was read, so every edge below is derived from the Pipeline table and the rules of those sections, and none is measured. Edges count from the transfer of the first event's descriptor, every port is ready unless stated, and session 0x011 lies on bank 1. Where dispatch matters, a lane's count is taken at the edge before the push and the lanes pushed in the previous cycle are left out, which is one reading of Dispatch.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - failing case
     - severity
     - fix
     - covered by
   * - Session 0x011 is the buy session of an event at edge 0 and the sell session of the next event at edge 5, with no drop copies and nothing else in flight. The buy report's first beat is transferred at edge 11 and reported in the cycle before edge 12, and the sell report takes its tracking entry at edge 12. The documents say neither when the started bit is set nor whether a take sees the report of its own cycle. If the wait bit is formed from the started bit alone, it is set at edge 12 after the report that clears it has passed, the sell report enters its port at 16 with a flag on the buy report's tag, and on the idle block it is never shown. Under traffic it leaves only when another message reuses that tag.
     - moderate
     - Tracking and order gives the edges. A first beat transferred at edge T is reported in the cycle before T+1, the started bit is set and the wait bits naming it are cleared at T+1, and a take at T+1 counts that report as a transfer. The same holds for the wait bit that forms port 0's lane ready with five lanes.
     - ``test=protocol`` (one session's reports in two events 3 to 8 cycles apart, the first held 0 to 6 edges, checking the start order and that the second is shown by the edge after the first leaves), also with five lanes in ``make tb-lanes5``. The ports do not show the edge at which a beat enters its buffer, so the every-run assertion was not written.
   * - With five lanes port 0 takes whole messages from lanes 0 and 4 in turn. Lane 4 has just delivered a message to session 0x022, so the turn is lane 0, whose head is message N+1 of session 0x011, while N is next in lane 4. N+1's wait bit is set, so port 0 refuses its first beat. If the turn strictly alternates, lane 4 is never granted and lanes 0 and 4 stop for good, followed by the rest of the block once the lanes and tracking entries fill. The documents do not say whether the arbiter passes over a lane whose first beat is held.
     - moderate
     - The specification states that port 0 grants the next message to a lane whose first beat has its wait bit clear, alternating only between lanes that can go. The dispatch-order argument of Tracking and order then holds at port 0.
     - ``make tb-lanes5`` (``test=protocol,lanes=5``: N and N+1 of one session steered into lanes 4 and 0 and into lanes 0 and 4, with port 0 having served the other lane last, checking the order and that traffic drains). The lane placement follows from the dispatch rules and is not observed at the ports.
   * - At one full fan-out event every 5 cycles, session 0x011 takes copies 5 and 6 of an event and the buy report of the next. The later copy is numbered at edge 9, pushed at 10 into a lane that was pushed at 8, and its first beat is transferred at 15, the edge at which the report enters its port. The latency of 10 therefore has no spare edge and the limit of 11 has one. The documents give no bound on how late that copy can be, the interface claims the limit only for the testbench's named streams, and the requirement asks for it on every stream without bank conflicts. A flag also costs its port a cycle for every cycle of wait, and the rate has no bound on waits either.
     - moderate
     - The specification derives the latest edge at which an event's last message can leave its lane at the rated load, and from it the longest wait of a chained report, or lists the streams for which the limit is not shown as an open item. The interface states the limit under the requirement's condition.
     - ``test=workload``: a random stream of 20,000 full fan-out events without bank conflicts, each buy session drawn from the previous event's six destinations and the buy firm's copies on one bank half the time, counted into ``FIGURE report_latency_chained_cycles`` and failing above 11 cycles or 5 cycles an event. The run prints the edges from each report's session's previous start to the report (1 to 5 edges over 19,990 reports). The reference model's search (run 028) covers further families. No bound is derived.
   * - Session 0x011's message N is numbered and held in port 2, which is not ready. A template write clears 0x011's enable, the next report to 0x011 is dropped, and a second template write sets the enable before the following report, which is numbered N+1. The documents say that a message takes its tracking entry in the loop stage and that a dropped message takes no number, but not whether the dropped message takes an entry or the newest bit. If it does, N+1 waits on a first beat that never comes and the entry is never freed.
     - minor
     - Tracking and order states that a dropped message takes no tracking entry and leaves its session's newest bit where it was.
     - ``test=core_reset`` (a report dropped between two numbered messages of its session, the first held on its port, checking the order, ``DROP_COUNT`` and ``LOST_COUNT`` at 0 after a later core reset)
   * - In A0, session 0x011 with its sequence word at 2^32-1 takes copies 5 and 6 of one event, numbered 2^32-1 and 0, and their first beats leave in that order (in B0 the second is 1). After a sequence write of 5 while numbers 100 and 101 are in flight, the message numbered 5 starts after 101. The interface says that first beats are transferred in MsgSeqNum order, so a bench that checks the numeric order fails on correct behaviour.
     - minor
     - The interface gives the order as the order in which the block gave the numbers, which is MsgSeqNum order except across a wrap or a sequence write, and says the same for the transmit engines.
     - ``test=fanout`` (six messages across the wrap, two an event on two ports, in A0 and on the B bench) and ``test=tables`` (a sequence write of 5 while numbers 100 and 101 are held on the ports, which leave as 100, 101, 5, 6). Every run compares first beats with the order of issue.
   * - The Pipeline section says that a waiting report is shown at the earliest one edge after the session's previous first beat has left its port, while Tracking and order clears the flag at the edge of that transfer. With the previous first beat transferred at edge 16, the first reading shows the report from 17 (12 cycles) and the second from 16 (11 cycles).
     - minor
     - The Pipeline section says that the report is shown from the edge at which the previous first beat is transferred, and can leave on the next edge.
     - ``test=protocol`` (the second report is shown by the edge after the first leaves), and the model and RTL traces of run 028, equal in every column
   * - The port buffer table lists an entry pulse and an entry tag, registered from a first beat taken into the buffer and not reset, but no section says what they drive. The documents also do not say how egress reads a lane beat's wait bit and previous tag, nor give the tracking entry's fields and reset, nor say whether lanes still hand beats to egress between the reset acting at edge R and the clear at R+8. Lane ready comes from the full flag, which the reset clears, so a first beat taken at R may raise the entry pulse in the cycle of the lost-record copy at R+1, with an effect that cannot be checked.
     - minor
     - The specification says what the entry pulse and tag update, gives a register table for the tracking entry (session, number, started, newest, previous index, wait, and their reset), and says whether lane ready is held low during a core reset.
     - ``test=core_reset`` and ``test=resets,seed=3`` (core resets under traffic, the lost record checked against the bench's list of numbered messages whose last beat was not transferred). The entry pulse and tag came from a first version of the change and are gone.
   * - ``eg2_ready`` is held low for 1,000 cycles while session 0x011's message N sits in port 2. N+1 enters port 1 with a flag, so ``eg1_valid`` stays low for the 1,000 cycles with ``eg1_ready`` high, and messages to sessions 0x022 and 0x033 queued behind it in lane 1 wait as well. Once N+2 reaches port 3 the same happens there. The interface mentions only the waiting beat, and does not say that no ``eg{p}_valid`` depends combinationally on another port's ready.
     - minor
     - The Egress section of the interface states that a port held not ready can hold the later messages of every session on the other ports for as long, and that every ``eg{p}_valid`` is driven from flops.
     - ``test=backpressure`` (N held 1,000 cycles with N+1 and N+2 waiting on two other ports, nothing lost, the three first beats on three consecutive edges). The mid-cycle toggle of ``eg2_ready`` is not tested.
   * - The review after the first full pass kept the two-edge rule because a one-edge spacing would need ``eg*_ready`` ahead of the transfer. Release 1.1 gets it by letting each ``eg{q}_ready``, in the transfer cycle, clear the wait flags of all eight port entries and decide the flag of a first beat written on another port. That path runs from one port's pin across the four port buffers (egress pins span 103.7 um), and the specification neither budgets nor constrains it.
     - minor
     - The specification gives the input delay of ``eg*_ready`` and budgets the path to the wait flags at SS, with the tag compares formed from flops so that the ready is the last input of the set and clear gates.
     - the clock tree stage of run 028 (-0.6 ps before the ECO), and sign-off setup at SS in the release run

The cases below were worked through the documents and hold, given the edges proposed in the first row.

A session's first beats leave in order. Let message A's first beat be transferred at edge T and the next message B's first beat be written into its port buffer at edge E, with the wait check in the cycle before E. If T is E-2 or earlier, the report has cleared B's wait bit by T+1, so B takes no flag and leaves at E+1 at the earliest. If T is E-1 the report falls in the checking cycle, and if T is E the beat is leaving now, so again no flag is taken and B leaves after T. If T is later than E, the entry takes A's tag and the flag clears at T, so B is shown from T and leaves at T+1 at the earliest. A's tag cannot be reused before T, because A's entry is held until its last beat. By induction a session's first beats leave in numbering order, never two on one edge.

The chained case holds at 10 cycles in the schedule worked by hand. Copies 5 and 6 to 0x011 are requested at edge 6, issued at 7 and 8 and numbered at 8 and 9. The event's six messages are numbered at 6, 7, 7, 7 or 8, 8 and 9 and pushed two a cycle at 7, 8, 9 and 10, so the last copy is pushed at 10 into one of the two lanes pushed at 8 (the lanes pushed at 9 are left out). That lane sends its earlier message from 11 to 13, so the copy's first beat leaves the lane at 14 and is transferred at 15, and copy 5 leaves at 13 or 14. The next event's buy report is numbered at 11 and pushed at 12 into a lane that is idle by then, and enters its port at 15 on the edge at which copy 6 leaves, so it takes no flag and is shown at 15. The schedule repeats every 5 cycles with the same edges. In every other pair of copy positions, (3,4), (3,5), (3,6), (4,5) and (4,6), the later copy is numbered at edge 8 and pushed by 10, so it is no later than in (5,6). A copy one edge late gives the report a flag that clears at 16, which is still 11 cycles. No entry takes a flag in this schedule, so the ports carry each event's 18 beats in 5 cycles as before the change.

Self-matches hold. Both reports to 0x011 enter bank 1's queue at 4 and 5, are numbered at 6 and 7 and are pushed at 7 and 8 into different lanes, because a lane pushed in one cycle is not chosen in the next. The buy report enters its port at 10 and leaves at 11. The sell report enters at 11 with its wait bit set, but the buy report is leaving on that edge, so it takes no flag and leaves at 12. Back to back, the next event's buy report is numbered at 11 and names the sell report, whose first beat leaves at 12, so its wait bit clears at 13, before it enters its port at 15. Combined with the chained case (0x011 takes copies 5 and 6 of event k and both reports of event k+1, two messages on bank 1 in each event), copy 6 leaves at 15, the buy report enters at 15 and leaves at 16, and the sell report, numbered at 12, enters at 16 and leaves at 17. The window of the first row needs a session that is only the buy session of one event and the sell session of the next, which a back-to-back self-match is not.

A core reset in mid-traffic holds. The reset acts at edge R. The first beat of 0x011's message N+1 waits in port 1 for N, whose first beat is shown on port 2 with ``eg2_ready`` high. N+1 is not shown in the cycle before R because its flag is set. N's first beat is transferred at R, and the start pulse, which is not reset, reports it in the cycle before R+1. Edge R clears both port buffers with their filled, framing and wait flags, so nothing is transferred after R. At R+1 the entries of N (first beat only) and N+1 (nothing transferred) are still in use and both go to the lost record, while a message whose last beat left at R is freed at R+1 and left out. At R+8 the tracking entries are cleared with the rest of the control state, so after the reset 0x011's first message finds no newest entry, takes its entry with the wait bit clear and leaves without a flag, numbered from the word that the drain left in the SRAM. The numbers between the last one delivered and that word are exactly the lost record's entries for 0x011.

Back-pressure holds with four lanes. Take the waiting first beat that was dispatched earliest. Its previous message was dispatched before it and does not wait, and every beat ahead of that message in its lane and port was dispatched earlier still and does not wait either, so the previous message leaves once its port is ready, and no set of flags can hold each other. With ``eg2_ready`` low for 1,000 cycles and 0x011's N, N+1 and N+2 on ports 2, 1 and 3, the lanes, result queues and tracking entries fill, ``in_ready`` falls and nothing is lost. When ``eg2_ready`` rises before edge T, the three first beats leave at T, T+1 and T+2. ``eg{p}_valid`` is the filled flag and the inverted wait flag of the entry shown. The flag is loaded only when an entry is written and only cleared afterwards, and the read pointer moves only on a transfer, so ``eg{p}_valid`` never falls without a transfer. Only first beats wait, so every message still leaves whole on one port. With five lanes, port 0 takes a first beat only once its wait bit is clear, so no flagged entry stands in port 0, and a held first beat in lane 0 or 4 holds only its own lane, given the arbiter of the second row. A first beat held there is taken into port 0 two edges after its previous first beat leaves and leaves on the third, one edge later than on the other ports, which matters only for the five-lane rate already listed as a miss.

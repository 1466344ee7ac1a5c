Run 028: start rule
===================

Run 028 is the change of the start rule for release 1.1, judged first in the reference model, then in the testbench and at placement and global route. The locked limits of release 1.1 add the goal ``bench_report_latency_chained_cycles``, at most 11 cycles: the worst first-report latency over the testbench's adversarial streams at one full fan-out event every 5 cycles without bank conflicts, with each event's first report sent to a session that took two drop copies of the previous event.

Release 1.0 misses it
---------------------

The workload run now has a chained-session phase of seven segments of 120 events, one for each pair of drop-copy positions that can carry the two copies and one with a pair drawn for each event, and replays the reference model's worst streams from ``tests/cases/latency_streams.hex``. On release 1.0's RTL (commit ``c356054`` with the bench of ``63be1ae``, ``make tb-sim TB_RUNS=+test=workload``) it failed:

::

    workload: chained, the sell firm's entries 0 and 1: worst report latency 23 cycles over 110 events, one taken every 5.239 cycles, input backlog at most 16 beats
    BENCH FAIL at 128221.428 ns, cycle 144393: chained stream (the sell firm's entries 0 and 1): full fan-out events offered every 5 cycles taken every 5.239 cycles with 16 beats waiting
    workload: chained, buy firm's entry 1 and sell firm's entry 0: worst report latency 13 cycles over 110 events, one taken every 5.000 cycles, input backlog at most 0 beats
    workload: chained, every pair at random: worst report latency 18 cycles over 110 events, one taken every 5.000 cycles, input backlog at most 1 beats
    workload: latency stream 0, 17 events offered every 5 cycles: worst report latency 30 cycles, reference model 10, one taken every 5.438 cycles
    FIGURE report_latency_chained_cycles 30
    BENCH FAIL at 233665.212 ns, cycle 263136: report latency 30 cycles on the chained-session streams at one full fan-out event every 5 cycles, limit 11

The eight replayed streams gave 30, 25, 15, 15, 14, 13, 13 and 12 cycles, each equal to the model's figure for release 1.0's rule (the header gives the current model's 10). The chained stream with both of the sell firm's copies also missed the rate, at 5.239 cycles per event.

Search in the model
-------------------

``model/gen_streams.py --seed 1`` climbs on the worst latency of 64-event streams in seven families (a session reused one and two events back, a firm's copies on one bank, self-matches, a shared drop-copy session, random mixes on 4 to 256 sessions, and the chained streams in all twelve report and copy positions), under release 1.0's rule (``transfer``) and under the rule as built (``wait``). Worst latency at one event every 5 cycles and the largest back-to-back interval of each family:

=========================  ===================  ==================
family                     transfer (1.0)       wait (1.1)
=========================  ===================  ==================
chained                    30, 5.250 cycles     10, 4.625 cycles
random                     25, 5.094            10, 4.531
reuse one back             15, 4.781            10, 4.531
self-match                 15, 4.688            10, 4.531
reuse two back             14, 4.625            10, 4.500
copies on one bank         13, 4.625            10, 4.531
shared copy session        13, 4.688            10, 4.500
=========================  ===================  ==================

Under release 1.0's rule the model's own rated workload stream gives one 12-cycle event in 9,600 (seed 7, event 908); under the new rule its worst over 9,600 events of seeds 1 to 3 is 10. The seven worst streams of release 1.0's rule and that workload window are kept in the stream file, since no stream under the new rule exceeds the idle latency of 10.

Cause
-----

``model/trace.py --stream 0 --rule transfer`` and ``make rtl-trace-release STREAM=0`` trace the last event of stream 0 and the two ahead of it, in the model and in release 1.0's RTL (``tb/trace_tb.sv``, which reads the pipeline inside the design). Edges count from each event's descriptor transfer: push into the bank request queue, issue, loop register, lane queue, build stage, beat 0 in the lane output, start permission and beat 0 in a port register.

::

    event 15: taken at +7, latency 26
    15.sell copy 0  0x001 +10 +11 +12 +15 +30 +31 +12 +32  lane 1
    15.sell copy 1  0x001 +10 +12 +13 +20 +24 +25 +33 +34  lane 0
    event 16: taken at +7, latency 30
    16.buy          0x001  +8  +9 +10 +16 +28 +29 +28 +30  lane 0
        +18..+22  lane 0 queue: behind 15.sell copy 1, beat 0 held at the start rule behind 15.sell copy 0 (lane 1 queue)

Session 0x001 took both of the sell firm's copies of event 15 and the buy report of event 16. Copy 1 was built first, in lane 0, and its first beat waited at the lane output from +25 to +33 for copy 0, which lane 1 could not build before +30 because its own output held first beats that waited for other sessions' copies. Lane 0 stopped building while copy 1 waited, and the report of event 16 stood behind it in lane 0's queue from +16, so it reached its port at +30. Every wait in the three events is of this kind: a first beat held at a lane output by the start rule, which stops the lane. The event slots were all in use from event 12 on, so each event was taken late by expansion (+7 against +3), and the figure grew from event to event. The sequence banks, the issue credit and dispatch held no message more than one cycle.

The same trace under the new rule (``make rtl-trace STREAM=0``) gives 10 cycles for all three events, with no wait at a lane output. Over the eight streams, all 516 traced messages have the same edges in every column in the RTL and in the model, under each rule against its RTL. No stream in the file makes a first beat wait in its port at full port readiness, so the wait flag appears in those traces only in the model's own test with a port held not ready.

Change
------

A session's first beats had to leave at least two edges apart, because egress offered a first beat to its port only after the previous first beat had been transferred and reported, and a first beat held at a lane output stopped that lane's build stage. On the chained stream the report of event k+1 waits for two drop copies of event k, the last two requests of that event, and each held first beat stopped a lane that the other copies of the next events needed, so the waits chained across the lanes and the event slots filled.

Now a first beat enters its port buffer at once. If the first beat of the session's previous message has not been transferred, the port entry holds that message's tag and a wait flag, which keeps ``eg{p}_valid`` low for the entry and clears at the edge at which that first beat leaves any port. A session's first beats can therefore leave on consecutive edges, and the lanes keep building. Tracking keeps, for each entry, the index of the session's previous message and whether its first beat is still to leave, in place of the masks of older messages and the registered start permission. With four lanes each port takes from one lane and lanes are filled in dispatch order, so a waiting beat never holds a port against the message that it waits for. The shared port 0 of the five-lane configuration takes a first beat only once the previous one has left (the Urial-ERG specification, section Tracking and order).

A first version kept the masks, now meaning "entered a port buffer", and let a first beat enter one edge after the previous one had entered. The bench gave the same figures, but the mutant check left two survivors in the mask logic, which showed that with four lanes the masks decide nothing. That version was replaced before it was committed.

Results
-------

``make tb-sim`` on ``63be1ae``: every run passes, and the workload run prints

::

    FIGURE event_interval_cycles 4.500
    FIGURE report_latency_cycles 10
    FIGURE report_latency_rated_cycles 10
    FIGURE event_interval_shared_cycles 4.501
    FIGURE event_interval_selfmatch_cycles 4.501
    FIGURE report_latency_chained_cycles 10

with 10 cycles on every chained segment and every replayed stream, all taken at one event every 5.000 cycles. The B bench (``make b0-tb-sim``) passes with the same figures. ``make signoff-function``: coverage 965 of 965 lines and 358 of 358 branches, mutants 30 of 30 and 20 of 20 caught.

The flow from synthesis to global route (``make groute THREADS=4``, flow as in release 1.0), against the same stages of run 027:

=======================================  ============  ============
stage and figure                         run 027       run 028
=======================================  ============  ============
synthesis: cells, flops                  69,727, 18,455  69,303, 18,231
synthesis: cell area                     10,583.3 um2  10,530.6 um2
placement: setup at SS                   -7.1 ps       +1.9 ps
placement: cells, utilization            75,450, 51.3%  74,976, 51.2%
clock tree: setup at SS                  -5.8 ps       -3.1 ps
clock tree: hold at SS, FF               +17.2, +3.1 ps  +9.9, +4.6 ps
clock tree: cells, hold buffers          81,021, 4,676  80,322, 4,502
clock tree: utilization                  52.8%         52.7%
global route: setup at SS                -43.7 ps      -29.7 ps
global route: hold at SS, FF             +8.1, -17.7 ps  -7.9, -9.3 ps
=======================================  ============  ============

The worst path at the clock tree is the one of release 1.0, ``eg2_ready`` into a read-pointer copy (-3.1 ps), followed by ``eg0_ready`` into a port entry's wait flag (-0.6 ps), which passes through the first-beat compare of the other ports. At global route the worst paths are clock-gate enables, which the ECO treats, as in release 1.0. Detailed routing, the ECO and the sign-off runs were not run on this RTL in run 028; they belong to the release run.

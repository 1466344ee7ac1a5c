Run 038: clean-checkout ``make signoff`` of ``c7d1cf8``
=====================================================

One ``make signoff THREADS=10 SIGNOFF_THREADS=6 SIGNOFF_RECORD=--record`` on a clean clone of ``c7d1cf8`` (the hold repair with setup room and the register skew step of ``ebe286b``, B0's status event through two spare inverters of ``985aa4f``, and eight landing rounds), with an empty ``build/`` and an empty ``HOME``, not stopped or resumed. It ran for 272 minutes and exited with status 2. A0 is signed off by the sign-off command; B0 is not, on one M2 corner spacing of its landing route, and the own size breakdown failed on both revisions. Both causes are fixed in the commit that follows this record, and run 039 repeats the clean run.

Verdicts
--------

::

    SIGNOFF PASS erg: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    FAIL  routing      5 of 6 items passed, 2473 s
            fail rules/Corner_Spacing/M2: 1 in build/signoff/b0/routing/violations.txt: _017184_ and spare_loop_3_low at 83.439 211.473 um
    SIGNOFF FAIL erg_b0 (not signed off): 28 passed; failed: routing; not applicable: antenna, rebuilt, levels, faults, record

Every other own script passed on A0 and B0: the target checks (utilization 52.1%, SLVT 1.9%, spares 2.57% with every core point within 24.0 um of a cluster, the four carry banks within 3.2 um of their clusters), the scan shift of A0 and B0 and its cut case, the four-state reset simulations and their cut case, and the layout XOR (``XOR PASS: every front-end and in-cell layer is identical``). The sign-off command's record check wrote 21 figures to ``runs/signoff.csv`` for each revision; that file is not committed from this run, since run 039 records it again.

Repeatability
-------------

``build/flow/groute.odb`` and ``build/flow/route/routed.odb`` are byte-identical to those of run 034 (same thread count, same stage inputs, commit ``84f052d``). The ECO's first pass stopped in its route on the same three pins as in run 034 (``queue_row[31]_reg/D`` after 442 s, ``tail[7]_reg/SI`` after 1,718 s, ``head[61]_reg/D`` after 1,761 s) and routed in its fourth session (2,214 s); the second pass stopped once on ``u_reg_port.reg_ack_reg/SE`` (435 s) and routed in its second session (1,740 s). These ECO routes take about 136 of the 272 minutes.

ECO and final stage
-------------------

``build/flow/reports/eco_timing.txt``, first pass then second pass:

::

    before SS setup wns -42.7 ps tns -3697.1 ps
    clock gates delayed by 200 buffers, registers by 7, 54 buffers at far loads
    repaired SS setup wns 20.1 ps tns 0.0 ps
    held SS hold wns 8.5 ps tns 0.0 ps
    held FF hold wns 8.0 ps tns 0.0 ps
    cells added 556, removed 0, resized 126, swapped to another flavour 48, moved 0, nets routed again 1362
    before SS setup wns -42.8 ps tns -78.2 ps
    before FF hold wns -2.3 ps tns -3.8 ps
    clock gates delayed by 2 buffers, registers by 1, 1 buffers at far loads
    held SS setup wns 20.4 ps tns 0.0 ps
    held FF hold wns 8.0 ps tns 0.0 ps
    cells added 52, removed 0, resized 15, swapped to another flavour 5, moved 0, nets routed again 139

The first pass's route again lost about 60 ps against the repair's estimate on the far-load buffers, and the second pass recovered it. The final stage's 19 threshold-voltage swaps left the flow's timing at +11.4 ps setup at SS, +8.5 ps hold at SS and +7.4 ps hold at FF.

Sign-off timing
---------------

From ``build/signoff/{full,b0}/report.json`` and the timing reports of the sign-off command:

- A0, setup at SS: +11.2 ps, still ``eg2_ready`` into ``u_egress.g_port[0].g_active.g_entry[1].wait_start_reg`` (arrival 1.1671 ns, required 1.1783 ns), against -7.2 ps in run 034.
- A0, hold at FF: +7.4 ps, ``u_session.g_bank[2].u_bank.g_entry[2].number[11]_reg`` to ``u_session.g_record[18].number[11]_reg``, against -2.1 ps in run 034.
- B0: setup at SS +12.6 ps on the same endpoint, hold at FF +7.4 ps on the same path. The wrap loops in B0's extracted timing (``build/b0/reports/b0_loop_timing.txt``) keep +46.1 ps and more, and the STATUS read into bit 3 +89.6 ps.
- B0's status event through the spare inverters: no slew or capacitance pin over its limit (``electrical`` passed on B0), against 329.8 ps at ``spare_status_nor2_6/B`` in run 034.

Against run 027 (release 1.0), A0: placed cells 77,250 against 81,785; utilization 52.05% against 52.99%; power 104.0 mW against 106.3; static drop 2.15% against 1.60%; port skew 39.2 ps against 44.0; clock slew at TT 59.8 ps against 57.2 (limit 60); wire 918,361 um against 903,517.

B0's corner spacing
-------------------

The landing route held ``spare_loop_3_low``'s VIA12 at (83.421, 211.455) um, one of A0's landings that reach past their pin. In A0 the net's M2 ran on from that via to (83.673, 211.455) um; B0's route ends at the via, so its M2 enclosure now has a corner 13 nm across and 18 nm along from the line end of ``_017184_`` (an A0 net, held). The scratch route reported no violation, because the router compares no fixed shape with another and both the held landing (a block pin) and ``_017184_``'s held wiring are fixed there. The fix (``flow/b0_landing_check.tcl``): after a cycle's last round, the held landings become VIA12s of their nets again, the router's checker runs over 10 um squares around them, and every A0 net in a marker with a touched net is routed again with the touched nets in the next cycle. The checker over the whole region of 81 by 147 um took 40 GB, so it runs over the squares (2.4 GB, one minute at ten threads on this run's scratch route, 17 squares, 5 markers of which the one above lies within 500 nm of a held landing). Tried before run 039 on this run's A0 (``flow/b0_eco.tcl`` with ``B0_ROUTE=1`` at ten threads, in a folder of its own):

::

    landing check 1: Corner Spacing on M2 at (83.4350, 211.4640) um between spare_loop_3_low and _017184_
    landing check 1: 1 markers near held landings, 1 A0 nets in a marker with a touched net, 0 markers between a touched net and a cell, 0 markers of touched nets alone and 0 of A0's nets alone not acted on
    landing check 2: 0 markers near held landings, 0 A0 nets in a marker with a touched net, 0 markers between a touched net and a cell, 0 markers of touched nets alone and 0 of A0's nets alone not acted on
    landing route: 3 rounds in the last cycle, wiring of 60 nets (1 of them A0 nets routed again) encoded with 2097 vias

The layout XOR of that B0 against this run's A0 passed on every front-end and in-cell layer. The router's checker over a 20 by 20 um window around the spot on that B0's final database found 22 markers, none on ``spare_loop_3_low`` or ``_017184_``; the others are on A0 nets that the sign-off command's routing check passes in A0 (the bare checker's false markers). The sign-off command's routing check was started on that B0 and stopped, because its tiles would have shared the memory with run 039's detailed route; run 039 runs it.

Size breakdown
--------------

``scripts/size_breakdown.py`` failed on A0 and B0 with ``FAIL  base: 8 cells missing from build/flow/route/routed.odb are neither the ECO's buffers nor the resizer's``: the register skew step of ``ebe286b`` names its buffers ``register_skew_N``, which the script did not know. With the name added, the script on this run's A0 gives 77,250 placed cells and 0 failures (``img/038_placement.png``):

::

    hold buffers    total                                  907       88.7    1.2%
    ECO             hold buffers, logic                    204       14.9    0.3%
    ECO             clock-gate skew buffers                202       23.6    0.3%
    ECO             hold buffers, scan input                77        5.6    0.1%
    ECO             far-load buffers                        55       14.4    0.1%
    ECO             hold buffers, register data input       40        2.9    0.1%
    ECO             repair buffers                          22        1.9    0.0%
    ECO             register skew buffers                    8        0.9    0.0%
    placed cells                                        77,250   13,276.4
    utilization 52.1% (placed cells, taps and macros over the core of 42,115 um2)

Fifth full pass from a clean checkout: threshold-voltage swaps and held patches in one run
=========================================================================================

This run is ``make signoff THREADS=10 SIGNOFF_RECORD=--record`` on a clean clone of commit ``2ce7c48`` with an empty ``build/`` and an empty ``HOME``, started at 21:27 and not stopped or resumed. No commit came into its checkout while it ran. Against run 022 it carries the landing route of B0 with the router's patches held (runs 023 and 024) and the final stage's threshold-voltage swaps (run 024). It was to be the release candidate; it is not, because B0 failed LVS on one short, as below.

Flow
----

========================  ========================================================================
stage                     result
========================  ========================================================================
global route              no overflow on any layer, 1,061,895 um of guides
detailed route            51.7 minutes at 10 threads, 37.0 GB peak, 0 markers
ECO                       two DRT-1231 rounds (``g_lane[3].u_lane.window_select[93]_reg/SE``,
                          ``u_session.g_record[24].row[6]_reg/SI``), as in run 022; 590 hold
                          buffers
final                     before the swaps: setup +6.3 ps at SS, hold +12.1 ps at SS and +3.1 ps
                          at FF; 300 cells one flavour faster (261 R to L, 39 L to SL), 0 for
                          slew; after them setup +20.1 ps at SS, hold unchanged
========================  ========================================================================

A0's route is run 022's: the wire length (903,516.9 um), the worst slew and capacitance pins, the clock slew, the port skew and the hold slacks that the sign-off command reports are run 022's to the last digit, and the layout picture is the same file byte for byte (``img/025_final.png``). Run 023, built from the same thread count, routed differently from global routing on; why it differed was not found. The figures of this run before the final stage's swaps are those of run 022, and the swaps are all that changed A0.

.. image:: img/025_final.png
   :width: 350

A0 sign-off
-----------

The sign-off run of A0 inside make ended::

    SIGNOFF PASS erg: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``record`` is not applicable because the run wrote its 20 figures to ``runs/signoff.csv`` (``--record``). Then ``signoff run signoff/erg.toml ... --release -j 4`` on the same build ended::

    SIGNOFF PASS erg: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

with the record check passing (22 of 22) against the figures just written.

=====================  ==========================================  ==========================================
check                  run 022                                     run 025
=====================  ==========================================  ==========================================
setup at SS            +14.5 ps; outputs +4.8 ps                   +20.1 ps (``window_select[160]`` to
                                                                   ``g_entry[1].data[49]`` of lane 3);
                                                                   outputs +18.7 ps (``read_copy[3]`` to
                                                                   ``eg1_data[108]``)
setup at TT and FF     outputs +107.4 ps at TT, +164.4 ps at FF    outputs +109.9 ps at TT, +164.4 ps at FF
shift                  +5.51 ns                                    +5.51 ns at SS
hold                   +10.5 / +12.4 / +5.0 ps at SS / TT / FF     +10.5 / +12.4 / +5.0 ps
slew, capacitance      none over (258.6 ps at SS)                  none over (258.6 ps at SS, limit 320)
clock slew at TT       57.2 ps                                     57.2 ps (limit 60)
port skew              44.0 / 38.5 / 34.8 ps                       44.0 / 38.5 / 34.8 ps (limit 44.4)
DRC, LVS, routing      pass, 903,517 um, 0 markers                 pass, 903,517 um, 0 markers
power, IR              106.3 mW; 1.60% on VDD, 1.48% on VSS        106.3 mW; 1.60% and 1.48% (estimates:
                                                                   typical SRAM views)
placed cells           81,785 (utilization 53.0%)                  81,785 (utilization 53.0%)
gatesim                24 of 24                                    24 of 24
=====================  ==========================================  ==========================================

B0
--

``flow/b0_eco.tcl`` re-tied the same 29 spare cells as in run 022 (wrap 23, flag 6), with 56 nets routed again. The landing route took four rounds::

    round 1: 64 held at A0's VIA12, 633 left to the router; 29 router VIA12s past their pin; 0 violations
    round 2: 29 held inside their pins; 1 VIA12 past its pin; 2 violations at held landings
    round 3: 30 held inside; 1 VIA12 past its pin; 0 violations
    round 4: 31 held inside; no VIA12 past its pin; 0 violations

B0's flow timing read +4.0 ps setup and +0.5 ps hold in its one-corner session, and the sequence loops' setup at SS after the ECO was +12.0, +45.4, +70.8 and +53.8 ps from ``seq_carry31`` into bit 31 (``b0_loop_timing.txt``). The sign-off run of B0 inside make reported 25 checks passed and one failed before its driver was killed::

    FAIL  lvs          6 of 7 items passed, 550 s
            fail shorts: 1 shorts: _052785_ to b0_wrap0_wrap_n

The short is on M2 at (54.355, 209.898) um. In round 4 the landing route held ``spare_loop_0_nand2_7/Y`` (``b0_wrap0_wrap_n``) at a point inside its pin, at (54.351, 209.907) um, after the router had landed past that pin in round 3. The VIA12's M2 enclosure there reaches to 54.365 um, and the VIA23 of ``_052785_``, a held net of A0, starts at 54.355 um on the same track. The router checks no fixed shape against another, so the block pin that stood for the held landing and the special wire that stood for ``_052785_`` were never compared, and the scratch route reported no violation. The sign-off command's tile of the routing check that covers the point lists the same short.

The driver of B0's sign-off run (a Python process of 11.1 GB) was then killed by the kernel's out-of-memory killer, after 2,000 s, with the routing, goals and record checks not yet judged: a B0 route of the repair below had been started beside it and A0's release run, and its plain incremental route, to which it fell back on an error, took 21 GB. No verdict line was written, B0's rows of ``runs/signoff.csv`` stayed those of run 022, and ``signoff run --release`` was not run for B0. The B0 target check (12 of 12), the floorplan and scan check (75 of 75), the reset simulation of the B0 netlist and the scan shift of B0 ran in the own scripts below, on this B0.

Own scripts
-----------

Inside make, after both sign-off runs: target checks on A0 (11 of 11: utilization 53.0%; SLVT 2,057 of 81,785 cells or 2.5%, LVT 7.8%; spares 340.7 um2 or 2.49% in 46 complete clusters, every core point within 24.0 um; carry nets 1.9 to 4.9 um from their clusters) and on B0 (12 of 12), the floorplan and scan check (75 of 75), the four-state reset simulation on the synthesized, final and B0 netlists (pass) and on its bad input (fails as it should), and scan shift through all 16 chains of A0 and of B0 (pass) and on its bad input (fails as it should). ``make ir-estimate`` gave 1.51% on VDD and 1.22% on VSS, the GDS cut failed as it should, and ``make b0-xor`` passed on this B0 (``XOR PASS: every front-end and in-cell layer is identical``), with the XOR's bad inputs failing as they should. ``make signoff`` ended with ``Error 1``, from B0's killed sign-off run.

The repair
----------

Every landing that the route holds inside a pin must now keep, from every other net's M1 and M2 shapes (wires, via enclosures and patches), the M2 end-to-end spacing of 31 nm along the track and the line spacing of 18 nm across it, and the M1 line spacing of 18 nm. A point closer than that is not offered; once all landings are chosen, each is checked again against all the others, and the stage fails on any that is too near (``1ef3230``). Run 026 (``026_landing_clearance.rst``) tried it on this run's A0: the landing moved one M2 track, and the sign-off command's LVS, routing and frozen checks and the layout XOR passed on that B0.

What this run does not show
---------------------------

Release 1.0 is not made: B0 failed LVS, and its sign-off run gave no verdict. The repair was not built in a clean run of its own, and B0's whole sign-off run, its ``--release`` run and its layout XOR after the repair wait for the next clean ``make signoff``.

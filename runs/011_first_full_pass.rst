First full pass to GDS
======================

This run took the RTL of commit ``8f735c3`` (the frozen RTL) from synthesis through placement, scan, gate cloning, clock tree, global and detailed route, the timing ECO, fill and GDS, and wrote the hand-off views. The flow is that of commit ``acdb295``. Stages ran with ``make`` at 8 threads up to scan stitching, 6 threads from the gates stage to global route and 12 threads after it. The sign-off run on its result is recorded in run 012.

Changes from run 010
--------------------

The gates stage seeds its groups by bisection and then assigns each flop to the nearest group centre that has room, so groups no longer straddle gaps. The widest group now spans 28 um (median, width plus height) against 170 um before, with the two result-register groups of bank 0 the worst at 114 um. Each SRAM clock pin is driven by a buffer of its own, fed from the input of a register leaf buffer. The route stage connects the supplies of the dont_touch spare cells, which ``global_connect`` had skipped (3,680 open supply pins in the sign-off grid check of a placed database).

Tree and global route
---------------------

============================  ==============  ==============  ==============
figure                        run 010, global  run 011, tree   run 011, global
                              route           and repair      route
============================  ==============  ==============  ==============
SS setup WNS (ps)             -120.9          -32.1           -67.9
SS setup TNS (ps)             -38,414         -8,836          -15,622
SS hold WNS (ps)              -40.4           +12.6           +1.2
FF hold WNS (ps)              -25.8           +4.3            -25.7
cells without taps            84,434          83,410          83,410
hold buffers                  8,799           7,615           7,615
worst register clock slew     188.6 ps        123.2 ps        not read
============================  ==============  ==============  ==============

Global route used 26.3% of the resources with no overflow. Before repair the tree left -111.9 ps of setup and -133.0 ps of hold at SS, and ``report_clock_skew`` gave 167 ps for ``clk_core`` at SS, between the ingress port register and a gate of the ingress body slots.

Detailed route and ECO
----------------------

Detailed routing took 48 minutes at 12 threads and about 38 GB. The first pass left 29,810 violations, the next two 7,932 and 6,579, and the router ended with none. ``check_antennas`` found nothing, since the kit's technology LEF has no antenna rules. The stage's own log was overwritten by an aborted restart, so the iteration counts above were read from it while it ran.

Extraction after the route moved the worst paths into the lanes' byte-insertion muxes, whose select registers drive 30 loads over long wires::

    g_lane[3].u_lane.window_select[23]_reg/QN -> place13305 (30 loads, 44.3 fF)
      -> _108440_/Y (OA222x2)  200.4 ps  ... -> g_lane[3].u_lane.out_data[167]_reg/D   -125.4 (VIOLATED)

The ECO stage first ran a full repair with buffering, sizing and pin swaps, which took setup at SS from -125.4 ps to -48.7 ps and added 157 hold buffers, but its incremental detailed route stopped ten minutes in on a pin that it could no longer reach::

    [ERROR DRT-1231] Pin u_session.g_bank\[0\].u_bank.loop_value\[8\]_reg/SE does not have access point

The stage now swaps threshold-voltage flavours only, which keeps every footprint and wire. It swapped 1,558 cells.

=====================  ==============  ==============  ==============
figure                 detailed route  ECO (routed     final database
                                       parasitics)     (extracted)
=====================  ==============  ==============  ==============
SS setup WNS (ps)      -125.4          -105.6          -44.8
SS setup TNS (ps)      -36,048         -12,146         -3,547
SS hold WNS (ps)       -3.2            -3.2            -3.6
FF hold WNS (ps)       -27.8           -27.8           -28.7
FF hold TNS (ps)       -185            -185            -217
router violations      0                               0
=====================  ==============  ==============  ==============

The ECO column times the swapped cells on the parasitics extracted before the swaps. The final column came from the first ECO stage, whose repair had dropped the wires of 4,615 nets (found by sign-off in run 012), so its extraction missed those wires and its figures are too good. Run 013 gives the figures of the corrected stage. In that database the worst setup paths run from ``eg2_ready`` through its buffer tree to the egress data mux, and the hold misses end at spare flops' scan inputs next to lane registers (-28.7 ps at FF), which the ECO no longer repairs.

Final database
--------------

``make own-checks`` on ``build/flow/final.odb`` (``scripts/check_targets.py --stage final``) gave:

====================================  ===================================================
target                                result
====================================  ===================================================
utilization (cells with taps and      51.8%: 13,461 um2 of cells and 8,427 um2 of macros
spares, plus macros, over the core)   over a core of 161.6 x 261.4 um (42,227 um2)
SLVT share                            5.1% of 83,410 cells (LVT 7.9%, RVT 87.0%)
spare cells                           340.7 um2, 2.57% of cell area, 46 complete clusters,
                                      every core point within 24.8 um
carry nets                            all four kept, 1.4 to 3.1 um from their loop's cluster
die outline at 52%                    165.7 x 265.1 um (43,935 um2) at 1:1.6
====================================  ===================================================

The GDS (``make gds``) holds 184 cells and is 160.6 MB. The SRAMs stay empty cells because the kit has no layout for them.

.. image:: img/013_final.png

The picture shows the signal and clock wires of the final database after the ECO of run 013, which keeps this run's route. The feed bus runs north to south on M5 and M7 through the channels between the macro pairs, and the lanes and egress fill the east half of the middle band.

Open
----

Sign-off's figures on this route are in runs 012 and 013. The full ECO needs a detailed route that survives DRT-1231, for which the sign-off notes advise destroying the wires of the failing pins' nets too and routing again. Shift mode was not timed by the flow.

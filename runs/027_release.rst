Release 1.0: clean-checkout run of A0 and B0
============================================

This run is ``make signoff THREADS=10 SIGNOFF_RECORD=--record`` on a clean clone of commit ``c356054`` with an empty ``build/`` and an empty ``HOME``, started at 03:35 and not stopped or resumed. No commit came into its checkout while it ran. Against run 025 it carries the landing clearance of B0's landing route (``1ef3230``, tried in run 026). Then ``signoff run --release`` was run on the same build for A0 and for B0, each with its own ``--out``. Release 1.0 is commit ``c356054``.

Verdicts
--------

::

    SIGNOFF PASS erg: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS erg: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults      (--release)
    SIGNOFF PASS erg_b0: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS erg_b0: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults              (--release)

``record`` is not applicable in the runs inside make because they wrote their figures to ``runs/signoff.csv`` (``--record``); in the ``--release`` runs the record check compared each build's figures with the rows just written. ``lock`` is not applicable because a checkout of this repository holds the locked limits in ``signoff/`` and no copy beside it to compare them with.

Flow
----

========================  ========================================================================
stage                     result
========================  ========================================================================
global route              no overflow on any layer, 1,061,895 um of guides
detailed route            0 markers, 901,498 um before the ECO
ECO                       two DRT-1231 rounds (``g_lane[3].u_lane.window_select[93]_reg/SE``,
                          ``u_session.g_record[24].row[6]_reg/SI``), as in runs 022 and 025
final                     300 cells one flavour faster (261 R to L, 39 L to SL)
B0 landing route          four rounds, the same as run 026's
========================  ========================================================================

A0's final DEF and netlist are those of run 025 byte for byte, and B0's final DEF is that of run 026 byte for byte. The final GDS files differ from run 025's only in their header, which carries the date of writing. Every figure of A0's sign-off run is run 025's except the bench's run time (the report's 74 figures compared), so the layout picture is ``img/025_final.png``. Run 023, from the same thread count, routed differently from global routing on; runs 022, 025 and 027 routed alike, and why run 023 did not was not found.

A0
--

=====================  ==========================================================================
check                  run 027
=====================  ==========================================================================
setup at SS            +18.7 ps (outputs, ``read_copy[3]`` to ``eg1_data[108]``); other paths
                       +20.1 ps as in run 025
setup at TT and FF     outputs +109.9 ps at TT, +164.4 ps at FF
shift                  +5.51 ns at SS, +5.72 ns at FF
hold                   +10.5 / +12.4 / +5.0 ps at SS / TT / FF, the same in shift
slew, capacitance      none over
clock slew at TT       57.2 ps (limit 60)
port skew              44.0 ps at SS (limit 44.4)
DRC, LVS, routing      pass, 903,517 um, 0 router markers, 0 markers in judged rules
power, IR              106.3 mW; 1.60% (estimates: typical SRAM views)
placed cells           81,785 (utilization 53.0%)
gatesim                24 of 24
bench                  4.535 cycles a full fan-out event, latency 10 idle and 11 rated
=====================  ==========================================================================

B0
--

B0 was built by ``flow/b0_eco.tcl`` from A0's final database: 29 spare cells re-tied (wrap 23 in four loops, ``spare_loop_0`` to ``spare_loop_3``, 5 or 6 cells each; flag 6: ``spare_status_sdfh_7``, ``spare_status_nor2_7``, ``spare_status_nor2_6``, ``spare_status_nor2_5``, ``spare_grid_0_7_nor2_7``, ``spare_grid_0_7_ao22_3``), 56 nets routed again. The landing route took four rounds, as in run 026::

    round 1: 64 held at A0's VIA12, 633 left to the router; 29 router VIA12s past their pin; 0 violations
    round 2: 29 held inside their pins; 1 VIA12 past its pin; 2 violations at held landings
    round 3: 30 held inside; 1 VIA12 past its pin; 0 violations
    round 4: 31 held inside; no VIA12 past its pin; 0 violations

The sequence loops' setup at SS after the ECO, from ``seq_carry31`` into bit 31 in the flow's timing on extracted parasitics (``b0_loop_timing.txt``), was +12.2, +45.4, +70.8 and +53.8 ps (A0: +28.5, +57.5, +75.1 and +60.2 ps), and the STATUS read path into bit 3 kept +94.4 ps.

=====================  ==========================================================================
check                  run 027
=====================  ==========================================================================
setup at SS            +12.2 ps (``g_bank[0]`` ``stage_from_loop[0]`` to ``loop_value[31]``,
                       through the wrap gates); outputs +15.0 ps (``eg1_data[108]``)
setup at TT and FF     outputs +112.2 ps at TT, +164.1 ps at FF; other paths +167.3 and +227.0 ps
shift                  +5.51 ns at SS, +5.72 ns at FF
hold                   +14.2 / +10.1 / +5.3 ps at SS / TT / FF, the same in shift
slew, capacitance      none over
clock slew at TT       57.2 ps (limit 60)
port skew              44.0 ps at SS (limit 44.4)
DRC, LVS, routing      pass, 904,112 um, 0 router markers, 0 markers in judged rules
frozen, goals          10 of 10; 0 cells added, removed, resized or moved; 56 nets routed again
power, IR              106.3 mW; 1.60% (estimates: typical SRAM views)
gatesim                24 of 24 on the B bench
=====================  ==========================================================================

The layout XOR of A0's and B0's GDS ended ``XOR PASS: every front-end and in-cell layer is identical`` on all 18 layers compared.

Own scripts
-----------

Inside make, after both sign-off runs: the target checks on A0 (11 of 11: utilization 53.0%; SLVT 2,057 of 81,785 cells or 2.5%, LVT 7.8%; spares 340.7 um2 or 2.49% in 46 complete clusters, every core point within 24.0 um; carry nets) and on B0 (12 of 12, the 29 re-tied spares noted and not judged), the floorplan and scan check (75 of 75), the four-state reset simulation on the synthesized, final and B0 netlists (pass) and on its bad input (fails as it should), scan shift through all 16 chains of A0 and of B0 (pass) and on its bad input (fails at the cut chain, as it should), ``make ir-estimate`` (1.51% on VDD, 1.22% on VSS), the GDS cut (fails as it should) and the layout XOR with its bad inputs failing as they should. ``make signoff`` ended with exit status 0.

What this run does not show
---------------------------

The SRAM macros have only typical timing and power views, so the power, IR and every SRAM arc at SS and FF are estimates. The report latency of a chained-session stream (13 to 17 cycles against 11) and the placed-cell count (81,785 against about 50,000) stay open in ``signoff/pending``; neither is judged by the sign-off command as the requirements state it. Port skew at SS passes with 0.4 ps of room on both revisions. The cause of run 023's different route was not found; this run routed as runs 022 and 025 did. No top-level timing with the block's views, no antenna check beyond OpenROAD's and no LVS other than the sign-off command's were run.

Fifth full pass: B0's landing route closes the M1 XOR; A0's route varies from run 022 and fails setup and slew
===============================================================================================================

This run is ``make signoff THREADS=10 SIGNOFF_RECORD=--record`` on a clean clone of ``6fea11a`` (the head of main after run 022, whose flow files are those of ``41493a6``) with an empty ``build/`` and an empty ``HOME``, started at 16:00. At 18:00, when A0's layout was complete and B0's route stage had just begun with ``6fea11a``'s B0 script, the run was stopped, ``693ce53`` and ``976aba1`` came in by fast-forward (the landing route of B0 and its description: ``flow/b0_eco.tcl``, ``flow/b0_landing.tcl``, ``flow/b0_landing.py``, ``flow/b0_scratch.tcl``, ``flow/b0.mk``, ``doc/spec.rst``; no file that an A0 stage reads), and ``make signoff`` was started again on the same build. Its ``make layout`` found every A0 stage up to date and rebuilt nothing, so A0's results below come from ``6fea11a`` and B0's from ``976aba1``. This is therefore not one uninterrupted clean run.

A0's flow
---------

Synthesis, floorplan, placement and the clock tree gave the same figures as run 022 (69,727 cells, setup -5.8 ps and hold +17.2 ps at SS after the tree). From global routing on, the results differ although the files and the thread count are the same: setup -43.9 ps at SS and hold -21.2 ps at FF at global route (run 022: -43.7 and -17.7), 43,842 markers after the first detailed-route iteration (44,625), 901,438 um routed (901,498), and an ECO with no DRT-1231 round (run 022: two), 128 clock-gate skew buffers and 31 far-load buffers (125 and 37), 839 cells added and 243 resized. The flow's routes are therefore not repeatable from run to run at ten threads, and each clean run gives a slightly different A0.

==================  ========================================================================
stage               result
==================  ========================================================================
detailed route      57.0 minutes, 37.4 GB peak, 0 markers; setup -42.8 ps at SS
ECO                 setup +20.0 ps at SS as the resizer estimated it, -5.0 ps once routed
                    again (25.1 minutes, 39.2 GB peak) and extracted; hold +15.0 ps at SS,
                    +4.0 ps at FF
final               setup -7.6 ps at SS (eg2_data[220]), hold +14.5 ps at SS, +4.0 ps at FF
==================  ========================================================================

The sign-off run of A0 inside make ended::

    SIGNOFF FAIL erg (not signed off): 25 passed; failed: slack, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

    fail output_setup/func/SS: -0.011048 ns (at least 0), u_egress.g_port[2].g_active.read_copy[6]_reg/QN to eg2_data[220]; 3 of 1414 endpoints miss, by 0.01802 ns in all
    fail slew/func/SS: 1 pins over; worst far_load_2022113/A 0.323 ns (at most 0.32)
    fail slew/shift/SS: 1 pins over; worst far_load_2022113/A 0.323 ns (at most 0.32)

The output path is run 022's (+4.8 ps there): ``read_copy[6]`` through the 66-load ``BUFx10`` select, a ``NOR2x1``, an ``AO21x1`` and the port's ``BUFx2``. The slew pin is the input of a far-load buffer that the ECO placed 88 um from its driver, an ``AND5x1``. Every other check passed: hold +11.7 ps at SS, +9.2 ps at TT, +4.0 ps at FF; TT and FF setup +95.4 and +148.3 ps; shift +5.50 ns; clock slew 56.6 ps; port skew 43.1 ps; DRC 0 markers in judged rules; LVS; 903,336 um; 81,860 placed cells; utilization 53.0%; 106.3 mW and 1.57% drop; gatesim, equivalence, coverage and mutants.

B0 with the landing route
-------------------------

The re-tie was run 022's (29 spare cells, 56 nets). The landing route (``flow/b0_landing.tcl``) then took three rounds::

    round 1: 66 held at A0's VIA12, 631 pins left to the router; 27 router VIA12s past their pin; 0 router violations
    round 2: 27 more held inside their pins; 2 router VIA12s past their pin, 3 violations at one held landing
    round 3: 29 held inside; no VIA12 past its pin; 0 router violations
    landing route: 3 rounds, wiring of 56 nets encoded with 1993 vias

``make b0-xor`` then compared the 18 front-end and in-cell layers of A0 and B0 and found them identical (``XOR PASS: every front-end and in-cell layer is identical``; run 022: 58 shapes on M1). The sign-off run of B0 inside make ended::

    SIGNOFF FAIL erg_b0 (not signed off): 25 passed; failed: routing, slack, electrical; not applicable: lock, antenna, rebuilt, levels, faults, record

    fail rules/Corner_Spacing/M2: 1 in build/signoff/b0/routing/violations.txt: _057388_ and _057392_ at 58.757 232.101 um
    fail output_setup/func/SS: -0.013976 ns (at least 0), u_egress.g_port[2].g_active.read_copy[6]_reg/QN to eg2_data[220]; 5 of 1414 endpoints miss, by 0.03017 ns in all

with A0's slew pin failing as in A0. The slack and slew misses are A0's. The routing miss is the landing route's own: ``_057388_``, which gained a spare inverter's input, passes a router patch (``RECT``) of the untouched ``_057392_`` too closely. The scratch design held every other net's wires and vias but not its patches, because the database's wire path iterator does not return them, so the router never saw that patch. ``1e7cecb`` reads the patches from a DEF of B0's database and holds them too (136,598 in the design). The frozen table, the zero-change goals, DRC (0 markers in judged rules), LVS, equivalence against the B RTL and the B bench's gatesim passed.

Own scripts
-----------

Inside make, after both sign-off runs: target checks on A0 (11 of 11: utilization 53.0%, spares within 24.0 um, carry nets 1.9 to 4.9 um from their clusters) and on B0 (12 of 12), the floorplan and scan check (75 of 75), the four-state reset simulation on the synthesized, final and B0 netlists (pass) and on its bad input (fails as it should), ``make ir-estimate``, scan shift through all 16 chains of A0 and of B0 (pass) and on its bad input (fails on chain 0 as it should), the GDS cut, ``make b0-xor`` (pass) and the XOR's bad inputs (each fails as it should). ``make signoff`` ended with ``Error 1`` because both sign-off runs failed. The run renewed ``runs/signoff.csv`` in its own checkout only; the repository keeps run 022's.

Causes and changes
------------------

- The ECO's incremental route costs up to 25 ps of setup against the resizer's estimate, and A0 had no stage that repairs on the extracted parasitics without another route. ``bb075f4``, ``4b105d1`` and ``a2af394`` add threshold-voltage swaps to the final stage (``flow/vt_swap.tcl``): cells of one footprint in R, L and SL, so no cell moves and no wire changes. Run 024 tries them on this run's ECO database.
- B0's scratch design lacked the patches of the held nets (``1e7cecb``).

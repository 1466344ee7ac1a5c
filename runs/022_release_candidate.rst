Fourth full pass from a clean checkout: ECO on extracted parasitics, vias inside M1 pins
========================================================================================

This run is ``make signoff THREADS=10 SIGNOFF_RECORD=--record`` on a clean clone of the repository with an empty ``build/`` and an empty ``HOME``, started on commit ``41493a6`` at 10:10 and not stopped or resumed. Against run 019 it carries three changes: the ECO takes its far-load buffers before any other repair, on the extracted parasitics, and clones no gate (``5ce8b92``, tried on run 019's database as run 021); B0 builds the flag's two read gates from the spare cluster nearest the read data register and times the STATUS read path (``ec400c1``); and A0's route, the ECO and B0's route take only vias whose M1 enclosure lies inside the pin (``41493a6``). An earlier clone of ``0e4fe0d`` was stopped in global routing to take the last change in, and its results are not used.

Commits came into the run's checkout by two fast-forwards, none of them to a file that a flow stage reads: ``096fd07`` (pending list and specification) during A0's sign-off run, and ``cf23051`` with ``3ab4151`` before it (pending list, specification, ``scripts/xor_slivers.py`` and its make target ``b0-xor-slivers``, which ``make signoff`` does not run) later in the same sign-off run. The first added rows for an output setup miss that a one-corner OpenROAD session of the final database showed (-9.8 ps); the sign-off command's slack check passed that path at +4.8 ps, so the second took the rows out again before A0's run ended, and both sign-off runs ended with no slack row on the pending list. Every flow result below therefore comes from the files of ``41493a6``.

Flow
----

========================  ========================================================================
stage                     result
========================  ========================================================================
synthesis                 69,727 cells, 18,455 flops (as in run 019)
placement                 setup -7.1 ps at SS before the tree, 75,450 cells, utilization 51.3%
clock tree                setup -5.8 ps, hold +17.2 ps at SS and +3.1 ps at FF; 815 clock
                          buffers, 4,676 hold buffers, 81,021 cells
global route              setup -43.7 ps at SS, hold -17.7 ps at FF
detailed route            56.5 minutes at 10 threads, 37.1 GB peak, 0 markers; setup -42.2 ps at SS
ECO                       125 clock gates clocked later by a ``BUFx4f``, 37 far-load buffers, 12
                          buffers and 2 resizes of repair_design, 297 resizes (271 flavour) and 7
                          pin swaps of the setup repair, 590 hold buffers; 764 cells added, 1,999
                          nets routed again; two DRT-1231 rounds
                          (``g_lane[3].u_lane.window_select[93]_reg/SE``,
                          ``u_session.g_record[24].row[6]_reg/SI``), then 23.6 minutes, 39.5 GB
                          peak; setup -42.2 -> +11.1 ps at SS, hold +14.4 ps at SS, +5.9 ps at FF
final                     setup +6.3 ps at SS, hold +12.1 ps at SS, +3.1 ps at FF (the flow's own
                          timing, both corners in one session)
========================  ========================================================================

The route with vias inside M1 pins took 56.5 minutes against run 019's 50, with 44,625 markers after the first iteration against 41,583, and ended clean. Pin access found an access point for each of the 312,159 standard-cell pins, with 13,232 valid via access points in the 767 instance classes (17,235 without the setting, run 019).

.. image:: img/022_final.png
   :width: 350

A0 sign-off
-----------

The sign-off run of A0 inside make ended::

    SIGNOFF PASS erg: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``record`` is not applicable because the run wrote its 20 figures to ``runs/signoff.csv`` (``--record``); ``lock`` because the clone has no locked copy beside it to compare with.

=====================  ==========================================  ==========================================
check                  run 019                                     run 022
=====================  ==========================================  ==========================================
setup at SS            -9.3 ps, 1 endpoint                         +14.5 ps
output setup at SS     -15.4 ps, 7 of 1,414 endpoints              +4.8 ps (``read_copy[6]`` to ``eg2_data[196]``)
setup at TT and FF     +94.9 ps at TT, +155.5 ps at FF (outputs)   +107.4 ps at TT, +164.4 ps at FF (outputs)
shift                  +5.50 ns                                    +5.51 ns at SS
hold                   +7.0 ps at SS, +5.0 ps at FF                +10.5 ps at SS, +12.4 ps at TT, +5.0 ps at FF
slew, capacitance      none over (270.8 ps at SS)                  none over (258.6 ps at SS, limit 320)
clock slew at TT       58.6 ps                                     57.2 ps (limit 60)
port skew              42.2 / 37.1 / 33.3 ps                       44.0 / 38.5 / 34.8 ps at SS / TT / FF (limit 44.4)
DRC, LVS, routing      pass, 901,963 um                            pass, 903,517 um, 0 markers, no M1 wire
power, IR              106.2 mW; 1.58% and 1.48%                   106.3 mW; 1.60% (estimates: typical SRAM views)
placed cells           81,871 (utilization 53.0%)                  81,785 (utilization 53.0%)
=====================  ==========================================  ==========================================

The port-register skew at SS is 0.4 ps inside its limit, at ``u_egress.g_port[1].g_active.read_pointer_reg``, clocked 44.0 ps after the mean arrival of 385.0 ps. The ECO's gate skew keeps the port registers of the gates that it delays within 32 ps of the mean, but this register is not behind such a gate: its place in the tree decides it.

The output setup path is run 019's: the port buffer's read select leaves ``read_copy[6]`` through a ``BUFx10`` that drives 66 loads, and the far loads see about 80 ps of wire delay. Its slew (73 ps) is far below the far-load repair's threshold, so the ECO left it, and the path passes by 4.8 ps. A one-corner OpenROAD session of the final database with the flow's constraints set the output budget against one register's clock latency (404.6 ps) rather than the mean arrival that the command uses (385.0 ps), and read -9.8 ps; the flow's own timing, with both corners loaded, read +6.3 ps in all. Neither stands for the command's figure.

B0
--

``flow/b0_eco.tcl`` re-tied 29 spare cells (wrap 23, flag 6, the flag flop ``spare_status_sdfh_7``), found by query on this database, with 0 instances added, removed, resized or moved and 56 nets routed again. The flag's two read gates now come from ``spare_grid_0_7``, the cluster nearest ``u_ctrl.core_rdata[3]_reg`` (13.2 um away), instead of the status cluster. B0's incremental route took 21.5 minutes at 39.9 GB peak and ended with 0 markers and no DRT-1231 round. The stage's setup slacks at SS, func mode, in ps (``b0_loop_timing.txt``)::

                            into bit 0   carry, bit 0  carry, captures  carry, bit 31
    B0, extracted      loop 0         70.1           70.1             70.1           13.7
    B0, extracted      loop 1         85.1           85.1             85.1           46.0
    B0, extracted      loop 2         72.0           72.0             72.0           71.5
    B0, extracted      loop 3         88.5           88.5             88.5           54.4
    B0, extracted      read 3         88.3

against 138.2 ps into bit 3 of the read data in A0. The sign-off run of B0 inside make ended::

    SIGNOFF PASS erg_b0: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

with its frozen table (ports, clock tree, placement, base layers, pins, pin order, outline, M8, V8, M9: 0 changes) and its goals of zero cells added, removed, resized and moved passing. Setup at SS is +13.7 ps (sequence loop 0, ``stage_from_loop[0]_reg`` to ``loop_value[31]_reg``), output setup +4.6 ps, hold +10.8 ps at SS and +5.5 ps at FF, port skew 44.0, 38.4 and 34.7 ps, 904,098 um of wire, 106.3 mW and a drop of 1.60% on VDD and 1.48% on VSS.

M1 and the layout XOR
---------------------

``make b0-xor`` compared the 18 front-end and in-cell layers: 17 are identical and M1 (19/0) differs by 58 shapes between (17.2, 160.9) and (91.9, 249.2) um (run 019: 148). ``make b0-xor-slivers`` (``scripts/xor_slivers.py``, added during this run and run on its results afterwards) matched each shape to the nearest VIA12 landing in the DEF of the revision that holds it::

    only in A: 4 routed again
    only in A: 13 tie net
    only in B: 13 new net
    only in B: 1 other net
    only in B: 7 routed again
    only in B: 20 tie net
    58 shapes

Each is 18 by 11 nm, half the 22 nm M1 enclosure of a VIA12 whose centre lies on the end of a pin bar, as on ``spare_status_sdfh_7``'s QN pin, where the via at (44.721, 188.505) um sits on the top edge of the pin's lower bar. Run 019 had 13 shapes at untouched neighbours that the incremental router moved; run 022 has one, at ``clknet_1_1_0_clk_core_regs``. The via-in-pin setting narrowed the access points (13,232 valid via access points against 17,235), but vias still land with half their enclosure past the end of a pin bar, in A0 and in B0; why the router places them there, away from the checked access points, was not found. Every net that B0 routes again can therefore change M1. The next attempt keeps A0's landing at every pin whose net keeps it and routes only from those landings and the new pins; it was not run.

Own scripts
-----------

Inside make, after both sign-off runs: target checks on A0 (11 of 11: utilization 53.0%, SLVT 2,018 of 81,785 cells or 2.5%, LVT 7.5%, spares 340.7 um2 or 2.49% in 46 complete clusters with every core point within 24.0 um, carry nets 1.9 to 4.9 um from their clusters) and on B0 (12 of 12, the 29 re-tied spares named), the floorplan and scan check (75 of 75), the four-state reset simulation on the synthesized, final and B0 netlists (pass) and on its bad input (fails as it should), ``make ir-estimate`` (1.51% on VDD, 1.22% on VSS), scan shift through all 16 chains of A0 and of B0 (pass) and on its bad input (fails on chain 0 as it should), the GDS cut, and the XOR's bad inputs (each fails as it should). ``make b0-xor`` failed on M1 with 58 shapes, as above, so ``make signoff`` ended with ``Error 1`` after running everything.

Release runs
------------

``signoff run --release`` is the release bar; it ran on this build after make's sign-off runs, each with ``-j 4`` and its own ``--out``. A0's ended::

    SIGNOFF PASS erg: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

with the record check passing against the figures that make's run had just written. B0's release run, started while make's B0 sign-off run and A0's release run still held memory, lost its driver to the kernel's out-of-memory killer (a 13.7 GB Python process) after 12 of its checks had passed, and gave no verdict; it was not run again. Release 1.0 is not made, because the requirements call for an empty XOR and B0's M1 is not yet A0's. Three sign-off runs of this design do not fit the machine's 47 GB at once.

Run 039: release 1.1
====================

One ``make signoff THREADS=10 SIGNOFF_THREADS=6 SIGNOFF_RECORD=--record`` on a clean clone of ``4d1286f`` with an empty ``build/`` and an empty ``HOME``, not stopped or resumed, then ``make signoff-release SIGNOFF_THREADS=6`` on the same build (``signoff run --release`` for A0 and for B0 side by side). ``make signoff`` rebuilt A0 from the RTL, built B0 from that A0 with ``flow/b0_eco.tcl``, wrote the views of both, ran both sign-off configurations and every own script, and exited with status 0 after 288 minutes. ``runs/signoff.csv`` is that run's ``--record``.

Verdicts
--------

::

    SIGNOFF PASS erg: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS erg_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    XOR PASS: every front-end and in-cell layer is identical
    exit 0 after 288 min

``make signoff-release`` on the same build, with the renewed ``runs/signoff.csv`` (exit status 0, 35 minutes):

::

    SIGNOFF PASS erg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS erg_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults

``record`` passed 23 of 23 items on each revision, and ``lock`` passed. The release runs' figures equal the recording run's (A0: setup 0.011197 ns, hold 0.007393 ns; B0: setup 0.01118 ns, hold 0.007401 ns).

Own scripts on A0 and on B0 (the bad-input cases of the reset simulation, the scan shift and the size breakdown ran in the same run and failed as they should; the target checks' bad inputs run in CI): target checks (utilization 52.1%, ``13495 um2 of cells with taps and spares, 8427 um2 of macros, core 42115 um2``; SLVT 1.9%, LVT 7.5%; spares 340.7 um2, 2.57% of the cell area, every core point within 24.0 um of one of 46 complete clusters; the four carry banks 2.3 to 3.2 um from their clusters), scan shift (``SCAN-SHIFT PASS`` on A0 and B0), four-state reset simulation (``RESET-X PASS`` on the synthesized netlist, A0's and B0's final netlists), and the size breakdown (77,250 placed cells, 0 of 54,293 cells left without a unit).

Repeatability
-------------

A0's global route, detailed route and final databases (``build/flow/route/groute.odb``, ``build/flow/route/routed.odb``, ``build/flow/final.odb``) are byte-identical to run 038's (commit ``c7d1cf8``; the A0 stage inputs are the same, ten threads, this machine), and the global and detailed route databases to run 034's (``84f052d``). The ECO's route stopped on the same pins as in runs 034 and 038 (``queue_row[31]_reg/D``, ``tail[7]_reg/SI``, ``head[61]_reg/D`` in the first pass, ``u_reg_port.reg_ack_reg/SE`` in the second). So every A0 figure below equals run 038's. Run 029 showed that the route does not repeat on another machine.

A0: ECO, final stage and worst paths
------------------------------------

The ECO's two passes and the final stage are run 038's (``runs/038_clean_run_c7d1cf8.rst``): 556 and 52 cells added, 19 threshold-voltage swaps, and in the flow's timing +11.4 ps setup at SS, +8.5 ps hold at SS and +7.4 ps hold at FF.

Worst paths in the sign-off command's timing (``build/signoff/full/timing/func``):

- setup at SS, +11.2 ps: ``eg2_ready`` (input, 445 ps of external delay) through ``input13284`` and nine gates of the start rule into ``u_egress.g_port[0].g_active.g_entry[1].wait_start_reg``; arrival 1.1671 ns, required 1.1783 ns.
- hold at FF, +7.4 ps: ``u_session.g_bank[2].u_bank.g_entry[2].number[11]_reg`` through one inverter into ``u_session.g_record[18].number[11]_reg``; arrival 0.2304 ns, required 0.2230 ns.

B0
--

``flow/b0_eco.tcl`` re-tied spare cells for the four wrap loops and the status flag (the dead-subscription event through two spare inverters at the midpoint, 94.9 um from the status cluster); the frozen check counts 0 cells added, removed, resized or moved and 60 nets routed again (59 touched nets and one A0 net). The landing route needed two cycles:

::

    landing check 1: Corner Spacing on M2 at (83.4350, 211.4640) um between spare_loop_3_low and _017184_
    landing check 1: 1 markers near held landings, 1 A0 nets in a marker with a touched net, ...
    landing check 2: 0 markers near held landings, 0 A0 nets in a marker with a touched net, ...
    landing route: 3 rounds in the last cycle, wiring of 60 nets (1 of them A0 nets routed again) encoded with 2097 vias

This is the marker that failed run 038's B0; with ``_017184_`` routed again the sign-off command's routing check passes and the layout XOR is identical on all layers.

Worst paths (``build/signoff/b0/timing/func``): setup at SS +11.2 ps on A0's endpoint (``eg2_ready`` to ``u_egress.g_port[0].g_active.g_entry[1].wait_start_reg``, arrival 1.1672 ns); hold at FF +7.4 ps on A0's path. The wrap loops in B0's extracted timing (``build/b0/reports/b0_loop_timing.txt``, setup slack at SS in ps):

::

                            into bit 0   carry, bit 0  carry, captures  carry, bit 31
    B0, extracted      loop 0        138.8          138.8            122.9           94.2
    B0, extracted      loop 1        106.2          106.2            106.2           78.6
    B0, extracted      loop 2        104.3          104.3            104.3           46.1
    B0, extracted      loop 3        164.6          164.6            144.8          126.4
    B0, extracted      read 3         94.4

Against release 1.0
-------------------

From ``build/signoff/full/report.json`` and ``build/signoff/b0/report.json`` of run 027 and of this run:

.. list-table::
   :header-rows: 1

   * - figure
     - A0, run 027
     - A0, run 039
     - B0, run 027
     - B0, run 039
   * - setup at SS, func (ps)
     - +18.7
     - +11.2
     - +12.2
     - +11.2
   * - setup at TT / FF (ps)
     - +109.9 / +164.4
     - +121.0 / +170.8
     - +112.2 / +164.1
     - +121.0 / +171.3
   * - hold at SS / TT / FF (ps)
     - +10.5 / +12.4 / +5.0
     - +8.3 / +13.6 / +7.4
     - +14.2 / +10.1 / +5.3
     - +8.3 / +13.6 / +7.4
   * - port skew at SS (ps)
     - 44.0
     - 39.2
     - 44.0
     - 39.2
   * - clock slew at TT (ps)
     - 57.2
     - 59.8
     - 57.2
     - 59.8
   * - placed cells
     - 81,785
     - 77,250
     - 81,785
     - 77,250
   * - cell area (um2)
     - 13,671
     - 13,276
     - 13,671
     - 13,276
   * - utilization, sign-off command (%)
     - 52.99
     - 52.05
     - 52.99
     - 52.05
   * - wire (um)
     - 903,517
     - 918,361
     - 904,112
     - 918,855
   * - power (mW)
     - 106.3
     - 104.0
     - 106.3
     - 104.0
   * - static drop (%, estimate: typical SRAM views)
     - 1.60
     - 2.15
     - 1.60
     - 2.15
   * - report latency idle / rated / chained (cycles)
     - 10 / 11 / not measured
     - 10 / 10 / 10
     - 10 / 11 / not measured
     - 10 / 10 / 10
   * - event interval random / shared / self-match (cycles)
     - 4.535 / 4.641 / 4.533
     - 4.500 / 4.501 / 4.501
     - the same as A0
     - the same as A0

Size: 77,250 placed cells; the hold buffers are 907 of the clock tree stage (661 logic, 130 register data inputs, 116 scan inputs) and 321 of the ECO (204 logic, 77 scan inputs, 40 data inputs), 1,228 in all against 5,266 in run 027. The ECO's other cells: 202 clock-gate skew buffers, 55 far-load buffers, 22 repair buffers and 8 register skew buffers. The placement picture by unit is ``img/038_placement.png`` (A0 is run 038's to the byte) and the routed wires ``img/039_final.png``.

Room for a different route
--------------------------

Utilization 52.1% is 0.9 point under the band's top and 1.1 over its bottom; run 029's different route moved release 1.0 by 0.02 points. Port skew 39.2 ps leaves 5.2 ps to 44.4 (run 029 moved it by 3.5 ps). Hold at FF +7.4 ps on both revisions (run 029 moved it by 0.5 ps). The clock slew at TT, 59.8 ps against 60, leaves 0.2 ps, and another machine's clock tree may cross it. B0's tightest wrap path keeps +46.1 ps.

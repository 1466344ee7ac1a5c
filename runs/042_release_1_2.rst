Run 042: release 1.2, the clock slew and B0's landing mended
=============================================================

One ``make signoff THREADS=10 SIGNOFF_THREADS=6 SIGNOFF_RECORD=--record`` of ``1488c81``, run in the build folder of run 040 (a clean clone of ``f1cf6a3`` with an empty ``build/`` and an empty ``HOME``). The stages from synthesis to the ECO have byte-identical inputs in the two commits, so make kept run 040's databases and ran the final stage, the GDS, B0, the views, both sign-off runs and every own script again. ``make signoff`` exited with status 2 after 138 minutes, only because the four rows that run 040 had put in ``signoff/pending`` no longer had anything under them. They were removed (``c64aa5a``), and ``make signoff-release SIGNOFF_THREADS=6`` was started on the same build. A first start of ``263b62d`` was stopped in B0's landing route, whose check dropped the empty landing lines of markers at no held landing and fell back to the plain incremental route; ``1488c81`` mends that.

Cause and fix
-------------

Run 040 failed the clock slew at TT on one leaf: ``u_session.g_bank[2].u_bank.g_result[1].u_result_gate.u_icg_clone12``, an ``ICGx4_ASAP7_75t_R`` driving 18 flops, reached 64.6 ps at their clock pins against 60. The flow had read slew at SS and FF only; with TT loaded its figure equals the sign-off command's to the picosecond. The final stage now moves each leaf driver with a register clock pin over 55 ps at TT one flavour faster before its setup swaps. In this run it made 19 swaps on 18 clock gates (18 to LVT, that one gate on to SLVT), and setup and hold at SS and FF stayed as they were.

::

    before threshold-voltage swaps SS setup wns 9.4 ps, hold wns 8.6 ps; FF hold wns 7.8 ps
    clock swaps 19 for register clock slew over 55.0 ps at TT, worst 55.7 ps at u_session.g_bank[2].u_bank.g_result[1].entry[64]_reg/CLK
    after clock swaps SS setup wns 9.4 ps, hold wns 8.6 ps; FF hold wns 7.8 ps

B0's marker in run 040 was the M2 of a held VIA12 at ``spare_loop_2_inv_3/A`` that the scratch route had reached by a VIA23 from M3. The router adds no metal to a block pin, so the M2 there was the two via enclosures alone (504 nm2 against 666, and no 5 nm end cap for V1). The landing check now grows such a landing's M2 to a 38 by 18 nm bar in the next cycle:

::

    landing check 1: Min Area on M2 at (71.2030, 210.6360) um of spare_loop_2_low, M2 grown at spare_loop_2_inv_3/A
    landing check 1: 3 markers near held landings, 1 A0 nets in a marker with a touched net, 1 held landings grown on M2, ...
    landing check 2: 0 markers near held landings, 0 A0 nets in a marker with a touched net, 0 held landings grown on M2, ...
    landing route: 4 rounds in the last cycle, wiring of 61 nets (1 of them A0 nets routed again) encoded with 2408 vias

Verdicts
--------

``make signoff``, with the four stale rows still in ``signoff/pending``:

::

    SIGNOFF FAIL erg (not signed off): 26 passed; failed: clocks
    SIGNOFF FAIL erg_b0 (not signed off): 25 passed; failed: routing, drc, clocks
    fail pending/slew/func/TT: nothing fails under the pending row erg:clocks:slew/func/TT: remove the row
    slew/func/TT 55.722 ps (at most 60), u_session.g_bank[2].u_bank.g_result[1].entry[64]_reg/CLK; 0 of 18600 pins over
    fail pending/rules/Min_Area/M2: nothing fails under the pending row erg_b0:routing:rules/Min_Area/M2: remove the row
    fail pending/rule/V1.M2.EN.2: nothing fails under the pending row erg_b0:drc:rule/V1.M2.EN.2: remove the row

Every other check passed on both revisions. ``make signoff-release`` after ``c64aa5a`` had passed the corners, grid and placement checks 21 minutes in when the machine was replaced; the build folder went with it, and no verdict of the release bars was read. The record that ``--record`` renewed went with it too, so ``runs/signoff.csv`` was not renewed by this run.

Own scripts, all passed in the same ``make signoff``: target checks (11 on A0, 12 on B0), floorplan check (75), the four-state reset simulation on the synthesized, A0 and B0 netlists, scan shift through all 16 chains of A0 and B0, the size breakdown of both (76,738 placed cells), and every bad input (reset, scan shift, GDS, XOR pairs, size breakdown). ``make b0-xor``: ``XOR PASS: every front-end and in-cell layer is identical``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 040 (A0)
     - run 042 (A0)
     - run 042 (B0)
   * - register clock slew at TT
     - 64.6 ps
     - 55.7 ps
     - 55.7 ps
   * - setup at SS
     - +11.3 ps
     - +10.5 ps
     - +11.6 ps
   * - hold at FF
     - +8.0 ps
     - +7.7 ps
     - +8.0 ps
   * - port skew at SS
     - 35.6 ps
     - 35.3 ps
     - 35.3 ps
   * - static drop, VDD / VSS
     - 2.10% / 1.42%
     - 2.10% / 1.42%
     - 2.10% / 1.42%
   * - routing and DRC markers
     - 0 (B0: 1)
     - 0
     - 0

The worst setup path at SS is ``eg3_ready`` to ``u_egress.g_port[3].g_active.read_copy[1]_reg`` in both revisions. B0's own final report in the flow reads -7.6 ps on that path, because that session reads the SDC, which picks the port budget's reference register, before the extracted parasitics; the sign-off command reads +11.6 ps there. The drop and the power (103.0 mW) rest on the typical-only SRAM views and are estimates.

.. image:: img/042_final.png

Routed signal and clock wires of A0's final database.

Not run
-------

The release bars: the run was cut off before its verdicts. The chain from an empty ``build/`` to this layout was not run as one: its stages up to the ECO are run 040's. The flow repeated to the byte at ten threads on this machine in runs 034, 038 and 039, but not across machines (run 029). Run 043 then ran that chain from an empty ``build/`` on a clean checkout of ``c64aa5a``, on the machine that replaced this one, and gave every figure of this run.

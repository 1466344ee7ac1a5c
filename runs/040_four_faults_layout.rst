Run 040: the layout with the four mended faults
===============================================

One ``make signoff THREADS=10 SIGNOFF_THREADS=6 SIGNOFF_RECORD=--record`` on a clean clone of ``f1cf6a3`` with an empty ``build/`` and an empty ``HOME``, not stopped or resumed. It rebuilt A0 from the mended RTL, built B0 from that A0 and ran both sign-off configurations and the own scripts, and exited with status 2 after 326 minutes. A first attempt of ``ca5462b`` stopped in the clock tree stage on chain 15's ends, which ``98bab66`` mends, and a second was stopped by hand to take the shift constraints of ``f1cf6a3``.

Verdicts
--------

::

    SIGNOFF FAIL erg (not signed off): 26 passed; failed: clocks
    SIGNOFF FAIL erg_b0 (not signed off): 25 passed; failed: routing, drc, clocks
    fail slew/func/TT: 64.628 ps (at most 60), u_session.g_bank[2].u_bank.g_result[1].entry[64]_reg/CLK; 9 of 18600 pins over
    fail rules/Min_Area/M2: 1 in build/signoff/b0/routing/violations.txt: spare_loop_2_low at 71.217 210.645 um
    fail rule/V1.M2.EN.2: 1 of 'enclosure of V1 by M2 on one side : 5nm' at (71.22, 210.64) in erg

Every other check passed on both revisions, ``slack`` among them in both modes, with shift now timing the gated registers. The ``--record`` wrote 21 figures to the build's ``runs/signoff.csv``, which is not committed, because the run did not sign off. The own scripts after the sign-off runs were not reached, since ``make signoff`` stops at the first failing sign-off run; the four-state reset simulation passed on the synthesized netlist earlier in the run.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS (ps)
     - hold at SS / FF (ps)
   * - clock tree
     - -30.8
     - +17.1 / +6.7
   * - global route
     - -50.5 (bank ``request_entry`` registers)
     - +10.2 / +1.2
   * - detailed route
     - -45.6
     - -8.5 / -6.3
   * - ECO, first route
     - -12.9
     - +9.1 / +7.1
   * - ECO, second route (final)
     - +9.4
     - +8.6 / +7.8

The ECO's routes ran in one attempt each, without the DRT-1231 stops of runs 034 to 039. Sign-off figures: setup +11.3 ps (A0) and +11.3 ps (B0) at SS, hold +8.0 ps, 13,171 um2 of cells, 921,960 um of wire (A0), 103.0 mW.

Misses
------

The clock tree was built again for the new netlist, and nine register clock pins exceed the 60 ps slew limit at TT (64.6 ps at worst), where release 1.1 had 0.2 ps of room. B0's landing check found one M2 minimum-area shape of ``spare_loop_2_low`` beside a held VIA12 and left it, as it leaves every marker of touched nets alone, and the sign-off command's routing and DRC checks fail on it. Both stand in ``signoff/pending`` and are the next work.

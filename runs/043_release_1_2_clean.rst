Run 043: release 1.2 built from an empty build folder and released
=====================================================

One ``make signoff THREADS=10 SIGNOFF_THREADS=6 SIGNOFF_RECORD=--record`` on a clean clone of ``c64aa5a`` with an empty ``build/``, not stopped or resumed, on a machine that replaced the one of runs 034 to 042. It synthesized the RTL, laid out A0, built B0 from A0's final database with the metal-only flow, wrote the views of both, ran both sign-off configurations and every own script, and exited with status 0 after 307 minutes. It is the chain from an empty folder that run 042, which kept run 040's databases up to the ECO, did not run as one.

Flow
----

The stage reports give the figures of run 040 and run 042 on this machine too:

::

    ECO, after the second route: SS setup wns 9.4 ps, hold wns 8.6 ps; FF hold wns 7.8 ps
    cells added 14, removed 0, resized 4, swapped to another flavour 4, moved 0, nets routed again 40
    clock swaps 19 for register clock slew over 55.0 ps at TT, worst 55.7 ps at u_session.g_bank[2].u_bank.g_result[1].entry[64]_reg/CLK
    threshold-voltage swaps 7 for setup (margin 20 ps), 0 for slew (margin 20 ps)
    final: SS setup wns 9.4 ps, hold wns 8.6 ps; FF hold wns 7.8 ps; TT setup wns 106.4 ps, hold wns 10.1 ps
    landing check 1: 3 markers near held landings, 1 A0 nets in a marker with a touched net, 1 held landings grown on M2, ...
    landing check 2: 0 markers near held landings, 0 A0 nets in a marker with a touched net, 0 held landings grown on M2, ...
    landing route: 4 rounds in the last cycle, wiring of 61 nets (1 of them A0 nets routed again) encoded with 2408 vias

The ECO's first route ran in one attempt (2,043 s).

Verdicts
--------

::

    SIGNOFF PASS erg: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS erg: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults      (--release)
    SIGNOFF PASS erg_b0: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS erg_b0: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults              (--release)

``make signoff-release SIGNOFF_THREADS=7`` on the same build, with this run's ``runs/signoff.csv``, exited with status 0 after 48 minutes; ``record`` passed 24 of 24 items on each revision.

Own scripts
-----------

All passed in the same ``make signoff``: target checks (11 of 11 on A0, 12 of 12 on B0), floorplan check (75 of 75), the four-state reset simulation on the synthesized, A0 and B0 netlists (``RESET-X PASS``), scan shift through all 16 chains of A0 and B0 (``SCAN-SHIFT PASS``), the size breakdown of both (76,738 placed cells, 51.8% utilization), and every bad input (reset, scan shift, GDS, XOR pairs, size breakdown), each seen failing as it should. ``make b0-xor``: ``XOR PASS: every front-end and in-cell layer is identical``. The placement picture of the size breakdown is byte-identical to run 042's.

Figures
-------

Each figure equals run 042's to the last digit that the reports print:

.. list-table::
   :header-rows: 1

   * - figure
     - A0
     - B0
   * - setup at SS / TT / FF (func)
     - +10.5 / +107.5 / +156.3 ps
     - +11.6 / +107.6 / +156.6 ps
   * - hold at SS / TT / FF (func)
     - +8.6 / +10.9 / +7.7 ps
     - +8.6 / +11.0 / +8.0 ps
   * - shift setup at SS, hold at FF
     - +2.56 ns, +7.7 ps
     - +2.56 ns, +8.0 ps
   * - register clock slew at TT, port skew at SS
     - 55.7 ps, 35.3 ps
     - 55.7 ps, 35.3 ps
   * - mean clock arrival, clk_core at SS / TT / FF
     - 388 / 272 / 209 ps
     - the same
   * - mean clock arrival, clk_reg at SS / TT / FF
     - 118 / 81 / 61 ps
     - the same
   * - static drop, VDD / VSS (estimate: typical SRAM views)
     - 2.10% (14.7 mV) / 1.42% (10.0 mV)
     - 2.10% / 1.42%
   * - power, workload at TT (estimate)
     - 103.0 mW
     - 103.1 mW
   * - placed cells, cell area, utilization
     - 76,738, 13,171.3 um2, 51.8%
     - the same
   * - wire, router and DRC markers
     - 921,955 um, 0, 0
     - 922,617 um, 0, 0
   * - synthesized cells
     - 69,411
     - 69,345

``runs/signoff.csv`` is this run's ``--record`` (22 figures for each revision).

.. image:: img/042_final.png

Routed signal and clock wires of A0's final database, drawn from run 042's database; this run's placement picture is byte-identical to run 042's, and no new picture of the routed database was drawn.

Not run
-------

Run 042 and this run were compared by their figures and the placement picture only; run 042's databases were lost with its machine, so no file of the two was compared to the byte. Antenna rules: the kit has none.

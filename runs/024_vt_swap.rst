Threshold-voltage swaps and the held patches, on run 023's ECO database
=======================================================================

This run tries the two repairs for run 023's misses on run 023's own database, not from a clean checkout. A clone of ``a2af394`` (then ``1e7cecb`` by fast-forward) received a copy of run 023's ``build/`` (A0 up to the ECO as run 023 built it), and make was asked for the stages after it: ``make layout`` ran only the final stage and the GDS, since every earlier stage's inputs were unchanged; ``make b0-route b0-gds b0-synth b0-design`` rebuilt B0 from that A0; ``make signoff-full`` and ``make signoff-b0-full`` ran the two sign-off configurations, with the record check of A0 against run 022's ``runs/signoff.csv``. The own scripts were run one by one as listed below. Its figures therefore show what the repairs do to one route, not what a clean run of the current flow gives.

A0: threshold-voltage swaps in the final stage
----------------------------------------------

``flow/vt_swap.tcl`` read the filled database with its SPEF and ran one setup pass and one slew pass::

    before threshold-voltage swaps SS setup wns -7.6 ps tns -9.6 ps
    pass 1: 50 endpoints within 20.0 ps, 159 cells one flavour faster; worst setup 20.0 ps at SS
    slew pass 1: _090429_ AND5x1_ASAP7_75t_R -> AND5x1_ASAP7_75t_L for far_load_2022113/A
    SS setup wns 20.0 ps, SS hold wns 14.5 ps, FF hold wns 4.0 ps

Of the 160 cells, 141 went from R to L and 19 from L to SL. No cell moved and no wire changed. The sign-off run of A0 ended::

    SIGNOFF PASS erg: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

with setup +16.8 ps at SS (run 023: -11.0 ps on the outputs), +112.3 ps at TT and +149.9 ps at FF, shift +5.50 ns, hold +11.7 ps at SS, +9.2 ps at TT and +4.0 ps at FF, no slew or capacitance pin over at any corner (run 023: 323 ps at ``far_load_2022113/A``), clock slew 56.6 ps, port skew 43.1 ps at SS (limit 44.4), DRC with no marker in a judged rule, LVS, 903,336 um of wire, 81,860 placed cells, 106.3 mW and a drop of 1.57% (estimates: typical SRAM views), gatesim 24 of 24, and the record check against run 022's figures. The target check passed 11 of 11 (utilization 53.0%; SLVT 2,062 of 81,860 cells, 2.5%; LVT 7.7%; spares 2.49% within 24.0 um) and the four-state reset simulation of the final netlist passed.

.. image:: img/024_final.png
   :width: 350

B0 with the held patches
------------------------

The landing route held the 136,598 patches of the other nets as well and took three rounds::

    round 1: 66 held at A0's VIA12, 631 left to the router; 25 router VIA12s past their pin; 0 violations
    round 2: 25 more held inside their pins; no VIA12 past its pin; 1 violation at a held landing
    round 3: that landing moved to the pin's next point; no VIA12 past its pin; 0 violations
    landing route: 3 rounds, wiring of 56 nets encoded with 2012 vias

B0's flow timing read +3.6 ps setup and +2.1 ps hold at SS in its one-corner session (run 023: -24.3 ps). ``make b0-xor`` passed: ``XOR PASS: every front-end and in-cell layer is identical``. The sign-off run of B0 ended::

    SIGNOFF PASS erg_b0: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

with its frozen table and the zero-change goals passing (0 cells added, removed, resized or moved; 56 nets routed again), the routing check passing (run 023: one M2 corner spacing at an unheld patch), setup +13.9 ps at SS, +111.2 ps at TT and +150.4 ps at FF, hold +14.6 ps at SS and +3.8 ps at FF, port skew 43.1 ps, DRC with no marker in a judged rule, LVS, equivalence against the B RTL, the B bench's gatesim (24 of 24), 903,923 um of wire and the record check.

What this run does not show
---------------------------

It starts from run 023's ECO database, so it says nothing of the spread between routes; a clean-checkout ``make signoff`` of the current flow has not run. The views were not rebuilt, the scan shift simulation and the B0 target check were not run on this build (run 023 ran them on its own A0 and B0, whose netlists differ from these only in the flavour of 160 cells), and ``signoff run --release`` was not run.

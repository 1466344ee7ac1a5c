Landing clearance, on run 025's A0
==================================

This run tries the repair of run 025's B0 short on run 025's own A0, not from a clean checkout. A clone of ``2ce7c48`` with ``flow/b0_landing.py`` as committed in ``1ef3230`` received a copy of run 025's ``build/`` without its sign-off and view folders, and ``make b0-route b0-gds b0-xor THREADS=10`` rebuilt B0 from run 025's A0: the re-tie, the landing route, extraction and the GDS, and the XOR. A first try with a clearance of 31 nm in every direction found no point inside ``spare_status_nor2_5/Y`` and stopped with ``no landing left inside``; the committed clearance takes the line spacing across the M2 track (18 nm) and the end-to-end spacing along it (31 nm).

The landing route took four rounds, as in run 025::

    round 1: 64 held at A0's VIA12, 633 left to the router; 29 router VIA12s past their pin; 0 violations
    round 2: 29 held inside their pins; 1 VIA12 past its pin; 2 violations at held landings
    round 3: 30 held inside; 1 VIA12 past its pin (spare_loop_2_mux_inv_1/A); 0 violations
    round 4: 31 held inside; no VIA12 past its pin; 0 violations

``spare_loop_0_nand2_7/Y``, the landing of run 025's short, is now held at (54.351, 209.871) um, one M2 track below the point of run 025 and 18 nm across the track from the VIA23 of ``_052785_``. B0's flow timing read +4.0 ps setup and +0.5 ps hold in its one-corner session, and the sequence loops' setup at SS after the ECO was +12.2, +45.4, +70.8 and +53.8 ps from ``seq_carry31`` into bit 31. ``make b0-xor`` passed: ``XOR PASS: every front-end and in-cell layer is identical``.

``signoff run signoff/erg_b0.toml ... --only lvs,frozen,goals -j 4`` on this B0 gave::

    PASS  frozen       10 of 10 items passed, 220 s
    PASS  lvs          7 of 7 items passed, 275 s
    ERROR goals        4 of 8 items passed, 0 s

LVS found no short and no open (run 025: one short at this landing), and the frozen table and the four zero-change goals passed (0 cells added, removed, resized or moved; 56 nets routed again). The four goals that failed are the bench and die-area figures, which a run limited to these checks does not measure; the choice of checks, not the design, failed them, and they passed in run 025's A0 sign-off run on the same RTL, bench and outline.

A second run, ``--only routing -j 4`` with its own ``--out``, ended ``PASS  routing      6 of 6 items passed`` with 904,110 um of wire (no open, short or router marker).

What this run does not show
---------------------------

It starts from run 025's A0 and is not a clean run. B0's whole sign-off run, its ``--release`` run, the B0 target check, reset simulation and scan shift were not run on this B0.

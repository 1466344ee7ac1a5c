ECO swaps and the sign-off run on them
======================================

This run applied the ECO stage of commit ``77961ca`` to the routed database of run 011, rebuilt the final database, GDS and views with ``make layout views`` (8 threads), and ran ``make signoff-full SIGNOFF_RECORD=--record`` (12 threads) and each of the project's own scripts on the result. The sign-off run took 26 minutes.

ECO
---

``flow/eco_plan.tcl`` runs ``repair_timing -setup`` with threshold-voltage swaps only on the routed parasitics and writes the swaps, and ``flow/eco.tcl`` applies them to a fresh copy of the routed database, where every net keeps its wires::

    cells swapped to another flavour 1558
    before SS setup wns -125.4 ps tns -36048.2 ps
    after SS setup wns -105.6 ps tns -12145.8 ps
    after FF hold wns -27.8 ps tns -185.0 ps

Sign-off
--------

The verdict is ``SIGNOFF OPEN erg (not signed off): 20 passed; open: gatesim, power, ir, drc, slack, clocks, electrical, sdc``. Every failed item is on a row of ``signoff/pending``.

=================  ===========  =====================================================================
check              run 012      run 013
=================  ===========  =====================================================================
setup at SS        -125.4 ps    -91.6 ps, 297 of 35,535 endpoints, 7.0 ns in all
hold at SS         -17.0 ps     -17.0 ps (``feed_in[278]`` into ``u_feed_stage1.q[278]_reg``)
hold at FF         -27.8 ps     -27.8 ps (spare flops' scan inputs, 43 endpoints)
setup at TT, FF    +11.6, +57.8  positive at both
electrical slew    38 pins      39 pins over 320 ps at SS, 10 at FF, 6 at TT
port buffers       42 ports     42 ports
port skew          54.6 ps      54.6 ps against 44.4 ps, 2 of 2,227 port registers
clock slew, TT     106.6 ps     106.6 ps against 60 ps, 282 of 17,013 register clock pins
DRC                830 markers  830 markers (707 M6.W.2, 123 V7.M7.EN.1) on 92 of 459 windows
routing            pass         pass, no marker, open or short
lvs, parasitics    pass         pass
gatesim, power,    open (tool)  open (tool)
ir
=================  ===========  =====================================================================

The worst setup path is now a port path::

    eg2_ready -> u_egress.g_port[2].g_active.main[7]_reg/D   -91.6 ps (SS)

Own scripts
-----------

=========================================  ===============================================================
script                                     result on ``build/flow/final.odb`` and ``final.v``
=========================================  ===============================================================
``make own-checks DB=... STAGE=final``     11 of 11 pass: utilization 51.8%, SLVT 5.1%, spares 2.57% within
                                           24.8 um, four carry nets kept; die at 52% 165.7 x 265.1 um
``make reset-x`` (synthesized and final)   every control output known after both resets
``make scan-shift``                        16 chains, 5,147 bits, no mismatch
``make scan-shift-cut``                    the cut chain 0 fails (130 of 257 bits) and the trace names it
``make reset-x-cut``, ``make gds-cut``     both fail on their bad inputs as required
``python3 scripts/check_floorplan.py``     75 of 75 pass, after filler cells were left out of its count
``make ir-estimate``                       0.86% on VDD, 0.96% on VSS (estimate: default activity, typical
                                           SRAM views)
=========================================  ===============================================================

These were run one by one on the built database of this run. ``make signoff`` runs the same list after rebuilding, and was not run from an empty ``build/`` in this session.

Open
----

Setup and hold, the slew and port-buffer items, the clock slew and port skew, and the grid's DRC markers stand in ``signoff/pending`` with their causes. The power grid's via stacks need a rebuild from the floorplan, and hold after routing needs an ECO that can place cells without the router's DRT-1231 stop.

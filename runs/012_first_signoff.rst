First full sign-off run
=======================

This run is ``signoff run signoff/erg.toml --record -j 12`` on the final database and GDS of run 011 built without the ECO's swaps: the routed database with fill, from ``flow/final.tcl`` and ``flow/gds.py`` of commit ``acdb295``, pointed at by ``-D odb=`` and ``-D gds=``. It took 25 minutes and ended::

    SIGNOFF FAIL erg (not signed off): 20 passed; failed: drc, slack, clocks, electrical; open: gatesim, ir, power, sdc

The rows for the four failed checks were added to ``signoff/pending`` while the run went on, so the run did not read them and counts those checks as failed, not open.

An earlier attempt on the database of the first ECO stage was stopped after its lvs, parasitics and electrical checks. The ECO's repair had dropped the wires of every net on a swapped cell::

    fail opens: 4615 of 82613 nets open: _001368_ (u_egress.g_port[0].g_active.main_last_reg/QN on M1 ... does not reach _061430_/A) ...

That stage now plans the swaps in one session and applies them to the routed database in another (run 013).

Results
-------

=================  ========  ==========================================================================
check              verdict   figure or first item
=================  ========  ==========================================================================
lock, design       pass
bench              pass      4.568 cycles per event, idle latency 10 cycles, rated worst 13
coverage           pass      lines 100% (902), branches 100% (332)
mutants            pass      30 of 30, control 20 of 20
size, structure    pass      71,039 synthesized cells
equiv, rtl         pass      compared with ``scan_en`` = 0
crossings          pass      77 crossings, 8 items
gatesim            open      the final netlist fails every run at its first register read (tool row)
placement, macros  pass      83,410 placed cells, utilization 51.8%
grid               pass      spares' supplies connected (their row is removed)
lvs                pass      metal and vias traced to every cell pin, no open or short
routing            pass      no router marker, 862,275 um of wire, 1,021,745 vias
parasitics         pass      every loaded net extracted
slack              fail      setup -125.4 ps at SS (1,078 endpoints), hold -17.0 ps at SS, -27.8 ps at FF
clocks             fail      port skew 54.6 ps against 44.4 ps, register clock slew 106.6 ps at TT
electrical         fail      38 pins over the 320 ps slew limit at SS, 42 ports without a buffer
sdc                open      scan ports without a budget in the locked limits (rows from issue 2 on)
power, ir          open      no activity, since the workload fails on the final netlist (tool rows)
drc                fail      707 M6.W.2 and 123 V7.M7.EN.1 on 92 of 459 windows, none in stock blocks
goals              pass      event interval 4.568 (at most 5), report latency 10 (at most 11)
=================  ========  ==========================================================================

Notes
-----

The DRC markers sit at the power grid's stacked vias from the M5 straps up to the M8 mesh, whose via arrays leave M6 and M7 landing pads wider than the deck allows. The sign-off notes for ASAP7 give a cut pitch for the M6 to M7 and M8 to M9 connections, and the grid script needs arrays of limited size on that stack. The grid is built before placement, so the fix costs a whole new pass.

The workload could not be simulated on the final netlist, so the sign-off measured no power and no static drop. ``make ir-estimate`` on the same database, with default activity and 2 mW for each SRAM, gave 0.86% on VDD and 0.96% on VSS (an estimate, resting on typical SRAM views). ``make reset-x`` on the final netlist passed, and ``make scan-shift`` shifted every chain of the final netlist.

This run recorded its figures in ``runs/signoff.csv``, which run 013 then renewed.

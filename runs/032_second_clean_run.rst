Run 032: second clean run of release 1.1
========================================

Run 032 is ``make signoff THREADS=10 SIGNOFF_THREADS=6 SIGNOFF_RECORD=--record`` on a clean clone of commit ``752248b`` with an empty ``build/`` and ``HOME``, started after run 031 stopped. This record was written while the run was in its ECO; what follows is what it had reached.

Stages
------

==========================================  ==================  ==================
figure                                      run 031 (42e58d8)   run 032 (752248b)
==========================================  ==================  ==================
clock tree: placed cells                    76,566              76,614
clock tree: hold buffers                    843                 891 (87.0 um2)
  on logic, scan inputs, data inputs        694, 81, 68         712, 111, 68
clock tree: utilization                     51.9%               51.9%
clock tree: setup at SS, hold at FF         -7.5, +6.8 ps       -7.5, +5.1 ps
clock tree: port registers from mean        45.6 ps at SS       45.6 ps at SS
global route: setup at SS, hold at FF       -31.9, -14.4 ps     -33.8, -11.4 ps
global route: port registers from mean      59.2 ps             54.3 ps
detailed route: wire                        914,175 um          914,151 um
detailed route: setup at SS                 -45.7 ps            -34.6 ps
detailed route: hold at SS, FF              +1.5, -10.0 ps      -16.4, -10.6 ps
detailed route: violations, run time        0, 46 min           0, 44 min
==========================================  ==================  ==================

The scan links carry ``BUFx2`` in run 032 (``f198cbb``), so it has 48 more hold buffers after the tree than run 031. From the detailed route on, the SDC is read after the extracted parasitics (``833ed71``), so the port budgets count from the register that sign-off picks; setup at SS after the detailed route then reads -34.6 ps against -45.7 ps, and hold at SS -16.4 ps against +1.5 ps.

ECO
---

The ECO delayed 178 clock gates and added 52 far-load buffers, and its repair reached +20.0 ps of setup at SS before its hold passes; 523 cells were added, 145 resized and 43 swapped to another flavour. The signal nets of the 514 unchanged cells within two sites of a changed cell in their row (1,431 nets) were routed again with the 1,338 nets of the changed cells. The incremental route still stopped in its first round on a scan-enable pin without access:

::

    eco round 1: u_ingress.g_body\[3\].body_high\[73\]_reg/SE without access

That flop was run 031's second such pin. In the routed database it abuts ``place10592`` (a ``BUFx2``) on one side and a lane's select register on the other, and its scan-enable net (58 pins) is driven by a slew buffer. Its signal nets were among those routed again, but its gated clock net was not, while the rounds of the make rule, which cleared the same pin in run 031, route every net of the listed cell again, its clock net included. Cells in the rows above and below are not looked at either. The cause is therefore not settled: the neighbour reroute of ``752248b`` did not prevent the stop, and the make rule's further rounds were still running when this record was written. Round 2, with that flop listed, stopped later in the route on another pin, ``g_lane\[0\].u_lane.build_target_bytes\[10\]_reg/D``, and the run was stopped in round 3.

Whole route after the ECO
-------------------------

On run 032's routed database, the ECO was then run once with every signal and clock wire removed after its repair (74,903 nets), so that the whole design was routed again on its guides (a scratch change to ``flow/eco.tcl``, not committed). The route ended with no violation and no pin without access, in 40 minutes at ``THREADS=12`` (peak 39.8 GB), with 916,679 um of wire, but it lost what the repair had gained:

::

    repaired SS setup wns 20.0 ps tns 0.0 ps
    after SS setup wns -44.7 ps tns -258.0 ps
    after SS hold wns -2.1 ps tns -6.3 ps
    after FF hold wns -5.2 ps tns -8.4 ps

Release 1.0's ECO ended at +11.1 ps of setup and +14.4 and +5.9 ps of hold (run 027). A whole route therefore needs a repair after it, on its own parasitics, and that repair's route meets the same pin access as before. The ECO's pin access stays open.


Run 034: release 1.1 candidate, clean-checkout run of A0 and B0
===============================================================

This run is ``make signoff THREADS=10 SIGNOFF_THREADS=6 SIGNOFF_RECORD=--record`` on a clean clone of commit ``84f052d``. It started with an empty ``build/`` and an empty ``HOME`` at 00:53 and was not stopped or resumed. No commit came into its checkout while it ran. It is the first run of the release 1.1 flow to pass the ECO. It ended after 228 minutes with exit status 2, because both sign-off runs failed on slack: A0 and B0 miss setup at SS by about 7 ps and hold at FF by about 2 ps. It is therefore not release 1.1, and no ``--release`` run was made.

A first start of the same flow files (``e47a999``, whose ECO still retried in one session) was given ``SIGNOFF_RECORD="--record --release"``. The sign-off command refuses that pair (``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own``, seen in a 90-second trial on run 027's build). That start was therefore stopped in its detailed route and this run started in its place. Its clock tree and global route reports are this run's to the last digit.

Verdicts
--------

::

    SIGNOFF FAIL erg (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL erg_b0 (not signed off): 27 passed; failed: slack, electrical; not applicable: antenna, rebuilt, levels, faults, record

The failed items::

    erg     setup/func/SS: -0.007243 ns, eg2_ready to u_egress.g_port[0].g_active.g_entry[1].wait_start_reg/D; 2 of 39427 endpoints miss
    erg     hold/func/FF and hold/shift/FF: -0.002142 ns, feed_in[269] to u_feed_stage1.q[269]_reg/D; 2 of 39350 endpoints miss
    erg_b0  setup/func/SS: -0.007323 ns, the same path; hold/func/FF and hold/shift/FF: -0.0024 ns, the same path
    erg_b0  slew/func/SS and slew/shift/SS: spare_status_nor2_6/B 0.3298 ns (at most 0.32), on the status flag's re-tied spares

Flow
----

==========================================  ==================  ==================
figure                                      run 027 (1.0)       run 034 (1.1)
==========================================  ==================  ==================
clock tree: placed cells                    81,021              76,642
clock tree: hold buffers                    4,676               907 (88.7 um2)
  on logic, scan inputs, data inputs        1,580, 2,398, 696   661, 116, 130
clock tree: utilization                     52.8%               51.9%
clock tree: setup at SS, hold at FF         -5.8, +3.1 ps       -0.7, +5.2 ps
clock tree: port registers from mean        not reported        34.0 ps at SS
global route: overflow, guides              0, 1,061,895 um     0, 1,071,951 um
global route: setup at SS, hold at FF       -43.7, -17.7 ps     -31.4, -8.1 ps
global route: port registers from mean      not reported        41.5 ps at SS
detailed route: wire, violations            901,498 um, 0       915,466 um, 0
detailed route: run time, peak memory       68 min, 37.2 GB     44 min, 35.8 GB
detailed route: setup at SS                 -42.2 ps            -42.7 ps
detailed route: hold at SS, FF              -3.6, -21.9 ps      -22.3, -11.6 ps
ECO: gate skew, far-load buffers            125, 37             200, 54
ECO: cells added, resized, swapped          764, 217, 70        549, 130, 48
ECO: repair's own estimate at SS            +20.0 ps            +20.1 ps
ECO: route                                  two make rounds     four sessions (below), 918,075 um
ECO: setup at SS after the route            +11.1 ps            -42.2 ps
ECO: hold at SS, FF after the route         +14.4, +5.9 ps      +1.3, -2.0 ps
final: threshold-voltage swaps              300                 139
final: setup at SS                          +20.1 ps            -6.6 ps (two endpoints)
final: hold at FF                           +5.0 ps             -2.0 ps (one endpoint)
final: port registers from mean             44.0 ps (sign-off)  39.2 ps at SS (flow)
final: placed cells                         81,785              77,191
final: utilization                          53.0%               52.0%
==========================================  ==================  ==================

The clock tree stage now starts and ends each scan chain on the flop nearest the mean clock arrival among its first and last 16 (``e47a999``). Chain 0 had ended on ``spare_grid_0_0_sdfh_1``, and now ends on ``spare_grid_0_1_sdfh_7``, 29.3 ps from the mean. Every chain end is now within 30.5 ps of the mean at SS and FF (``cts_scan_chains.txt``). The port registers' distance from the mean after the tree fell from 40.3 ps (run 032 with the SRAM clock repeater) to 34.0 ps, and after global route from 44.8 to 41.5 ps. Its furthest register is now an ingress port register, ``u_ingress.port_data[4]_reg`` after the tree and ``port_data[10]_reg`` after global route.

ECO
---

The ECO's repair delayed 200 clock gates and buffered 54 far loads, and reached +20.1 ps at SS in its own estimate. It added 549 cells and resized 130. The nets of the changed cells (1,361) and of their 488 unchanged neighbours (1,424) were routed again. Its detailed route then ran in sessions of its own (``cc86f5a``, tried in run 033), each on the database written after the incremental global route::

    detailed route attempt 1 stopped after 435 s: u_session.g_bank\[0\].u_bank.queue_row\[31\]_reg/D without access
    detailed route attempt 2 stopped after 1725 s: g_lane\[1\].u_lane.tail\[7\]_reg/SI without access
    detailed route attempt 3 stopped after 1749 s: g_lane\[0\].u_lane.head\[61\]_reg/D without access
    detailed route attempt 4 routed in 2171 s

Attempt 1 stopped in the first iteration, and attempts 2 and 3 in the third. Each stopped pin passed in the next attempt once its cell's nets were routed again. The ECO took 1 hour 46 minutes, with each attempt at eight threads beside the repair's session (peak 36.3 GB for the attempt). The first iteration of attempts 2 to 4 ended with 11,894 to 12,132 violations, against 5,151 in release 1.0's ECO.

All three stopped pins are SDFHx1 data or scan inputs, as were the five of runs 031 and 032. In each case the net's wiring reaches the pin in another global-routing cell than the pin's preferred access point. ``tail[7]_reg/SI`` is an example: a VIA23 at x = 64.917 um, then M2 to the access point at 64.989 um, across the cell boundary at 64.980 um. A list of every routed net whose wiring reaches an SDFH data, scan or scan-enable pin outside the cell of its preferred access point was tried on run 032's ECO database (run 033's scratch script, not committed). It gave 12,868 landings on 2,656 nets. It held three of the four stopped pins that run 032's database has, but not ``g_lane[0].u_lane.tail[52]_reg/SE``. It was not tried as a reroute list.

Timing after the ECO
--------------------

The route took setup at SS from the repair's estimate of +20.1 ps to -42.2 ps (five endpoints, -86.8 ps in all), where release 1.0's ECO kept +11.1 ps. The two worst paths start at ``g_lane[1].u_lane.out_tag[2]_reg`` and run through ``far_load_117136``, a far-load buffer that the ECO placed. It drives 106 loads (88.6 fF, 101.5 ps slew), and the ``INVx2`` behind it takes 118.7 ps. They end at ``u_egress.g_port[1].g_active.g_entry[0]`` and ``g_entry[1].wait_start_reg``, the registers of release 1.1's start rule. The repair timed that buffer's new net without wires. The final stage's threshold-voltage swaps (139 cells one flavour faster) brought setup at SS to -6.6 ps. Two endpoints remain, from the input ``eg2_ready`` into ``u_egress.g_port[0].g_active.g_entry[1].wait_start_reg`` (-6.6 ps) and ``g_entry[0].wait_start_reg`` (-4.2 ps). Every cell on those paths is already SLVT. Both registers are clocked 20.9 ps before the mean at SS, and the input's budget counts from the mean. Hold at FF is -2.0 ps on ``feed_in[269]`` into ``u_feed_stage1.q[269]_reg``, which is clocked 11.9 ps after the mean at FF.

In the flow's timing on the final database, the port registers lie within 39.2 ps of the mean at SS. The earliest are egress port 0's entry 1 session registers, and the latest are the feed stage 2 registers at +33.8 ps, against the limit of 44.4.

Size
----

``scripts/size_breakdown.py`` on the final database (``--base`` the routed database) gives 77,191 placed cells and 13,271 um2. With 219 um2 of taps and the macros, they fill 52.0% of the 42,115 um2 core, against 81,785 cells and 53.0% in run 027. The units hold 63,170 cells, the clock tree 2,274, the hold buffers of the tree 907, the ECO 549, the timing repair 6,096, the port buffers 1,757 and the spares 2,438. The hold buffers by endpoint class are logic 661 + 175, scan inputs 116 + 64 and register data inputs 130 + 37 (clock tree stage + ECO), 1,183 in all, against 5,266 in run 027. The lanes with their dispatch and egress shares hold 9,720, 9,212, 9,030 and 8,986 cells. The placement picture by unit is ``img/034_placement.png`` and the routed wires are ``img/034_final.png``.

Repeatability
-------------

No earlier run of commit ``84f052d`` exists. The stopped first start (``e47a999``) had the same files for every stage up to the ECO, and its clock tree and global route reports are this run's to the last digit. Its detailed route was stopped, so nothing later can be compared.

Sign-off figures
----------------

================================  =========================  =========================  =========================
figure                            A0, run 027 (1.0)          A0, run 034                B0, run 034
================================  =========================  =========================  =========================
setup at SS, TT, FF               +18.7, +109.9, +164.4 ps   -7.2, +108.3, +163.9 ps    -7.3, +108.5, +163.7 ps
hold at SS, TT, FF                +10.5, +12.4, +5.0 ps      +0.6, +1.9, -2.1 ps        +0.6, +2.1, -2.4 ps
shift setup at SS                 +5.51 ns                   +5.51 ns                   +5.51 ns
port skew at SS (limit 44.4)      44.0 ps                    39.2 ps                    39.2 ps
clock slew at TT (limit 60)       57.2 ps                    59.8 ps                    59.8 ps
placed cells, utilization         81,785, 53.0%              77,191, 52.0%              77,191, 52.0%
wire, router and DRC markers      903,517 um, 0, 0           918,076 um, 0, 0           918,569 um, 0, 0
power, IR drop (estimates)        106.3 mW, 1.60%            103.9 mW, 2.14%            103.9 mW, 2.14%
bench: rate, latency              4.535, 10 idle, 11 rated   4.500, 10 idle, 10 rated   the same on the B bench
bench: chained-session latency    not measured               10 cycles (goal 11)        the same
gatesim, coverage, mutants        24/24, 100%, 100%          24/24, 100%, 100%          24/24, 100%, 100%
================================  =========================  =========================  =========================

The worst setup path at SS runs from the input ``eg2_ready`` (input delay 445 ps after the launch reference, ``u_ingress.slot_expected[11]_reg``) through ten SLVT cells into ``u_egress.g_port[0].g_active.g_entry[1].wait_start_reg``. The worst hold path at FF runs from ``feed_in[269]`` through one ``BUFx2`` into ``u_feed_stage1.q[269]_reg``. Both are the same in B0. The clock slew at TT rose from 57.2 to 59.8 ps against the limit of 60, and the IR drop from 1.60% to 2.14% against 2.5%. Both pass with little room, and the cause of either rise was not looked into. B0's wrap loops keep +46.0 ps and more at SS on extracted parasitics in the flow's timing (``b0_loop_timing.txt``), and its STATUS read path +95.3 ps. B0's landing route took three rounds and left no VIA12 past its pin.

Own scripts
-----------

Inside make: the target checks on A0 (11 of 11: utilization 52.0%, SLVT 1.9% and LVT 7.5%, spares 2.57% in 46 complete clusters with every core point within 24.0 um, carry nets 2.3 to 3.2 um) and on B0 (12 of 12); the floorplan and scan check (75 of 75); the four-state reset simulation on the synthesized, final and B0 netlists, with its bad input failing; scan shift through all 16 chains of A0 and of B0, with its bad input failing at the cut chain; ``make ir-estimate`` (1.50% on VDD, 1.15% on VSS); and the layout XOR of A0 and B0 (``XOR PASS: every front-end and in-cell layer is identical``).

What this record does not show
------------------------------

No ``--release`` run was made, since neither revision passes. The run's ``--record`` wrote its figures to ``runs/signoff.csv`` in its own checkout. That file was not committed, so the record stays release 1.0's. The SRAMs have only typical views, so every SRAM arc, the power and the IR drop are estimates. Of the sign-off command's path reports, only the worst setup path at SS and the worst hold path at FF were read.

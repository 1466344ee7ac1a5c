Run 031: first clean run of release 1.1
=======================================

Run 031 is ``make signoff THREADS=10 SIGNOFF_THREADS=6 SIGNOFF_RECORD=--record`` on a clean clone of commit ``42e58d8`` (the release 1.1 RTL of run 028 and the clock tree stage of run 030 as it stood then), with an empty ``build/`` and ``HOME``. It was stopped during its fourth ECO round, because the ECO's incremental route had stopped three times on a pin without access, and the flow was changed before a new run (run 032).

Stages
------

Against the same stages of run 027 (release 1.0, ``THREADS=10``):

====================================  ==================  ==================
figure                                run 027             run 031
====================================  ==================  ==================
synthesis: cells, flops               69,727, 18,455      69,303, 18,231
placement: setup at SS                -7.1 ps             +1.9 ps
clock tree: placed cells              81,021              76,566
clock tree: hold buffers              4,676               843
  on logic                            1,580               694
  on scan inputs                      2,398               81
  on register data inputs             696                 68
clock tree: utilization               52.8%               51.9%
clock tree: setup at SS, hold at FF   -5.8, +3.1 ps       -7.5, +6.8 ps
clock tree: port registers from mean  not reported        45.6 ps at SS
global route: setup at SS, hold at FF -43.7, -17.7 ps     -31.9, -14.4 ps
global route: port registers          56.6 ps             59.2 ps
detailed route: wire                  901,498 um          914,175 um
detailed route: setup at SS           -42.2 ps            -45.7 ps
detailed route: hold at SS, FF        -3.6, -21.9 ps      +1.5, -10.0 ps
detailed route: run time              76 min              46 min
====================================  ==================  ==================

Detailed routing ended with no router violation and no antenna violation. The wire grew by 1.4%, since register leaves now reach gate nets up to 30 um away, or further for the leftover leaves. The port registers' distance from the mean is the flow's estimate at each stage; in run 027 the global-route estimate of 56.6 ps became 44.0 ps at sign-off, so these figures do not give the sign-off margin, but the feed stage 2 registers were the furthest at both stages and need a look.

ECO
---

The ECO's repair on the extracted parasitics delayed 202 clock gates (125 in run 027) and added 53 far-load buffers (37), and reached +14.8 ps of setup at SS with hold at -15.1 ps before its hold passes; 489 cells were added, 104 resized and 30 swapped to another flavour, and 1,166 nets were routed again. Its incremental detailed route then stopped in its first iteration on a scan flop's scan-enable pin without an access point, in each of three rounds, on a different flop each time:

::

    eco round 1: u_session.g_bank\[0\].u_bank.g_result\[1\].entry\[66\]_reg/SE without access
    eco round 2: u_ingress.g_body\[3\].body_high\[73\]_reg/SE without access
    eco round 3: g_lane\[0\].u_lane.tail\[52\]_reg/SE without access

Each round runs the whole ECO again with the listed pin's cell routed anew, about 15 to 20 minutes. Release 1.0's ECO also needed three rounds (run 027). The router keeps an unchanged cell's pin access from the detailed route, and a new or resized cell placed beside it can leave that access point illegal. From commit ``752248b`` on, the ECO routes again the signal nets of every unchanged cell within two sites of a new or resized cell in its row (536 cells and 1,735 nets for 560 changed cells in a trial on this run's routed database), so that the router finds their access anew before it starts.

Not reached
-----------

The final stage, the GDS, B0, the views, both sign-off runs and the own scripts were not reached. Run 031's clock tree stage also kept the kit's delay cells on scan links, which the floorplan check does not follow; commit ``f198cbb`` (in ``74eac4b``) puts ``BUFx2`` there.

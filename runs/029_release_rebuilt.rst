Run 029: release 1.0 rebuilt on another machine
===============================================

Run 029 is a ``make signoff THREADS=10`` of commit ``dea67d9`` (release 1.0 with its record) on a clean checkout with an empty ``build/`` and ``HOME`` and the locked limits beside it, on another machine of the same kind. Its logs are not kept in this repository; the figures below are those reported from it.

It ran for five hours and exited with an error. Both sign-off runs passed, with the lock and record checks applied (``SIGNOFF PASS erg: 29 passed``, ``SIGNOFF PASS erg_b0: 30 passed``), and so did the layout XOR, the scan shift of A0 and B0 and the four-state reset simulations. The project's target check failed on A0 and on B0, and the floorplan check failed on A0:

::

    FAIL utilization: 53.0% (13896 um2 of cells with taps and spares, 8427 um2 of macros, core 42115 um2), target 52% within one point
    FAIL utilization: 53.0% of the core, range 42 to 53%

The utilization was 53.006%. The route differed from run 027's from the detailed route on, although the commit and thread count were the same:

=============================================  ============  ============
figure                                         run 027       run 029
=============================================  ============  ============
wire length before the ECO                     901,498 um    901,547 um
hold buffers added by the ECO                  590           713
threshold-voltage swaps of the final stage     300           251
placed cells                                   81,785        81,899
A0 setup at SS                                 +18.7 ps      +15.1 ps
B0 setup at SS (wrap loop 0)                   +12.2 ps      +9.3 ps
hold at FF                                     +5.0 ps       +4.5 ps
port skew                                      44.0 ps       40.5 ps
clock slew at TT                               57.2 ps       58.4 ps
power                                          106.3 mW      106.4 mW
static drop                                    1.60%         1.59%
=============================================  ============  ============

The route therefore repeats at a fixed thread count on one machine (runs 022, 025 and 027 routed alike here, run 023 being the one exception), but not across machines, and release 1.0's utilization sits on the edge of its band, where a different route crosses it. A different route moved setup by about 4 ps, hold at FF by 0.5 ps, port skew by 3.5 ps and utilization by 0.006 points (114 cells). Release 1.1 is to bring utilization to 52% with room on both sides by removing causes of cell area, the hold buffers first (run 030).

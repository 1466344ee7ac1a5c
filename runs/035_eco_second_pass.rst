Run 035: a second ECO pass on run 034's routed ECO database
===========================================================

Run 034's ECO route took setup at SS from its repair's estimate of +20.1 ps to -42.2 ps and left -2.0 ps of hold at FF. The final stage's threshold-voltage swaps brought setup to -6.6 ps. This run repeats the ECO's repair on run 034's routed ECO database and its extracted parasitics, in a scratch folder beside run 034's build. The first trial used run 034's ``flow/eco.tcl`` (``84f052d``) at four threads, given ``route/eco.odb`` and ``route/eco.spef`` in place of the detailed route's.

Repair
------

::

    before SS setup wns -42.2 ps tns -86.8 ps
    before FF hold wns -2.0 ps tns -2.1 ps
    clock gates delayed by 3 buffers, 3 buffers at far loads
    repaired SS setup wns 20.5 ps tns 0.0 ps
    repaired FF hold wns -15.1 ps tns -17.2 ps      (before the hold repair, which inserted 45 hold buffers)
    neighbours of changed cells 57, their signal nets routed again 156
    cells added 55, removed 0, resized 12, swapped to another flavour 5, moved 0, nets routed again 141

The setup repair found 27 endpoints and resized 21 cells (6 up, 15 to a faster flavour). The hold repair then inserted 45 buffers and found no hold miss left. This second repair changes about a tenth of what the first one did (549 cells added and 130 resized in run 034), so its route has far less to move.

Route
-----

In the first trial, the first route session stopped in its first iteration on ``u_reg_port.reg_ack_reg/SE`` (DRT-1231), the same kind of stop as in runs 031 to 034. The session after it was killed by the machine's out-of-memory killer, since it had been given the lowest priority beside run 034's two sign-off runs.

Once run 034 had ended, the pass was run again with the committed flow (``bc7a2ba``, ``ECO_PASS=2``, ten threads, route sessions at eight). The working copies of run 034's ``route/eco.odb`` and ``eco.spef`` were in a scratch folder. The repair came out as above. The route then ran as follows::

    detailed route attempt 1 stopped after 438 s: u_reg_port.reg_ack_reg/SE without access
    detailed route attempt 2 routed in 1694 s
    after SS setup wns -9.7 ps tns -40.6 ps
    after SS hold wns 7.5 ps tns 0.0 ps
    after FF setup wns 165.1 ps tns 0.0 ps
    after FF hold wns 7.6 ps tns 0.0 ps

The first iteration of the second attempt ended with 1,398 violations, against 11,894 to 12,132 in the first pass, and the wire came to 918,340 um. The final stage on that database (``flow/final.tcl``, in the same folder) swapped 70 cells one flavour faster and ended at::

    SS setup wns -10.0 ps tns -16.2 ps
    SS hold wns 7.5 ps tns 0.0 ps
    FF hold wns 7.6 ps tns 0.0 ps

The second pass closes hold at both corners, with 7.5 ps of room. It does not close setup at SS. The two endpoints that remain are run 034's: ``eg2_ready`` into ``u_egress.g_port[0].g_active.g_entry[1].wait_start_reg`` (-10.0 ps) and ``g_entry[0].wait_start_reg`` (-6.3 ps). Every cell on the path is already SLVT. The data path from the port takes 298 ps after the input delay of 445 ps, which counts from the mean clock arrival, and the capture register is clocked 20.9 ps before the mean. Sizing cannot close this path. The remaining ways are clocking those registers later within the port room (they sit 20.9 ps before the mean, against a limit of 44.4) or a shorter path from ``eg{p}_ready`` in the RTL. Neither was tried. The sign-off command was not run on this database.

Kept
----

``flow/eco.tcl`` takes ``ECO_PASS=2`` to start from ``route/eco.odb`` and ``route/eco.spef`` and append to the ECO's summary. The make rule runs that pass when any ``after`` line of the first pass shows negative slack, each pass with its own route sessions and rounds. The rule was run with a stand-in for openroad in a scratch folder. A first pass with negative slack led to a second pass, whose first round stopped on a named pin. That pin was listed and the second round ended the stage. A first pass without negative slack ended the stage with no second pass. In the second trial it ran on run 034's database as described above. No clean run has used it yet.

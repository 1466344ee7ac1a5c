Run 035: a second ECO pass on run 034's routed ECO database
===========================================================

Run 034's ECO route took setup at SS from its repair's estimate of +20.1 ps to -42.2 ps and left -2.0 ps of hold at FF. The final stage's threshold-voltage swaps brought setup to -6.6 ps. This run repeats the ECO's repair on run 034's routed ECO database and its extracted parasitics, in a scratch folder beside run 034's build. It uses run 034's ``flow/eco.tcl`` (``84f052d``), given ``route/eco.odb`` and ``route/eco.spef`` in place of the detailed route's, at four threads.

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

The first route session stopped in its first iteration on ``u_reg_port.reg_ack_reg/SE`` (DRT-1231), the same kind of stop as in runs 031 to 034. The session after it was killed by the machine's out-of-memory killer. It had been given the lowest priority beside run 034's two sign-off runs, which then held about 20 GB. So the second pass's route and its timing after the route are not known. What the second pass gains therefore rests on the repair's own estimate, which run 034 showed can be 62 ps too good at SS after a large change.

Kept
----

``flow/eco.tcl`` takes ``ECO_PASS=2`` to start from ``route/eco.odb`` and ``route/eco.spef`` and append to the ECO's summary. The make rule runs that pass when any ``after`` line of the first pass shows negative slack, each pass with its own route sessions and rounds. The rule was run with a stand-in for openroad in a scratch folder. A first pass with negative slack led to a second pass, whose first round stopped on a named pin. That pin was listed and the second round ended the stage. A first pass without negative slack ended the stage with no second pass. No clean run has used it yet.

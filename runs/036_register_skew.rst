Run 036: useful skew on the registers that an input reaches short of its budget
================================================================================

Runs 034 and 035 left setup at SS short on the start rule's ``wait_start`` registers of egress port 0, by 7.2 ps in run 034's sign-off and 10.0 ps after run 035's second ECO pass, on paths from ``eg2_ready`` whose cells are all SLVT. Each of those registers is clocked 20.9 ps before the mean, and the input's budget counts from the mean. This run adds ``register_skew`` to the ECO's repair (``flow/eco_repair.tcl``). Each register whose worst setup path at SS starts at an input port and has less than 10 ps of slack is clocked later through one ``BUFx4f`` ahead of its clock pin, on three conditions:

- its own paths keep 40 ps after the buffer's delay;
- its hold paths at FF keep 10 ps after that delay;
- it stays within the port room of 32 ps after the mean.

The step was tried as another second ECO pass on run 035's database, in the same scratch folder, with ``ECO_PASS=2`` at ten threads. A first try stopped in the repair with a crash in ``sta::Properties::getProperty``, because it read the timing paths found before its first insertion. The step now takes its candidates, as cells, before any buffer goes in.

Repair
------

::

    clock gates delayed by 11 buffers, registers by 7, 2 buffers at far loads
    repaired SS setup wns 20.4 ps tns 0.0 ps
    repaired FF hold wns 4.8 ps tns 0.0 ps          (before the hold repair, which inserted 16 buffers)
    cells added 36, removed 0, resized 0, swapped to another flavour 1, moved 0, nets routed again 69

The seven registers that it clocked later are the ``wait_start`` registers of egress port 0 (both entries, -9.7 and -6.0 ps from the port), port 1 (both), port 2 (entry 1) and port 3 (both, +1.5 to +7.9 ps). Their own paths kept 95.8 ps or more, and their hold at FF 35.0 ps or more.

Route and final stage
---------------------

::

    detailed route attempt 1 routed in 1625 s
    after SS setup wns -12.7 ps tns -54.1 ps
    after SS hold wns 9.4 ps tns 0.0 ps
    after FF hold wns 6.6 ps tns 0.0 ps

The route passed in its first session with 440 violations after the first iteration and 918,496 um of wire. The final stage was not run on it.

The step did what it was meant to do, but the result is worse, and the step was not committed:

- The capture clock of ``u_egress.g_port[0].g_active.g_entry[1].wait_start_reg`` came 23.0 ps later (361.8 ps against 338.8 at SS).
- The same repair's hold pass then put ``hold17568`` (a ``BUFx2``) on the input ``eg1_ready`` ahead of its port buffer. It did so for the hold of ``u_egress.g_port[1].g_active.finish_pulse_reg``, a register that the step had not moved, which keeps 28.9 ps of hold at FF with the buffer.
- That buffer lies on every path from ``eg1_ready``. It adds 36.1 ps to the path into port 0's ``wait_start_reg``, which is now the worst at -12.7 ps, against -9.7 ps before this pass. Nine endpoints miss, by 54.1 ps in all.

The next attempt is therefore to keep the hold repair's delay off the shared input net, on the branch of the register that needs it. Another way is to leave out of the hold repair the inputs whose setup paths have less room than the buffer takes.

The sign-off command was not run on this database, and no clean run has used the step yet.

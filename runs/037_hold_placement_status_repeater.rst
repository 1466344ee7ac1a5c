Run 037: hold buffers kept off shared inputs, and the status event repeated in B0
================================================================================

Two scratch trials before run 038, each on an earlier run's database in a folder of its own. Neither is a clean run, and the sign-off command was not run on either.

ECO: hold repair that keeps setup room
--------------------------------------

The working tree of ``ebe286b`` (the register skew step of run 036, and each hold repair first with ``-setup_margin 40``, then a plain one for what is left) ran the second ECO pass on run 035's routed database, with ``ECO_PASS=2`` at eight threads. ``reports/eco_timing.txt`` of that trial:

::

    clock gates delayed by 11 buffers, registers by 7, 2 buffers at far loads
    repaired SS setup wns 20.4 ps tns 0.0 ps
    repaired FF hold wns 4.8 ps tns 0.0 ps
    held SS setup wns 20.4 ps tns 0.0 ps
    held SS hold wns 8.7 ps tns 0.0 ps
    held FF hold wns 8.0 ps tns 0.0 ps
    cells added 36, removed 0, resized 0, swapped to another flavour 1, moved 0, nets routed again 69

The first hold repair fixed all 16 endpoints, and the later repairs found none. The 16 new ``BUFx2`` were listed from ``route/eco_pre.odb`` by their input nets:

- none is on an ``eg*_ready`` net, where run 036 put ``hold17568`` for ``u_egress.g_port[1].g_active.finish_pulse_reg``;
- the one for egress port 1 sits on the register's own branch (``rebuffer16003/Y`` to ``u_egress.g_port[1].g_active.start_pulse_reg/D``);
- eight are on ``in_data`` and ``feed_in`` inputs, ahead of the chains of the tree stage's hold buffers, and the other seven on register outputs of the session banks.

The seven ``register_skew`` buffers are the same as in run 036. The route of this trial was stopped in its first session, to free the memory for run 038, so the routed setup of this repair is not known from this trial. Run 038 carries the same repair.

B0: the status event through two spare inverters
------------------------------------------------

The working tree of ``985aa4f`` ran ``flow/b0_eco.tcl`` on run 034's A0 (``rel11`` build), first without and then with ``B0_ROUTE=1``, at four threads:

::

    status: u_ctrl.dead_subscription_event is driven 94.9 um from the cluster, repeated at the midpoint
    cluster of spare_grid_1_4_tie, 9.1 um from the anchor
    status: next value and read data bit 3 equal the B logic on 512 patterns
    change status: 8 spare cells (spare_status_sdfh_7 spare_grid_1_4_inv_7 spare_grid_1_4_inv_6 ...)
    landing route: 5 rounds, wiring of 59 nets encoded with 2033 vias

In an OpenROAD session on that B0's final database and its extracted parasitics, at SS:

- the slew at ``spare_status_nor2_6/B`` is 179.5 ps, against 329.8 ps in run 034's B0 sign-off run;
- the slew at the first repeater's input, ``spare_grid_1_4_inv_7/A``, is 134.4 ps;
- the flag's next value reaches ``spare_status_sdfh_7/D`` with 124.4 ps of setup slack.

The landing route of 59 touched nets and 792 pins left 17, 2, 1, 1 and 0 of the router's VIA12s past their pins in its five rounds, and so passed in the last round that the stage then allowed. ``c7d1cf8`` raises the limit to eight rounds. The layout XOR was not run on this trial.

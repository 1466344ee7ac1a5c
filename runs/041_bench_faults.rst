Run 041: bench, lane counts and shift constraints for the four faults
=====================================================================

The testbench of commit ``a4a6634`` on the mended RTL, on the B RTL, on the RTL of ``60c00fe`` (release 1.1) and on three- and five-lane copies of the top, and the flow's constraint check in shift mode on the global placement of ``a4a6634``. The layout of the mended RTL is run 040.

Faults and fixes
----------------

A ``CLEAR_LOST`` or ``STATUS`` write performed after a core reset erased that reset's loss report, because ``erg_ctrl`` performs an access held through the reset once the reset has copied its entries, and the clear took every entry and both status bits. A flag set while the core reset is high and cleared by a ``STATUS`` read now blocks those clears until the host has read ``STATUS`` after the reset. The interface document gives the host's procedure, and the power-up sequence reads ``STATUS`` before its ``CLEAR_LOST``.

With the buy report dropped, the sell report was numbered in the same cycle as the buy firm's two drop copies, and dispatch, which took two messages a cycle in rotating bank order, could leave it for the next cycle (12 cycles). Dispatch now takes reports ahead of drop copies, from the kind of each bank's next head.

``in_ready`` was a flop cleared by the first reset edge, so it was high in the cycle before that edge, and a beat offered then went into the port register being cleared. It is now the flop masked by the synchronized reset.

Shift mode held ``scan_en`` at 1 by case analysis at the port, which reached the clock gates' SE pins, where OpenSTA then passed no clock edge, so every gated register was untimed. The case is now set on the scan flops' SE pins, ``scan_en`` is timed at the gates with the port budget, and ``flow/checks.tcl`` checks unconstrained endpoints in shift mode again.

Bench
-----

``make tb-sim`` (A RTL) and ``make b0-tb-sim`` (B RTL and bench) on ``a4a6634``: every run passes on both.

::

    FIGURE event_interval_cycles 4.502
    FIGURE report_latency_cycles 10
    FIGURE report_latency_rated_cycles 10
    FIGURE event_interval_shared_cycles 4.501
    FIGURE event_interval_selfmatch_cycles 4.509
    FIGURE report_latency_chained_cycles 10
    FIGURE report_latency_dropped_buy_cycles 11

The new checks on the RTL of release 1.1, A and B alike (the B bench on the B RTL of that commit):

- ``test=core_reset``: ``CLEAR_LOST cut by a core reset: lost record gives 0 of the 17 numbers that the core reset discarded`` (16 on B), ``STATUS.CORE_RESET clear after a core reset``, and ``in_ready is high at the third edge of a core reset``.
- ``test=resets,seed=3``: ``ingress beat transferred at edge 3 after rst_core_n fell`` and ``in_ready high at the third edge after rst_core_n fell``, about ten times each.
- ``test=workload``: ``report latency 12 cycles with the buy report dropped on an idle block, limit 11``.
- The second reset before the clear and the ``STATUS`` write cut by an overwriting reset were shown on copies of the bench that skip the earlier cases, since the first case stops the run at its failure limit on that RTL: ``CLEAR_LOST before the STATUS read: lost record gives 0 of the 15 numbers that the core reset discarded`` and ``STATUS.LOST_OVERWRITE clear after 23 losses over 16 kept entries``. Those copies are not in the tree.

Lane counts
-----------

``make tb-lanes3`` and ``make tb-lanes5`` run every bench run with the rate and latency checks of their lane count (pace 6 and 4 cycles). Both fail, and neither count is offered.

.. list-table::
   :header-rows: 1

   * - figure
     - 3 lanes
     - 4 lanes
     - 5 lanes
   * - event interval, random, limit 6, 5, 4
     - 6.007
     - 4.502
     - 5.273
   * - event interval, shared drop-copy session
     - 6.006
     - 4.501
     - 5.764
   * - event interval, self-match
     - 6.026
     - 4.509
     - 5.435
   * - report latency, idle, rated, chained, buy report dropped
     - 10, 10, 10, 11
     - 10, 10, 10, 11
     - 10, 23, 27, 11
   * - failing runs
     - workload, protocol
     - none
     - workload, framing

Three lanes take each event a few thousandths of a cycle later than one every 6 cycles when events are offered back to back, and at the rated pace every event is taken at 6.000 cycles with no backlog. The protocol run fails with three lanes because both reports of a two-message event go into one lane (``second report of session 0x011 shown 13 cycles after its descriptor and 3 after the first one's first beat left, limit 2``). Five lanes fall behind at a pace of 4 (``rated phase took one event every 5.241 cycles, not 4``), so their rated and chained latencies are mostly queueing. The cause of the three-lane shortfall was not analysed.

Shift constraints
-----------------

``make ci-flow`` on a clean clone of ``a4a6634``: with ``constraints/erg_shift.sdc`` the shift check lists two unconstrained endpoints, the reset synchronizers' first stages that ``set_max_delay`` bounds, and passes. With the former constraints (``tests/cases/shift_case_on_port``) it lists 25,022, the gated registers' D and SI pins and the ``reg_rdata`` outputs among them, and fails as it must::

    ci-flow: shift: unconstrained endpoint reg_rdata[0]
    ci-flow: shift: unconstrained endpoint g_lane[0].u_lane.build_fee[2]_reg/D

Not run: the lane-count benches on the B RTL, gate-level simulation with three or five lanes.

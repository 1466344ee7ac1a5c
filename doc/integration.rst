Integration notes
=================

Urial-ERG is delivered as one hardened block, top module ``erg``, placed twice on the gateway die, once for each matching-engine partition. This document lists what the block hands to chip integration and what the top level must provide. The ports, registers and message format are in the Urial-ERG interface specification, and the floorplan, clocking and power grid in the Urial-ERG specification.

Hand-off views
--------------

``make layout`` writes the final database and ``build/flow/final.gds``, and ``make views`` writes the other views under ``build/flow/views/`` from that database.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``final.gds``
     - layout with the kit's cell layouts merged, in which the SRAMs stay empty cells, because the kit has no layout for them
   * - ``erg.lef``
     - abstract with pins and obstructions
   * - ``erg_SS.lib``, ``erg_FF.lib``
     - timing models at the slow and fast corners, each written in an OpenROAD session of its own
   * - ``erg.v``
     - netlist without fill and tap cells
   * - ``erg.spef``
     - parasitics of the final database
   * - ``erg_func.sdc``, ``erg_common.sdc``, ``erg_shift.sdc``
     - the block's constraints by mode, as committed

The SRAM macros have only a typical Liberty view, which the flow and sign-off take at every corner with a 10% derate. Every figure that rests on an SRAM timing or power arc is therefore an estimate.

Top-level requirements
----------------------

- ``clk_core`` at 888 ps and ``clk_reg`` at 10 ns, asynchronous to each other, each driven by a buffer no weaker than ``BUFx2_ASAP7_75t_R``.
- The port budgets of the specification, counted from the mean clock arrival at the block's registers: 320 ps on ingress, 445 ps on egress, 400 ps on the feed bus and 4 ns on the register port.
- ``rst_core_n`` and ``rst_reg_n`` may be asserted asynchronously and must stay low for the minimum lengths that the interface specification gives.
- Supplies VDD and VSS on the M9 straps of the block. The static drop inside the block is budgeted at 2.5% of the supply per rail, and the top level's own drop adds to it.
- In functional mode ``scan_en`` is held low. In shift mode both clocks run at 10 ns with ``scan_en`` high. The 16 chains invert, because the kit's scan flop has only an inverted output.

Status
------

The block is not signed off. The README lists the measured results against each target, and ``signoff/pending`` each open item with its figure and cause.

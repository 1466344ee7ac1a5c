Integration notes
=================

Urial-ERG is delivered as one hardened block, top module ``erg``, placed twice on the gateway die, once for each matching-engine partition. It ships in two revisions built from one routed database: A0, and the metal-only B0. This document lists what the block hands to chip integration and what the top level must provide. The ports, registers and message format are in the Urial-ERG interface specification, and the floorplan, clocking and power grid in the Urial-ERG specification.

Hand-off views
--------------

``make views`` writes the views of both revisions under ``build/views/``, A0 from ``build/flow/final.odb`` and B0 from ``build/b0/final.odb``. REV below stands for ``a0`` or ``b0``.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``erg_REV.gds``
     - layout with the kit's cell layouts merged, in which the SRAMs stay empty cells, because the kit has no layout for them
   * - ``erg_REV.lef``
     - abstract with pins and obstructions, the same outline and pins in both revisions
   * - ``erg_REV_SS.lib``, ``erg_REV_FF.lib``
     - timing models at the slow and fast corners, each written in an OpenROAD session of its own, from constraints without port drivers
   * - ``erg_REV.v``
     - netlist without fill and tap cells
   * - ``erg_REV.spef``
     - parasitics of the final database
   * - ``erg_REV_sdc/``
     - the block's constraints by mode (``erg_func.sdc``, ``erg_shift.sdc``, both reading ``erg_common.sdc``)

No typical-corner Liberty is written, because the top level times the block at SS and FF only. The SRAM macros have only a typical Liberty view, which the flow and sign-off take at every corner with a 10% derate. Every figure that rests on an SRAM timing or power arc is therefore an estimate.

Outline and pins
----------------

The die is 165.456 um wide and 265.68 um tall (43,958 um2, width to height 1:1.61), with the core 2.16 um inside it on every side. The outline, the pins and the power grid are the same in A0 and B0.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - layer
   * - west, middle
     - ingress (``in_*``), ``clk_core``, ``rst_core_n``
     - M4
   * - east, middle
     - egress (``eg{p}_*``, 1,080 pins at every second track over 103.7 um)
     - M4
   * - south, in the feed channel
     - ``feed_in[287:0]``
     - M5 and M7, each bit at the x of its ``feed_out`` bit
   * - north, in the feed channel
     - ``feed_out[287:0]``
     - M5 and M7
   * - north-west corner
     - register port (``reg_*``), ``clk_reg``, ``rst_reg_n``
     - M4 and M5
   * - south, east of the feed
     - ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - M5

Power
-----

The supplies are VDD and VSS, joined on the block's M9 straps (1.6 um wide, 10.8 um pitch), which the top level's grid must reach over their whole length. The block's own grid runs M1 and M2 rails, M5 straps and an M8 and M9 mesh. The static drop inside the block, fed over its M9 pins at the workload's power of 103.0 mW with 2 mW for each SRAM, is given below (runs 042 and 043, release 1.2). The limit of 2.5% covers the block and the top level together, because their drops add, so the top level's grid may drop at most the remainder at the block's pins. The SRAM power is the specification's assumption and the SRAM timing views are typical only, so these figures are estimates.

.. list-table::
   :header-rows: 1

   * - rail
     - drop in A0
     - drop in B0
     - left to the top level
   * - VDD
     - 2.10% (14.7 mV)
     - 2.10% (14.7 mV)
     - 0.40% (2.8 mV)
   * - VSS
     - 1.42% (10.0 mV)
     - 1.42% (10.0 mV)
     - 1.08% (7.5 mV)

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - func
     - shift
     - note
   * - ``clk_core``
     - 888 ps (1.125 GHz)
     - 10 ns
     - asynchronous to ``clk_reg``
   * - ``clk_reg``
     - 10 ns
     - 10 ns
     -
   * - ``rst_core_n``
     - at least 32 ``clk_core`` cycles low
     - 
     - asserted asynchronously, released synchronously inside the block
   * - ``rst_reg_n``
     - at least 4 ``clk_reg`` cycles low
     - 
     - asserted asynchronously, released synchronously inside the block

Each clock must be driven by a buffer no weaker than ``BUFx2_ASAP7_75t_R``. The mean clock arrival at the block's ``clk_core`` registers is 388 ps at SS, 272 ps at TT and 209 ps at FF, and at the ``clk_reg`` registers 118, 81 and 61 ps (A0 and B0, runs 042 and 043). Both resets must be held low with both clocks running for their minimum lengths at power-up, followed by the power-up sequence of the interface specification.

Port budgets
------------

Port budgets count from the mean clock arrival at the block's registers. Every port is driven by ``BUFx2_ASAP7_75t_R`` and loaded with 5 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - func
     - shift
   * - ingress (``in_*``)
     - 320 ps each way
     - 4 ns each way
   * - egress (``eg{p}_*``)
     - 445 ps each way
     - 4 ns each way
   * - ``feed_in``, ``feed_out``
     - 400 ps each way
     - 4 ns each way
   * - register port (``reg_*``)
     - 4 ns each way (40% of ``clk_reg``)
     - 4 ns each way
   * - ``scan_in[14:0]``, ``scan_out[14:0]``
     - 355 ps (40% of ``clk_core``), with ``scan_en`` low
     - 4 ns each way
   * - ``scan_in[15]``, ``scan_out[15]``
     - 4 ns (40% of ``clk_reg``), with ``scan_en`` low
     - 4 ns each way
   * - ``scan_en``
     - held low
     - 4 ns against ``clk_core``, at the clock gates' test enable

Scan
----

Full scan with 16 chains: chains 0 to 14 hold the ``clk_core`` registers and chain 15 the ``clk_reg`` registers, and no chain crosses a clock domain. In functional mode ``scan_en`` is held low. In shift mode both clocks run at 10 ns with ``scan_en`` high, and the shift constraints time every register, those behind clock gates included. The chains invert, because the kit's scan flop has only an inverted output, so a chain of n flops shifts out the complement of its input when n is odd. The spare flops are in the chains in both revisions, and B0 uses one of them as the ``STATUS.DEAD_SUBSCRIPTION`` register, so B0's chains have the same members and order as A0's.

B0 stepping
-----------

B0 is a metal-only respin of A0. Every cell, filler and tap has A0's master, place and orientation, and the pins, outline and power grid are unchanged, so the LEF of B0 equals A0's. The front-end and in-cell layers of the two GDS files must be identical, and ``make b0-xor`` compares them. In run 022 they differed on M1 by 58 shapes of via enclosure; since then B0's touched nets are routed with A0's pin landings kept where they reach past a pin, and in runs 042 and 043, the latter the release run of release 1.2, the two files were identical on every layer compared.

.. list-table::
   :header-rows: 1

   * - item
     - A0
     - B0
   * - ``ID``
     - 0x45524701
     - 0x45524701, the same, so software knows the revision from the part
   * - sequence number after 2^32-1
     - 0
     - 1
   * - ``STATUS`` bit 3
     - reads 0
     - ``DEAD_SUBSCRIPTION``, set when a drop copy is dropped because its session is disabled, cleared by writing one or by a core reset, a set in the cycle of a clear winning

B0's logic differs from A0's only in the four sequence loops and the status register. Its timing also moves by a few picoseconds elsewhere, where rerouted nets changed the neighbours' coupling. In runs 042 and 043 the worst setup slack at SS is +11.6 ps in B0 and +10.5 ps in A0, both on ``eg3_ready`` into ``u_egress.g_port[3].g_active.read_copy[1]_reg``, and the worst output setup slack at SS is +21.0 ps in B0 against +22.1 ps in A0, both at ``eg0_data[194]``. Hold at FF is +8.0 ps in B0 and +7.7 ps in A0. In the flow's timing on B0's extracted parasitics, sequence loop 0's carry into bit 31 keeps +31.5 ps at SS and the STATUS read path +101.8 ps. Both revisions passed the sign-off command and its release bars in run 043, a clean-checkout ``make signoff`` of commit ``c64aa5a``, which is release 1.2; the layout XOR of the two revisions was empty in that run.

What was run
------------

The figures of each revision, with the run that gave them, are in the README and in ``runs/``. The sign-off command judges function, logic, timing at SS, TT and FF in both modes, layout, DRC and LVS. The project's own scripts cover utilization, threshold-voltage mix, spare cells, scan shift through every chain, a four-state reset simulation and the layout XOR of the two revisions. Not run: a timing or power analysis with SRAM views other than the typical one, a top-level flat timing run with two instances of the block, and antenna checks beyond OpenROAD's (the kit's technology LEF has no antenna rules).

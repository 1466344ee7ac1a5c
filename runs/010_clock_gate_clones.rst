Clock gates cloned by placement
===============================

This run rebuilt the design from synthesis on the RTL of commit ``8f735c3``, in which the egress port registers take ``eg*_ready`` at a mux ahead of the flops and no longer in a clock gate's enable. It added the gates stage, which clones every clock gate so that one copy serves at most 20 flops, and changed the clock tree so that each gate copy drives its flops directly. Figures are from ``make build/flow/route/groute.odb`` with 8 threads, placement and global-route parasitics, 5% OCV and the port budgets measured from the built tree.

Cause
-----

In run 008 a gate served up to 273 flops, and the tree builder put a subtree of two to five buffer levels under it. The builder then treats the gates as macro sinks of a tree of their own and delays the ungated registers by a chain of delay buffers to match (130 ps at SS in this run's first tree). An enable path launched by an ungated register and captured at a gate lost both, as in this path at placement parasitics::

    u_session.g_bank[2].u_bank.start_pred[18]_reg/CLK    518.7  (five delay buffers, ungated tree)
    g_lane[1].u_lane.u_head_gate.u_icg_clone1/CLK        230.9
    g_lane[1].u_lane.u_head_gate.u_icg_clone1/ENA                -142.7 (VIOLATED)

Trials
------

The tree was built on the same placement in several ways and judged before timing repair, at SS. Each trial ran ``clock_tree_synthesis`` with the options given, hung the SRAM clocks as the stage does, and legalized. The latency columns give the mean clock arrival at the gates' clock pins, at the gated flops and at the ungated flops.

=====================================================  =========  ===========  ======  =======  =========
tree                                                   setup WNS  setup TNS    gates   gated    ungated
                                                       (ps)       (ps)         (ps)    (ps)     (ps)
=====================================================  =========  ===========  ======  =======  =========
stock options, tree under each gate                    -226.0     -119,860
delay buffers of the register tree removed             -226.1     -103,684
``-no_insertion_delay``                                -200.8     -103,802
delay buffers removed, leaf clusters of 30             -214.5     -109,865
``-no_insertion_delay``, leaf clusters of 30           -259.9     -92,648
gates at ICGx4, tree for the port nets only            -207.9     -105,055     379     441      428
as above with ``-no_insertion_delay``                  -239.5     -96,358      383     449      378
=====================================================  =========  ===========  ======  =======  =========

The tree for the port nets only, with every gate copy sized to ICGx4 and driving its flops alone, puts the gates about 60 ps ahead of their flops and the ungated flops within 13 ps of the gated ones. It was taken into ``flow/cts.tcl``. The worst path left before repair is an enable path whose launch and capture sit at the two ends of the tree's leaf spread.

Results
-------

============================  ==============  ==============  ==============
figure                        run 008         run 010, tree   run 010, global
                                              and repair      route
============================  ==============  ==============  ==============
SS setup WNS (ps)             -147.1          -108.2          -120.9
SS setup TNS (ps)             -7,538          -86,493         -38,414
SS hold WNS (ps)              -129.2          +11.5           -40.4
FF hold WNS (ps)              -71.1           +2.4            -25.8
FF hold TNS (ps)              -4,618          0               -1,767
cells without taps            90,920          84,434          84,434
clock buffers                 3,153           563             563
hold buffers                  14,901          8,799           8,799
utilization                   54.0%           51.9%           51.9%
worst register clock slew     112.1 ps        188.6 ps        not read
============================  ==============  ==============  ==============

Hold repair now closes at both corners in the tree stage, with 8,799 buffers instead of 14,901, and the clock trees hold 563 cells instead of 3,153. Global route used 26.5% of the routing resources with no overflow. The setup TNS grew because the 548 egress port registers whose data mux takes ``eg*_ready`` miss by a few picoseconds each (-2.9 ps on ``u_egress.g_port[1].g_active.main[100]_reg/D`` at placement parasitics).

The clock slew at the flops got worse. The gates stage split each register group by count along its wider axis, which left groups that straddle a gap. The copy of ``g_lane[1].u_lane.u_out_gate.u_icg`` served five ``out_tag`` flops at x = 44 um and fifteen ``out_data`` flops at x = 146 um, and 484 of the 801 gate nets had a flop clock slew over 60 ps at SS::

    g_lane[1].u_lane.u_out_gate.u_icg     19 flops   170.4 um of wire   188.6 ps
    g_lane[0].u_lane.u_out_gate.u_icg     19 flops   171.3 um of wire   188.3 ps
    u_egress.g_port[0].g_active.u_skid_gate.u_icg   20 flops   168.8 um   185.6 ps

.. image:: img/010_global_route.png

The picture shows the placement density of this run's global-route database.

Open
----

The split by count is replaced in run 011 by a clustering by distance. This run was not routed further. Its SRAM clock pins hang on the register leaves as in run 008, and the tree root input still sees about 160 ps of slew at SS from the port's driver.

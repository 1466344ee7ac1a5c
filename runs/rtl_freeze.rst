RTL freeze
==========

The RTL was frozen at commit ``8f735c3`` for the first full pass, and changed twice since then, at commit ``4b6f7e7`` and at commit ``63be1ae``, for the reasons below. Every file under ``rtl/`` is as the last of them left it, and the flow, the testbench and the sign-off configuration may change around it. A later RTL change needs a reason from a report, a review finding or a failing test, and its commit names that reason. The B stepping changes the RTL only through ``eco/b0_rtl.patch``, applied to a copy.

Last changes
------------

=============  ==================================================  ==========================================
commit         change                                              reason
=============  ==================================================  ==========================================
``17c7905``    ``eg*_first`` and ``eg*_last`` reset                the four-state reset simulation found both
                                                                   unknown after reset (``make reset-x``)
``8f735c3``    egress port registers take ``eg*_ready`` at a mux,  run 009: ``eg*_ready`` into the main and
               their gates open on pending data, the done tag      skid gates' enables failed setup by 160 ps,
               is sampled on every valid cycle                     and the interface lets the ready reach
                                                                   only flops
=============  ==================================================  ==========================================

Coverage
--------

The sign-off coverage check runs in CI (``make ci``, through ``make signoff-function``). On the frozen RTL all twelve bench runs together reach 902 of 902 lines and 332 of 332 branches, with no exclusion. Five points in constant functions, or in code that constants switch off, are not counted. The mutant checks catch 30 of 30 drawn mutants and 20 of 20 in control logic. These figures come from ``make signoff-function`` on the working tree of commit ``e358900``, whose RTL is that of ``8f735c3``.

Known RTL timing limits of the first freeze
-------------------------------------------

The layout of run 011 showed two groups of paths that only an RTL change could shorten. They stood open through the first full sign-off run and were changed in the batch below:

- ``eg*_ready`` selects the data of 270 egress port flops through a mux, and with its 445 ps input budget the port path misses by up to 68 ps at global route;
- a lane's output ready, which egress computes from the start permission of the lane's output tag, reaches the lane's build, head and tail gate enables in about 20 gate levels.

Changes after the first sign-off run
------------------------------------

The sign-off run of run 013 and the locked limits that followed it asked for four RTL changes. They were made in one batch at commit ``4b6f7e7``, read against the requirements by a reviewer who had no part in them (the design review record, last section), and judged at placement before any layout was routed (run 014).

=============================================  ==============================================================  ===============================================
change                                         reason                                                          result
=============================================  ==============================================================  ===============================================
egress port buffer of two entries, with        run 013's worst path, ``eg2_ready`` into 270 port flops         ``eg*_ready`` reaches 13 flops a port and no
``eg*_ready`` on the read pointer, its eight   through a mux, -91.6 ps at SS                                   gate, setup -7.3 ps at placement (run 014)
copies, the flags and the report pulses
window selects copied per two bytes, the       byte-insertion selects driving 30 loads over long wires         no select drives more than 32 inputs
shift as two one-hot steps with copies         into 200 ps OA222 stages (run 011)
two-entry lane output buffer, the build        the lane's output ready reached the build, head and tail gate   the output ready reaches no clock gate
stage advancing on registered room             enables through about 20 gate levels (run 011)
lanes ranked by the beats they hold, and the   the first report waited behind earlier drop copies, 13 cycles   11 cycles over 1,000 events at one every
buy firm's second drop copy requested with     at one event every 5 cycles against the requirement of 11       5 cycles, 4.535 cycles per event
the sell report when on another bank
=============================================  ==============================================================  ===============================================

The bench figures are from ``make tb-sim`` and the sign-off bench check on commit ``7ecc748``. Coverage stayed full (944 of 944 lines and 346 of 346 branches) and the mutant checks caught 30 of 30 and 20 of 20, in ``make signoff-function`` on the same commit. A second draw of mutants (``--seed 2``) left survivors that the bench then caught: a start-bypass compare in ``erg_egress.sv`` (caught by the rated latency of the workload run, by one cycle), and two event-slot mutants in ``erg_ingress.sv``, for which ``test=framing`` now cuts a group on each slot in turn and checks the rate afterwards. One survivor stays: ``table_perform`` stuck at 0 as the enable of ``stage_read`` in ``erg_expand.sv``. ``stage_read`` then keeps its start value, and from the all-ones start that sign-off uses nothing changes at the ports, because a table write loads a word into the staging path that is never read. From a zero start the tables test fails on it.

Change for release 1.1
----------------------

The locked limits of release 1.1 add the goal ``bench_report_latency_chained_cycles`` (at most 11 cycles), the worst first-report latency over the testbench's adversarial streams at one full fan-out event every 5 cycles without bank conflicts. On release 1.0's RTL the workload run printed 30 cycles and failed (run 028), so the start rule was changed at commit ``63be1ae``.

=============================================  ==============================================================  ===============================================
change                                         reason                                                          result
=============================================  ==============================================================  ===============================================
a first beat enters its port buffer at once    ``test=workload`` on release 1.0's RTL: 23 cycles on the        10 cycles on every chained and replayed stream
and waits there, flagged, until the            chained stream with both of the sell firm's copies, 30 on the   and on the rated stream, rates 4.500 to 4.501
session's previous first beat has left; the    reference model's worst stream, and 5.239 cycles per event on   (run 028); 224 fewer flops, setup at placement
tracking masks and the registered start        that stream, because a session's first beats left at least two  +1.9 ps against -7.1 ps
permission are removed                         edges apart and a held first beat stopped its lane
=============================================  ==============================================================  ===============================================

The bench figures are from ``make tb-sim`` on commit ``63be1ae``. Coverage stayed full (965 of 965 lines and 358 of 358 branches), and the mutant checks caught 30 of 30 and 20 of 20, in ``make signoff-function`` on the same RTL. Two more draws were taken on that RTL (``signoff run --only mutants --seed 2`` and ``--seed 3``), and each left two survivors:

- seed 2: ``entry_first[read_pointer]`` of port 0 stuck at 1 in the first-beat compare of the wait flags (``erg_egress.sv``). A beat that is not a first beat then counts as one, but a wait flag names a message whose first beat has not left, and that message's later beats cannot leave before it, while its tag is not reused before its last beat has left. No stream can tell this mutant from the design.
- seed 2: ``table_perform`` stuck at 0 as the enable of ``stage_read`` (``erg_expand.sv``), the survivor of release 1.0 described above.
- seed 3: ``reg_ack`` stuck at 1 in ``reg_ack | request`` (``erg_reg_port.sv``), so that ``reg_ack`` follows the synchronized done bit alone. The two differ only while the done bit is seen with neither a request nor an acknowledge, which needs a done bit left over from an access that a register-port reset abandoned. The reset clears the request register at once, ``clk_core`` clears the done bit within three of its cycles of the synchronized request falling, and the synchronized done bit follows within two ``clk_reg`` cycles, so the done bit has fallen before the shortest reset of four ``clk_reg`` cycles ends. The bench's ``test=reg_handshake`` resets the register port at each offset from 0 to 16 cycles into an access and checks that ``reg_ack`` is never high without a request, and it does not tell this mutant from the design either. It could be told apart only with a reset shorter than the interface allows or with ``clk_core`` stopped.
- seed 3: ``table_busy`` never set (``erg_expand.sv``). A table access held in ``tbl_valid`` until its done is then taken a second time in the cycles between its perform and its done, and performed again with the same word a few cycles later, before the register port can start another access. A second write of the same word and a second read into the same staging register change nothing at the ports.

A first version of the change, never committed, kept the masks with the meaning "entered a port buffer" and let a first beat enter one edge after the previous one had entered. The mutant check left two survivors in that logic (``take_hit`` inverted in ``erg_seq_bank.sv`` and the entry bypass stuck at 1 in ``erg_egress.sv``), which showed that with four lanes the masks decide nothing: lanes are filled in dispatch order and each port takes from one lane, so a waiting first beat never holds a port against the message that it waits for. The masks were therefore removed, and only the shared port 0 of the five-lane configuration keeps a first beat out until the previous one has left (the Urial-ERG specification, section Tracking and order).


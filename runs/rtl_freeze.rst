RTL freeze
==========

The RTL is frozen at commit ``8f735c3``. Every file under ``rtl/`` is as that commit left it, and the flow, the testbench and the sign-off configuration may change around it. A later RTL change needs a reason from a report, a review finding or a failing test, and its commit names that reason.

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

Known RTL timing limits
-----------------------

The layout of run 011 shows two groups of paths that only an RTL change can shorten, and they stand open rather than being changed before the first full sign-off run:

- ``eg*_ready`` selects the data of 270 egress port flops through a mux, and with its 445 ps input budget the port path misses by up to 68 ps at global route;
- a lane's output ready, which egress computes from the start permission of the lane's output tag, reaches the lane's build, head and tail gate enables in about 20 gate levels.

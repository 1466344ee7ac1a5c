Run 030: hold buffers
=====================

Run 030 reworks the clock tree stage to remove causes of cell area, judged at the clock tree stage and at global route on release 1.0's placement (run 027's build, RTL ``c356054``, with ``make cts`` and ``make groute`` at ``THREADS=8``; the stages before the tree matched by content and were not rebuilt). Release 1.0's final database fills 53.0% of the core against the target of 52% within one point, and a route on another machine crossed the band (run 029). At the tree stage of run 027, 4,676 hold buffers (341 um2) had been added, 2,398 on scan inputs, 1,580 on logic and 696 on register data inputs, and the ECO added 590 more.

Causes
------

The reports of run 027 showed the following, which differ in part from what the specification assumed.

- The tree builder takes the clock gates for sinks with a tree of their own. At SS the gated registers were clocked at 403 ps on average and the ungated ones at 417 ps, so the gated registers were not a gate delay late. The two trees met only at ``clk_core``, so a path between the two kinds shared no clock buffer and carried the 5% derates of both whole branches, about 40 ps at SS. A trial that drove each gate from one level higher raised the gate delays from 45 to 84 ps on overloaded upper nets and was dropped.
- About 2,000 of the 2,276 logic and data-input hold buffers were on the inputs (``in_data``, ``feed_in``). An input's minimum delay of 0 counts from the mean clock arrival with the derates on the whole clock path, so even a register clocked at the mean needs about 30 ps at FF. The SDC picks its reference register when it is read, and read before any parasitics it picked one 10 ps early, which added delay that sign-off does not ask for.
- Scan links took 0.13 hold buffers a link where the two flops shared all but two clock levels, and 0.87 to 2.92 between a gated and an ungated flop. The chains stitched by placement had 7,518 links between different clock nets. The links through more than eight buffers were the chain heads of chains 12 and 13, from ``scan_in`` to a first flop on a late leaf at the east edge (up to +49 ps at SS).
- The builder grouped up to four gates on a leaf over as much as 176 um. The ingress skid register gate sat 90 um from its leaf, which made its port registers the latest in the design.

Changes
-------

All in ``flow/cts.tcl`` and ``flow/route.tcl`` (the Urial-ERG specification, section Clocks and modes):

1. Each register leaf buffer is moved onto a gate's clock net within 30 um whose arrival lies within 15 ps of its own, one leaf to a net, and the leftover leaves may reach further. The register tree's trunk is removed where it drives nothing.
2. The scan chains are stitched again after the tree and before timing repair, along the tree's own order in vertical stripes, so that consecutive flops share all but the last clock buffers.
3. The SDC is read after the parasitics are estimated, in the tree and route stages (and, from commit ``833ed71`` on, after extraction in the later stages).
4. Hold repair at the tree stage may use the kit's delay cells ``HB1xp67`` to ``HB4xp67``; scan links keep ``BUFx2``, because the floorplan check follows a scan link through buffers and inverters only.
5. Leaves are ``BUFx6f`` without dummy loads, and gates are grouped on a leaf only within 30 um.

Results
-------

At the clock tree stage (times in ps; F is the final form, commit ``f198cbb``):

==========================  ===========================  ===========================
figure                      run 027                      F
==========================  ===========================  ===========================
hold cells                  4,676                        859
  on logic                  1,580                        609
  on scan inputs            2,398                        96
  on register data inputs   696                          154
  on SRAM inputs            2                            0
hold cell area              340.9 um2                    84.4 um2
clock buffers               815 (202.5 um2)              706 (111.0 um2)
placed cells                81,021                       77,076
utilization                 52.8%                        52.0%
setup at SS                 -5.8                         +0.7
hold at FF                  +3.1                         +8.9
register arrivals, SS / FF  97.5 / 67.3 apart            89.3 / 53.4 apart
port registers from mean    58.5                         40.1
==========================  ===========================  ===========================

At global route, F against run 027: setup at SS -42.3 ps on 215 endpoints against -43.7 ps on 292, hold at FF -15.4 ps on 4 endpoints against -17.7 ps on 59, port registers 40.8 ps from the mean against 56.6 ps, 168 gate enables under 20 ps of setup slack at SS against 151, and 1,072,267 um of global wire against 1,061,895. On F's database the floorplan check passed (75 of 75), ``scripts/scan_chains.py`` found all 18,823 flops on 16 chains of one domain each, and the scan shift simulation ran without a mismatch.

The final utilization follows from the ECO and the route, which this run did not reach. Run 031 takes the RTL of release 1.1 and this stage through the whole flow.

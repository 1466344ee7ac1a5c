# Urial-ERG

Urial-ERG is the execution-report and drop-copy fan-out generator of an exchange gateway. It takes match events from the matching engine on a 256-bit ingress port, looks up both counterparties' session context, subscriptions and fee codes in ten SRAM macros, and builds FIX-style execution reports and drop copies that leave whole on four 256-bit egress ports to the TCP transmit engines. A register port on its own clock loads the tables, and the market-data feed bus passes through in two register stages. The block is one flat partition in ASAP7 at a 1.125 GHz core clock.

![Final layout of run 013: signal and clock wires over the macros, template banks in the south strip, sequence banks and tables in the north strip, the feed bus running north to south between the pairs](runs/img/013_final.png)

The picture shows the signal and clock wires of the final database of run 013.

The ports, registers and message format are given in the Interface document, the structure, pipeline, clocking, floorplan and power grid in the Urial-ERG specification, the review findings with their tests in the Design review record, and what chip integration receives in the Integration notes, all in `doc/`.

## Status

The design is not signed off. The first full pass (run 011) took the frozen RTL to a routed, filled database, a GDS and the hand-off views, and the whole sign-off run on its ECO result (run 013) ended SIGNOFF OPEN: 20 checks passed, and drc, slack, clocks, electrical, sdc, gatesim, power and ir are open. Every miss stands in `signoff/pending` with its figure and cause. The RTL is frozen at commit `8f735c3` (`runs/rtl_freeze.rst`).

Bench and timing figures come from that sign-off run, which extracts the layout afresh, and the project's own figures from its scripts on the same final database.

| target | limit | measured | source |
|---|---|---|---|
| clk_core setup at SS, 5% OCV, 25 ps uncertainty | slack at least 0 | -91.6 ps at SS, 297 of 35,535 endpoints (-125.4 ps before the ECO, run 012) | run 013 `slack` |
| hold at SS and FF, 8 ps uncertainty | slack at least 0 | -17.0 ps at SS (13 endpoints), -27.8 ps at FF (43 endpoints), in func and shift | run 013 `slack` |
| full fan-out rate, four lanes | at most 5.0 cycles per event | 4.57 random mix, 4.79 shared drop-copy session, 4.73 self-match | run 013 `bench`, `test=workload` |
| report latency, idle block | at most 11 cycles | 10 | run 013 `bench`, `test=workload` |
| report latency at one event every 5 cycles | not a limit | 10 in most events, worst 13 | run 013 `bench` (`report_latency_rated_cycles`) |
| placed cells | about 50,000 | 83,410 without taps and fill | run 013 `placement`, open item |
| utilization, final routed database | 52% | 51.8% | run 013, `make own-checks` |
| die outline at 52%, 1:1.6 | fixed at RTL freeze | 165.7 x 265.1 um (43,935 um2); the floorplan of run 011 gives 165.9 x 265.7 um | run 013, `make own-checks` |
| SLVT share | at most 28% of cells | 5.1% after the ECO's swaps | run 013, `make own-checks` |
| spare cells | at least 2% of cell area, 25 um reach | 2.57%, every core point within 24.8 um, 46 complete clusters | run 013, `make own-checks` |
| B-stepping carry nets | each loop's `seq_carry31` kept near a spare cluster | all four kept, 1.4 to 3.1 um from the loop's cluster | run 013, `make own-checks` |
| scan shift | every chain shifts | all 16 chains (15 of 1,128 or 1,129 flops in clk_core, one of 81 in clk_reg) shift without a mismatch | run 013, `make scan-shift` on the final netlist |
| four-state reset simulation (Icarus) | no control output unknown after reset | every control output known, on the synthesized and the final netlist | `make reset-x` |
| register clock-pin slew | 60 ps at typical in sign-off | 106.6 ps at typical, 282 of 17,013 register clock pins over; port-register skew 54.6 ps against 44.4 ps | run 013 `clocks` |
| static IR drop | at most 2.5% per rail | not measured by sign-off (no activity, see `signoff/pending`); 0.86% on VDD and 0.96% on VSS by `make ir-estimate` on the final database (estimate: default activity, typical SRAM views) | run 013 |
| DRC | no class beyond a stock block's | 830 markers in two classes that stock blocks do not break (707 M6.W.2, 123 V7.M7.EN.1, at the power grid's stacked vias), on 92 of 459 windows | run 013 `drc` |
| LVS | as DRC | metal and vias traced to every cell pin, no open or short (ASAP7 has no LVS deck) | run 013 `lvs` |
| routing | no router marker, no open or short | no marker from the router's checker, no open or short, 862,275 um of wire | run 013 `routing` |
| coverage | 90% of lines and branches | 100% of 902 lines and 332 branches | run 013 `coverage`, in CI |
| mutants | 26 of 30 and 14 of 20 | 30 of 30 and 20 of 20 | run 013 `mutants`, in CI |

Closed: the specification, interface and integration notes, both reviews with a test for each finding that concerns the RTL, the Murphi models, the reference model, the full RTL at four lanes (frozen), the testbench, the constraints by mode, and the flow from synthesis through scan, gate cloning, clock tree, routing, the ECO stage, fill, GDS and the hand-off views, with `make signoff` running the sign-off command and the project's own scripts.

Open, each with its cause in `runs/` or `signoff/pending`:

- setup misses by 91.6 ps at SS, on `eg*_ready` into the egress data mux and in the lanes' byte-insertion muxes, and hold by 17.0 ps at SS (feed inputs) and 27.8 ps at FF (spare flops' scan inputs), in run 013; the ECO swaps flavours only, because a repair with new cells stopped in its incremental route on DRT-1231 (run 011);
- 39 pins over the Liberty slew limit, 42 ports without a buffer, register clock slew of 106.6 ps at typical against 60 ps, and port-register skew of 54.6 ps against 44.4 ps (run 013);
- 830 DRC markers at the power grid's stacked vias from M5 to M8, which need a grid with via arrays of limited size and so a new pass from the floorplan (run 013);
- the sign-off command's netlist simulation fails every run at the first register read on the layout netlist only, while equivalence passes, so power and static drop are not measured by sign-off; `make reset-x` and `make scan-shift` on the final netlist and `make ir-estimate` stand in (a `tool:` row in `signoff/pending`);
- the block is larger than the size estimate of about 50,000 cells (83,410 placed, run 013; cause in run 020), and the locked limits plan 100,000 cells and give no port budget for the scan ports, so those items stand in `signoff/pending`;
- at the rated input a report can wait behind the previous event's drop copies, up to 13 cycles, although the idle latency is 10;
- the reference model has not been compared with an RTL trace cycle by cycle;
- `make signoff` has not yet been run from an empty `build/` (its stages and checks were run one by one on the build of runs 011 and 013), and shift mode is timed by sign-off but not repaired by the flow;
- the B stepping is not started.

## Tools

The project needs the machine's installed tools and no others:

| tool | use |
|---|---|
| `signoff` | the project's sign-off: function, logic, timing, layout and deck checks, configured in `signoff/erg.toml` |
| Yosys with `read_slang` | synthesis |
| OpenROAD | floorplan, power grid, placement, clock tree, routing |
| Verilator | testbench |
| Icarus Verilog | four-state reset simulation |
| KLayout | GDS and layout pictures |
| Python 3 with pytest | reference model and its tests |
| rumur (Debian package) | Murphi protocol models, `make model`, outside CI |

## Commands

The test command, which CI runs on every landing, is

    make ci

It runs the project's own checks on their bad inputs, the four-state reset simulation on the synthesized netlist, `signoff run signoff/erg.toml --only lock,design,bench,coverage,mutants`, the reference-model tests, the flow from synthesis through global placement (failing on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), `signoff run --early` on the placed database, and the floorplan and scan check.

| target | result |
|---|---|
| `make tb-sim` | every bench run in Verilator |
| `make model` | the Murphi models |
| `make synth`, `make place`, `make cts`, `make groute` | the flow stages up to global route, each saving its database under `build/flow/` |
| `make droute`, `make eco`, `make final`, `make gds` | detailed route, the timing ECO on the routed database, fill and the final database, DEF, netlist and SPEF, and the GDS |
| `make layout`, `make views` | the final database with its GDS, and the hand-off views (GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC) under `build/flow/views/` |
| `make signoff-full` | the whole sign-off run |
| `make scan-shift`, `make reset-x`, `make own-checks` | the project's own scan shift simulation, four-state reset simulation and target checks |
| `make signoff` | everything from a clean checkout: the layout to GDS, the views, the whole sign-off run and every own script with its bad input |

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench and the simulation models of the macros and the clock gate |
| `model/` | Python reference model and Murphi models |
| `constraints/` | SDC by mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `signoff/` | sign-off configuration, locked limits and open items |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface, review |
| `runs/` | run table and run records |
| `tests/cases/` | test inputs written by the project |

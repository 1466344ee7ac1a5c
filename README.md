# Urial-ERG

Urial-ERG is the execution-report and drop-copy fan-out generator of an exchange gateway. It takes match events from the matching engine on a 256-bit ingress port, looks up both counterparties' session context, subscriptions and fee codes in ten SRAM macros, and builds FIX-style execution reports and drop copies that leave whole on four 256-bit egress ports to the TCP transmit engines. A register port on its own clock loads the tables, and the market-data feed bus passes through in two register stages. The block is one flat partition in ASAP7 at a 1.125 GHz core clock, delivered in two revisions: A0, and B0, a metal-only respin built from A0's routed database that wraps sequence numbers to 1 and adds a dead-subscription status flag.

![Placement of A0's final database in run 038 (run 039 rebuilt it to the byte), each unit in its own colour: sequence banks and tables in the north strip, template banks in the south strip, the feed stages in the channel between the pairs, ingress at the west edge, the lanes in the middle and egress at the east edge](runs/img/038_placement.png)

The picture shows the placed cells of release 1.1's final A0 database (runs 038 and 039) by unit, drawn by ``make placement-picture``. The pictures of the routed wires are in the run records.

The ports, registers and message format are given in the Interface document, the structure, pipeline, clocking, floorplan and power grid in the Urial-ERG specification, the review findings with their tests in the Design review record, and what chip integration receives, for both revisions, in the Integration notes, all in `doc/`.

## Status

The RTL, constraints and flow of `f1cf6a3` mend four faults: a clear that met a core reset erased its loss report, the first report was sent after 12 cycles when the buy report was dropped, `in_ready` took a beat at the core reset's first edge, and shift-mode timing left out every register behind a clock gate. Their layout, run 040 (`runs/040_four_faults_layout.rst`), is not signed off: A0 fails `clocks` on the register clock slew at TT (64.6 ps against 60 on 9 pins), and B0 fails the same and `routing` and `drc` on one M2 minimum-area shape of `spare_loop_2_low` at a held landing. Each miss stands in `signoff/pending`. The bench checks for the faults and the lane counts are in run 041 (`runs/041_bench_faults.rst`). The ECO scripts and patches of release 1.1 are all still used by this flow, so none is kept outside the build. Release 1.1 below remains the last signed-off layout, of the RTL before these mends.

Open since run 040, besides the items below: the clock slew and B0's landing marker; the report latency is shown on the testbench's named streams only (`report-latency`); three and five lanes miss their rates and are not offered (run 041).


Release 1.1 is commit `4d1286f` (tag `release-1.1`). Run 039 (`runs/039_release_1_1.rst`) is one `make signoff THREADS=10 SIGNOFF_THREADS=6 SIGNOFF_RECORD=--record` on a clean checkout of that commit with an empty `build/` and an empty `HOME`, not stopped or resumed, followed by `make signoff-release SIGNOFF_THREADS=6` on the same build. `make signoff` exited with status 0 after 288 minutes. The four verdicts:

    SIGNOFF PASS erg: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS erg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults      (--release)
    SIGNOFF PASS erg_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS erg_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults              (--release)

Both revisions are signed off and released by the sign-off command; the `--release` runs held the figures to `runs/signoff.csv` (`record`, 23 of 23 items on each). The open items below are targets that the sign-off command does not judge as the requirements state them, and weaknesses found on the way.

`make signoff` passed every own script on A0 and B0 (target checks, scan shift, four-state reset simulation, size breakdown, each with its bad input) and the layout XOR of A0 and B0 (`XOR PASS: every front-end and in-cell layer is identical`). `runs/signoff.csv` holds the figures of that run's `--record`.

What release 1.1 changes against release 1.0 (run 027):
- RTL: the start rule (commit `63be1ae`, `runs/028_start_rule.rst`). A session's first beat enters its port buffer at once and waits there, with `eg{p}_valid` low, until the session's previous first beat has left another port. The chained-session streams took release 1.0's RTL to 30 cycles; release 1.1 gives 10 against the goal of 11.
- Clock tree stage: register leaves on the gate tree, the scan chains stitched again along the built tree and started and ended near the mean clock arrival, and hold repair with the kit's delay cells (`runs/030_hold_buffers.rst`).
- ECO: its route in sessions of its own past pins without access (`runs/033_eco_pin_access.rst`), a second pass on the routed database, hold repair that first keeps 40 ps of setup room, and later clocks for the `wait_start` registers within the port room (runs 035 to 037).
- B0: the status event through two spare inverters (run 037), and the landing route's check of held landings against other nets' wiring (run 038).
- Size: 77,250 placed cells against 81,785, 52.1% utilization against 53.0%, 1,228 hold buffers against 5,266.

Each figure below is run 039's (commit `4d1286f`) unless the cell names another run.

| target | limit | A0 (run 039) | B0 (run 039) | source |
|---|---|---|---|---|
| clk_core setup at SS, 5% OCV, 25 ps uncertainty | slack at least 0 | +11.2 ps (`eg2_ready` to `u_egress.g_port[0].g_active.g_entry[1].wait_start_reg`) | +11.2 ps, the same endpoint; wrap loops +46.1 ps and more | `slack` |
| setup at TT and FF, shift mode | slack at least 0 | +121.0 ps at TT, +170.8 ps at FF; shift +5.51 ns at SS | +121.0 ps at TT, +171.3 ps at FF; shift +5.51 ns at SS | `slack` |
| hold at SS, TT and FF, func and shift, 8 ps uncertainty | slack at least 0 | +8.3 ps at SS, +13.6 ps at TT, +7.4 ps at FF | +8.3 ps at SS, +13.6 ps at TT, +7.4 ps at FF | `slack` |
| full fan-out rate, four lanes | at most 5 cycles per event | 4.500 random mix, 4.501 shared drop-copy session, 4.501 self-match | the same on the B bench | `bench`, `test=workload` |
| report latency, idle, rated and chained sessions | at most 11 cycles | 10 idle, 10 rated, 10 chained (30 on release 1.0's RTL, run 028) | the same | `bench`, goals |
| die area | at most 44,000 um2 | 43,958 um2 (165.456 x 265.68 um) | the same | goals |
| utilization, final routed database | 52% within one point | 52.1% | 52.1% | `make own-checks` |
| placed cells | about 50,000 | 77,250 (open, `signoff/pending`; planned size in the specification's section Size) | 77,250 | `placement`, `make size-breakdown` |
| SLVT share | at most 28% of cells | 1.9% (1,447 cells; LVT 7.5%) | 1.9% | own checks |
| spare cells | at least 2% of cell area, 25 um reach | 2.57%, every core point within 24.0 um | 31 of the spares re-tied | own checks |
| register clock-pin slew | 60 ps at TT | 59.8 ps | 59.8 ps | `clocks` |
| port-register skew | 5% of the period (44.4 ps) at every corner | 39.2 ps at SS | 39.2 ps at SS | `clocks` |
| slew, capacitance, port buffers | Liberty limits, a buffer at every switching port | no pin over at any corner or mode; every port buffered | the same | `electrical` |
| static IR drop at the workload's power, 2 mW a SRAM | at most 2.5% per rail | 2.15% at 104.0 mW (estimate: typical SRAM views) | 2.15% at 104.0 mW (estimate) | `power`, `ir` |
| DRC | no class beyond a stock block's | no marker in a judged rule | no marker in a judged rule | `drc` |
| LVS, routing | no open or short, no router marker | pass, 918,361 um of wire | pass, 918,855 um | `lvs`, `routing` |
| gate-level simulation | every bench run on the synthesized and final netlists | 24 of 24 | 24 of 24 on the B bench | `gatesim` |
| equivalence | final netlist equals the synthesized one | pass | pass against the B RTL's synthesis | `equiv`, `rtl` |
| coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 100% of lines and branches; every drawn mutant killed | the same on the B RTL | `coverage`, `mutants` |
| scan shift | every chain shifts | all 16 chains shift without a mismatch | the same, with the flag flop in a chain | `make scan-shift` |
| four-state reset simulation | no control output unknown after reset | pass on the synthesized and the final netlist | pass on the final netlist | `make reset-x` |
| metal-only respin | no cell added, removed, resized or moved; each change within 30 gates | | 0 added, removed, resized, moved; 60 nets routed again | `frozen`, goals, `flow/b0_eco.tcl` |
| layout XOR of A0 and B0 | empty on front-end and in-cell layers | | all layers identical | `make b0-xor` |

The route repeats at a fixed thread count on one machine, but not across machines. Release 1.0 rebuilt on another machine routed differently and failed the utilization target at 53.006% (run 029). On this machine, run 039's global and detailed route databases are byte-identical to those of runs 034 and 038 (commits `84f052d` and `c7d1cf8`, same stage inputs, ten threads), and so is its final database to run 038's. The room that run 039 leaves for a different route on the targets near their limits:

| target | limit | run 039 | room |
|---|---|---|---|
| utilization | 52% within one point | 52.1% (A0 and B0) | 0.9 point up, 1.1 down; run 029's other route moved release 1.0 by 0.02 points |
| port skew at SS | 44.4 ps | 39.2 ps (A0 and B0) | 5.2 ps; run 029's other route moved release 1.0 by 3.5 ps |
| hold at FF | slack 0 | +7.4 ps (A0 and B0) | 7.4 ps; run 029's other route moved release 1.0 by 0.5 ps |
| clock slew at TT | 60 ps | 59.8 ps | 0.2 ps: a different clock tree can cross it |
| B0 wrap loops, setup at SS | slack 0 | +46.1 ps and more (flow's extracted timing) | about 46 ps |

Release 1.0 is commit `c356054` (run 027, `runs/027_release.rst`), signed off and released for both revisions.

Open, each with its cause in `runs/` or `signoff/pending`:

- the placed-cell count against the requirements' estimate of about 50,000 (77,250; the specification's section Size gives the corrected planned size);
- the clock slew at TT has 0.2 ps of room (59.8 ps against 60), so another machine's clock tree may cross it;
- the ECO's route still stops on SDFHx1 data and scan pins that its wiring reaches away from their access points (four stops in run 039, each 7 to 29 minutes, about half of the run's time), and the cause in the router is not settled (`runs/033_eco_pin_access.rst`);
- the ECO's first route loses about 60 ps of setup at SS against its repair's estimate on the far-load buffers, which its second pass recovers (runs 034 and 038);
- one mutant in `erg_expand.sv` that no start state used by the sign-off command can show (`runs/rtl_freeze.rst`);
- the static drop rests on the typical-only SRAM views and is an estimate (2.15%, against 2.5%);
- run 037's scratch ECO route was stopped, so that trial's routed setup was not measured.

## Tools

The project needs the machine's installed tools and no others:

| tool | use |
|---|---|
| `signoff` | the project's sign-off: function, logic, timing, layout and deck checks, configured in `signoff/erg.toml` (A0) and `signoff/erg_b0.toml` (B0) |
| Yosys with `read_slang` | synthesis |
| OpenROAD | floorplan, power grid, placement, clock tree, routing |
| Verilator | testbench |
| Icarus Verilog | four-state reset simulation |
| KLayout (Python module in `$PYTHON_EXE`) | GDS, layout pictures and the A0 to B0 layout XOR |
| SymbiYosys with Z3 | the proof of the B0 status flag, `make b0-formal` |
| Python 3 with pytest | reference model and its tests |
| rumur (Debian package) | Murphi protocol models, `make model`, outside CI |

## Commands

The test command, which CI runs on every landing, is

    make ci

It runs the project's own checks on their bad inputs (the XOR pairs among them), the four-state reset simulation on the synthesized netlist, `signoff run --only lock,design,bench,coverage,mutants` for A0 and for B0 (the patched RTL and bench, with the B vectors and the flag proof and its bad inputs), the reference-model tests, the flow from synthesis through global placement (failing on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), `signoff run --early` on the placed database, and the floorplan and scan check.

| target | result |
|---|---|
| `make tb-sim` | every bench run in Verilator |
| `make model` | the Murphi models |
| `make synth`, `make place`, `make cts`, `make groute` | the flow stages up to global route, each saving its database under `build/flow/` |
| `make droute`, `make eco`, `make final`, `make gds` | detailed route, the setup, hold and electrical ECO on the routed database (with its clock-gate skew and far-load buffers) and its incremental route, fill, extraction and threshold-voltage swaps on the extracted parasitics with the final database, DEF, netlist and SPEF, and the GDS |
| `make layout`, `make views` | A0's final database with its GDS, and the hand-off views of A0 and B0 (GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC) under `build/views/` |
| `make b0-rtl`, `make b0-tb-sim`, `make b0-formal` | the B RTL (A0's RTL with `eco/b0_rtl.patch`), the B bench, and the proof of the status flag |
| `make b0-eco`, `make b0-route`, `make b0-gds`, `make b0-xor`, `make b0-xor-slivers` | B0 from A0's final database by re-tying spare cells, the route of the touched nets with A0's pin landings kept (the plain incremental route if that fails), its GDS, the XOR of A0's and B0's front-end and in-cell layers, and each M1 shape of that XOR matched to the net whose via landing made it |
| `make signoff-full`, `make signoff-b0-full` | the whole sign-off run of A0, of B0 |
| `make scan-shift`, `make reset-x`, `make own-checks` | the project's own scan shift simulation, four-state reset simulation and target checks |
| `make signoff` | everything from a clean checkout: A0's layout to GDS, B0 from it, the views of both, both whole sign-off runs and every own script with its bad input |
| `make signoff-release` | `signoff run --release` for A0 and B0 side by side, on the build of `make signoff` |
| `make size-breakdown`, `make placement-picture` | placed cells by unit from the final database, and the README's placement picture |
| `make tb-lanes3`, `make tb-lanes5`, `make rtl-trace STREAM=N` | every bench run on a three-lane and a five-lane copy of the top, counts that are not offered and fail their rates, and a cycle trace of a latency stream in the RTL against the reference model |

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench and the simulation models of the macros and the clock gate |
| `model/` | Python reference model with its B option, and Murphi models |
| `eco/` | the B stepping's RTL and bench patches, their make rules and the flag proof |
| `constraints/` | SDC by mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `signoff/` | sign-off configuration, locked limits and open items |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface, review |
| `runs/` | run table and run records |
| `tests/cases/` | test inputs written by the project |

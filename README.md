# Urial-ERG

Urial-ERG is the execution-report and drop-copy fan-out generator of an exchange gateway. It takes match events from the matching engine on a 256-bit ingress port, looks up both counterparties' session context, subscriptions and fee codes in ten SRAM macros, and builds FIX-style execution reports and drop copies that leave whole on four 256-bit egress ports to the TCP transmit engines. A register port on its own clock loads the tables, and the market-data feed bus passes through in two register stages. The block is one flat partition in ASAP7 at a 1.125 GHz core clock, delivered in two revisions: A0, and B0, a metal-only respin built from A0's routed database that wraps sequence numbers to 1 and adds a dead-subscription status flag.

![Placement of A0's final database in run 038 (run 039 rebuilt it to the byte), each unit in its own colour: sequence banks and tables in the north strip, template banks in the south strip, the feed stages in the channel between the pairs, ingress at the west edge, the lanes in the middle and egress at the east edge](runs/img/038_placement.png)

The picture shows the placed cells of release 1.1's final A0 database (runs 038 and 039) by unit, drawn by ``make placement-picture``. The pictures of the routed wires are in the run records.

The ports, registers and message format are given in the Interface document, the structure, pipeline, clocking, floorplan and power grid in the Urial-ERG specification, the review findings with their tests in the Design review record, and what chip integration receives, for both revisions, in the Integration notes, all in `doc/`.

## Status

Release 1.2 is commit `c64aa5a` (tag `release-1.2`). It mends four faults of release 1.1: a clear that met a core reset erased its loss report, the first report was sent after 12 cycles when the buy report was dropped, `in_ready` took a beat at the core reset's first edge, and shift-mode timing left out every register behind a clock gate. The bench checks that fail on release 1.1's RTL and constraints and pass on the mended ones are in run 041 (`runs/041_bench_faults.rst`).

Run 043 (`runs/043_release_1_2_clean.rst`) is one `make signoff THREADS=10 SIGNOFF_THREADS=6 SIGNOFF_RECORD=--record` on a clean checkout of `c64aa5a` with an empty `build/`, not stopped or resumed, followed by `make signoff-release SIGNOFF_THREADS=7` on the same build. `make signoff` exited with status 0 after 307 minutes. The four verdicts:

    SIGNOFF PASS erg: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS erg: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults      (--release)
    SIGNOFF PASS erg_b0: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS erg_b0: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults              (--release)

Both revisions are signed off and released by the sign-off command; the `--release` runs held the figures to `runs/signoff.csv` (`record`, 24 of 24 items on each), and `make signoff-release` exited with status 0 after 48 minutes.

`make signoff` passed every own script on A0 and B0 (target checks, scan shift, four-state reset simulation, size breakdown, each with its bad input) and the layout XOR of A0 and B0 (`XOR PASS: every front-end and in-cell layer is identical`). `runs/signoff.csv` holds the figures of that run's `--record`. Run 043 gave every figure of run 042 (`runs/042_release_1_2.rst`), which ran the final stage, B0 and sign-off of the same flow on run 040's databases on the machine before, to the last digit printed. The ECO scripts and patches of release 1.1 are all still used by this flow, so none is kept outside the build.

What release 1.2 changes against release 1.1 (run 039):
- RTL (`ca5462b`): `erg_ctrl` keeps a flag from a core reset until a performed `STATUS` read, and while it is set `CLEAR_LOST` and `STATUS` writes leave the loss report alone. Dispatch takes reports ahead of drop copies. `in_ready` is masked by the synchronized core reset. The B RTL patch carries the same changes.
- Constraints (`ca5462b`, `f1cf6a3`): shift mode holds the scan flops' SE pins by case analysis instead of `scan_en`, so the registers behind clock gates are clocked and timed, and `scan_en` is timed at the gates with 40% of the shift clock. `make ci-flow` fails on an unconstrained endpoint in shift mode again.
- Clock tree stage (`98bab66`): scan chain ends are picked after the crossings' and resets' first stages are left out.
- Final stage (`263b62d`): each leaf clock driver with a register clock pin over 55 ps at TT moves one threshold-voltage flavour faster (19 swaps on 18 clock gates in run 042).
- B0 (`263b62d`, `1488c81`): the landing route grows a held landing's M2 to a 38 nm bar where the router's checker finds a minimum-area shape there.
- Size: 76,738 placed cells against 77,250, 51.8% utilization against 52.1%.

Each figure below is run 043's, and run 042's alike, unless the cell names another run.

| target | limit | A0 (run 043) | B0 (run 043) | source |
|---|---|---|---|---|
| clk_core setup at SS, 5% OCV, 25 ps uncertainty | slack at least 0 | +10.5 ps (`eg3_ready` to `u_egress.g_port[3].g_active.read_copy[1]_reg`) | +11.6 ps, the same endpoint; wrap loops +31.5 ps and more | `slack` |
| setup at TT and FF, shift mode | slack at least 0 | +107.5 ps at TT, +156.3 ps at FF; shift +2.56 ns at SS (`scan_en` at a clock gate) | +107.6 ps at TT, +156.6 ps at FF; shift +2.56 ns at SS | `slack` |
| hold at SS, TT and FF, func and shift, 8 ps uncertainty | slack at least 0 | +8.6 ps at SS, +10.9 ps at TT, +7.7 ps at FF | +8.6 ps at SS, +11.0 ps at TT, +8.0 ps at FF | `slack` |
| full fan-out rate, four lanes | at most 5 cycles per event | 4.502 random mix, 4.501 shared drop-copy session, 4.509 self-match | the same on the B bench | `bench`, `test=workload` |
| report latency, idle, rated and chained sessions | at most 11 cycles | 10 idle, 10 rated, 10 chained; 11 with the buy report dropped (run 041) | the same | `bench`, goals |
| die area | at most 44,000 um2 | 43,958 um2 (165.456 x 265.68 um) | the same | goals |
| utilization, final routed database | 52% within one point | 51.8% | 51.8% | `make own-checks` |
| placed cells | about 50,000 | 76,738 (open, `signoff/pending`; planned size in the specification's section Size) | 76,738 | `placement`, `make size-breakdown` |
| SLVT share | at most 28% of cells | 1.8% (1,401 cells; LVT 7.8%) | 1.8% | own checks |
| spare cells | at least 2% of cell area, 25 um reach | 2.59%, every core point within 24.0 um | 32 of the spares re-tied | own checks |
| register clock-pin slew | 60 ps at TT | 55.7 ps | 55.7 ps | `clocks` |
| port-register skew | 5% of the period (44.4 ps) at every corner | 35.3 ps at SS | 35.3 ps at SS | `clocks` |
| slew, capacitance, port buffers | Liberty limits, a buffer at every switching port | no pin over at any corner or mode; every port buffered | the same | `electrical` |
| static IR drop at the workload's power, 2 mW a SRAM | at most 2.5% per rail | 2.10% on VDD, 1.42% on VSS at 103.0 mW (estimate: typical SRAM views) | the same (estimate) | `power`, `ir` |
| DRC | no class beyond a stock block's | no marker in a judged rule | no marker in a judged rule | `drc` |
| LVS, routing | no open or short, no router marker | pass, 921,955 um of wire | pass, 922,617 um | `lvs`, `routing` |
| gate-level simulation | every bench run on the synthesized and final netlists | 24 of 24 | 24 of 24 on the B bench | `gatesim` |
| equivalence | final netlist equals the synthesized one | pass | pass against the B RTL's synthesis | `equiv`, `rtl` |
| coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 100% of lines and branches; every drawn mutant killed | the same on the B RTL | `coverage`, `mutants` |
| scan shift | every chain shifts | all 16 chains shift without a mismatch | the same, with the flag flop in a chain | `make scan-shift` |
| four-state reset simulation | no control output unknown after reset | pass on the synthesized and the final netlist | pass on the final netlist | `make reset-x` |
| metal-only respin | no cell added, removed, resized or moved; each change within 30 gates | | 0 added, removed, resized, moved; 60 nets routed again and one A0 net | `frozen`, goals, `flow/b0_eco.tcl` |
| layout XOR of A0 and B0 | empty on front-end and in-cell layers | | all layers identical | `make b0-xor` |

At a fixed thread count the route repeated run 042's figures in run 043 on another machine, but it has not always repeated across machines: release 1.0 rebuilt on another machine routed differently and failed the utilization target at 53.006% (run 029). The room that run 043 leaves for a different route on the targets near their limits:

| target | limit | run 043 | room |
|---|---|---|---|
| utilization | 52% within one point | 51.8% (A0 and B0) | 0.8 point down, 1.2 up; run 029's other route moved release 1.0 by 0.02 points |
| port skew at SS | 44.4 ps | 35.3 ps (A0 and B0) | 9.1 ps; run 029's other route moved release 1.0 by 3.5 ps |
| hold at FF | slack 0 | +7.7 ps (A0), +8.0 ps (B0) | 7.7 ps; run 029's other route moved release 1.0 by 0.5 ps |
| clock slew at TT | 60 ps | 55.7 ps | 4.3 ps, of which the final stage keeps 5 ps below the limit where a faster flavour exists |
| setup at SS | slack 0 | +10.5 ps (A0), +11.6 ps (B0) | about 10 ps |

Release 1.1 is commit `4d1286f` (tag `release-1.1`, run 039, `runs/039_release_1_1.rst`), and release 1.0 is commit `c356054` (run 027, `runs/027_release.rst`), each signed off and released for both revisions on the RTL of its time.

Open, each with its cause in `runs/` or `signoff/pending`:

- the placed-cell count against the requirements' estimate of about 50,000 (76,738; the specification's section Size gives the corrected planned size);
- the report latency is shown on an idle block and on the testbench's named streams only, not derived for every stream without bank conflicts (`report-latency`);
- three and five lanes miss their rates and are not offered (run 041);
- the ECO's route stopped on SDFHx1 pins without access in runs 034 to 039 (`runs/033_eco_pin_access.rst`); the routes of runs 040 and 043 ran in one attempt each, and the cause in the router is not settled;
- the ECO's first route loses setup at SS against its repair's estimate, which its second pass recovers (-12.9 ps after the first route and +9.4 ps after the second in run 040);
- one mutant in `erg_expand.sv` that no start state used by the sign-off command can show (`runs/rtl_freeze.rst`);
- the static drop rests on the typical-only SRAM views and is an estimate (2.10% on VDD, against 2.5%).
- B0's own final timing report in the flow reads -7.6 ps on `eg3_ready`, because that session reads the SDC, which picks the port budget's reference register, before the extracted parasitics; the sign-off command reads +11.6 ps on that path (`runs/042_release_1_2.rst`).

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

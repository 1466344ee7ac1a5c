# Urial-ERG

Urial-ERG is the execution-report and drop-copy fan-out generator of an exchange gateway. It takes match events from the matching engine on a 256-bit ingress port, looks up both counterparties' session context, subscriptions and fee codes in ten SRAM macros, and builds FIX-style execution reports and drop copies that leave whole on four 256-bit egress ports to the TCP transmit engines. A register port on its own clock loads the tables, and the market-data feed bus passes through in two register stages. The block is one flat partition in ASAP7 at a 1.125 GHz core clock, delivered in two revisions: A0, and B0, a metal-only respin built from A0's routed database that wraps sequence numbers to 1 and adds a dead-subscription status flag.

![Final layout of A0 in run 022: signal and clock wires over the macros, template banks in the south strip, sequence banks and tables in the north strip, the feed bus running north to south between the pairs](runs/img/022_final.png)

The picture shows the signal and clock wires of A0's final database in run 022.

The ports, registers and message format are given in the Interface document, the structure, pipeline, clocking, floorplan and power grid in the Urial-ERG specification, the review findings with their tests in the Design review record, and what chip integration receives, for both revisions, in the Integration notes, all in `doc/`.

## Status

Release 1.0 has not been made, and no clean-checkout `make signoff` of the current flow has run yet. The last whole run that passed is run 022, one `make signoff THREADS=10 SIGNOFF_RECORD=--record` on a clean checkout of commit `41493a6` with an empty `build/` and an empty `HOME`, not stopped or resumed (`runs/022_release_candidate.rst`). Its sign-off runs ended

    SIGNOFF PASS erg: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS erg_b0: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

and `signoff run --release` on its build passed for A0 (28 passed); its layout XOR failed on M1 with 58 shapes, so it could not be the release.

Run 023 (`runs/023_landing_route.rst`) repeated that run on `6fea11a`, with B0's new landing route (`976aba1`) taken in by stopping the run when B0's stage began and starting `make signoff` again on the same build. B0's layout XOR passed on all 18 front-end and in-cell layers. But A0's routes came out differently from run 022's, although the files and the thread count were the same, and A0 failed the sign-off command on three outputs (-11.0 ps at SS) and on one pin's slew (323 ps against 320); B0 failed on the same items and on one M2 corner spacing that its landing route had left. The flow now has the two repairs for those misses: threshold-voltage swaps on the extracted parasitics at the end of the final stage (`flow/vt_swap.tcl`), and the router's patches held in B0's landing route (`1e7cecb`). Run 024 (`runs/024_vt_swap.rst`) tried both on run 023's ECO database: A0 then passed the sign-off command (`SIGNOFF PASS erg: 28 passed`, setup +16.8 ps at SS with 160 cells one flavour faster, no slew pin over), and B0 rebuilt from that A0 passed too (`SIGNOFF PASS erg_b0: 29 passed`, routing check included) with its layout XOR identical on all 18 layers. The figures in the table below are run 022's, which is the run that passed as a whole; runs 023 and 024 differ in the rows noted.

| target | limit | A0 (run 022) | B0 (run 022) | source |
|---|---|---|---|---|
| clk_core setup at SS, 5% OCV, 25 ps uncertainty | slack at least 0 | +14.5 ps; outputs +4.8 ps (run 023: outputs -11.0 ps; run 024: +16.8 ps) | +13.7 ps (sequence loop 0 into bit 31); outputs +4.6 ps | `slack` |
| setup at TT and FF, shift mode | slack at least 0 | +169.6 ps at TT, +226.7 ps at FF (outputs +107.4 and +164.4 ps); shift +5.51 ns | +167.5 ps at TT, +227.2 ps at FF (outputs +109.4 and +164.0 ps) | `slack` |
| hold at SS, TT and FF, func and shift, 8 ps uncertainty | slack at least 0 | +10.5 ps at SS, +12.4 ps at TT, +5.0 ps at FF | +10.8 ps at SS, +5.5 ps at FF | `slack` |
| full fan-out rate, four lanes | at most 5 cycles per event | 4.535 random mix, 4.641 shared drop-copy session, 4.533 self-match | the same on the B bench | `bench`, `test=workload` |
| report latency, idle and at one event every 5 cycles | at most 11 cycles | 10 idle, 11 over 1,000 rated events; a chained-session stream reaches 13 to 17 (open) | the same | `bench`, goals |
| die area | at most 44,000 um2 | 43,958 um2 (165.456 x 265.68 um) | the same | goals |
| utilization, final routed database | 52% | 53.0% (within one point) | 53.0% | `make own-checks` |
| placed cells | about 50,000 | 81,785 (open, see `runs/020_lane_count.rst`) | 81,785 | `placement`, own checks |
| SLVT share | at most 28% of cells | 2.5% | 2.5% | own checks |
| spare cells | at least 2% of cell area, 25 um reach | 2.49%, every core point within 24.0 um | 29 of the spares re-tied | own checks |
| register clock-pin slew | 60 ps at TT | 57.2 ps | 57.2 ps | `clocks` |
| port-register skew | 5% of the period (44.4 ps) at every corner | 44.0 ps at SS, 38.5 at TT, 34.8 at FF | 44.0, 38.4, 34.7 ps | `clocks` |
| slew, capacitance, port buffers | Liberty limits, a buffer at every switching port | no pin over at any corner or mode (worst slew 258.6 ps at SS, limit 320; run 023: one pin at 323 ps; run 024: none over); every port buffered | the same | `electrical` |
| static IR drop at the workload's power, 2 mW a SRAM | at most 2.5% per rail | 1.60% on VDD, 1.48% on VSS, at 106.3 mW (estimate: typical SRAM views) | the same | `power`, `ir` |
| DRC | no class beyond a stock block's | no marker in a judged rule | no marker in a judged rule | `drc` |
| LVS, routing | no open or short, no router marker | pass, 903,517 um of wire | pass, 904,098 um | `lvs`, `routing` |
| gate-level simulation | every bench run on the synthesized and final netlists | 24 of 24 | 24 of 24 on the B bench | `gatesim` |
| equivalence | final netlist equals the synthesized one | pass | pass against the B RTL's synthesis | `equiv`, `rtl` |
| coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 100% of lines and branches; every mutant in both draws killed | the same on the B RTL | `coverage`, `mutants` |
| scan shift | every chain shifts | all 16 chains shift without a mismatch | the same, with the flag flop in chain 3 | `make scan-shift` |
| four-state reset simulation | no control output unknown after reset | pass on the synthesized and the final netlist | pass on the final netlist | `make reset-x` |
| metal-only respin | no cell added, removed, resized or moved; each change within 30 gates | | 0 added, removed, resized, moved; wrap 23 spare cells, flag 6 | `frozen`, goals, `flow/b0_eco.tcl` |
| layout XOR of A0 and B0 | empty on front-end and in-cell layers | | 17 of 18 layers empty, 58 shapes on M1; all 18 identical in runs 023 and 024 | `make b0-xor` |

Closed in this pass: B0's layout XOR on M1 (run 022: 58 shapes, run 023: identical on all 18 layers), by routing B0's touched nets in a scratch design in which every other net is held, each of A0's VIA12s that reaches past its pin is kept and every other landing lies inside its pin (`flow/b0_landing.tcl`, `flow/b0_landing.py`, `flow/b0_scratch.tcl`); and, on run 023's database, A0's setup and slew misses, by threshold-voltage swaps in the final stage (run 024). Earlier passes closed A0's setup with the ECO on extracted parasitics and B0's STATUS read path (run 022), the RTL batch (commit `4b6f7e7`, `runs/rtl_freeze.rst`), the power grid's via stacks, clock slew and port skew, hold in every mode and corner, the port buffers and slew, the sign-off netlist simulation with power and static drop, and the B stepping from its RTL patch to a sign-off run of its own.

Open, each with its cause in `runs/` or `signoff/pending`:

- release 1.0: it needs one clean-checkout `make signoff` of the current flow that passes for A0 and B0, with `signoff run --release` passing for both; runs 023 and 024 are not such a run (run 023 was stopped and started again, run 024 starts from run 023's ECO database);
- the routes of A0 are not repeatable: run 023 differed from run 022 from global routing on at the same files and thread count, so each figure in the table is that of one route, and the final stage's swaps are there to absorb the spread;
- the report latency on a stream that sends each report to a session holding two drop copies of the previous event (13 to 17 cycles in a scratch testbench, against 11);
- the placed-cell count against the size estimate of about 50,000;
- one mutant in `erg_expand.sv` that no start state used by the sign-off command can show (`runs/rtl_freeze.rst`);
- output setup at SS and port skew at SS pass with little room (run 022: +4.8 ps and 0.4 ps): the select net of `read_copy[6]` drives 66 loads with about 80 ps of wire delay to its far loads, below the slew at which the ECO buffers a net.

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

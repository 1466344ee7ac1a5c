# Urial-ERG

Urial-ERG is the execution-report and drop-copy fan-out generator of an exchange gateway. It takes match events from the matching engine on a 256-bit ingress port, looks up both counterparties' session context, subscriptions and fee codes in ten SRAM macros, and builds FIX-style execution reports and drop copies that leave whole on four 256-bit egress ports to the TCP transmit engines. A register port on its own clock loads the tables, and the market-data feed bus passes through in two register stages. The block is one flat partition in ASAP7 at a 1.125 GHz core clock, delivered in two revisions: A0, and B0, a metal-only respin built from A0's routed database that wraps sequence numbers to 1 and adds a dead-subscription status flag.

![Placement of A0's final database in run 027, each unit in its own colour: sequence banks and tables in the north strip, template banks in the south strip, the feed stages in the channel between the pairs, ingress at the west edge, the lanes in the middle and egress at the east edge](runs/img/027_placement.png)

The picture shows the placed cells of release 1.0's final A0 database (run 027) by unit, drawn by ``make placement-picture``. The pictures of the routed wires are in the run records.

The ports, registers and message format are given in the Interface document, the structure, pipeline, clocking, floorplan and power grid in the Urial-ERG specification, the review findings with their tests in the Design review record, and what chip integration receives, for both revisions, in the Integration notes, all in `doc/`.

## Status

Release 1.1 is in progress and not signed off; release 1.0 stays the latest release. Release 1.1's RTL changes the start rule (commit `63be1ae`, `runs/028_start_rule.rst`). A session's first beat now enters its port buffer at once and waits there, with `eg{p}_valid` low, until the session's previous first beat has left another port. The testbench's chained-session streams and the reference model's worst streams took release 1.0's RTL to 30 cycles. They now give 10 cycles, and the goal `bench_report_latency_chained_cycles` of the locked limits is met in the bench on the A0 and B RTL, with full coverage and every drawn mutant caught.

The release 1.1 flow changes two stages:
- The clock tree stage moves register leaves onto the gate tree, stitches the scan chains again along the built tree, starts and ends each chain near the mean clock arrival, and lets hold repair use the kit's delay cells (`runs/030_hold_buffers.rst`, `e47a999`).
- The ECO's incremental route runs in sessions of its own, each past the pins without access that stopped the one before (DRT-1231; `cc86f5a`, `runs/033_eco_pin_access.rst`). Runs 031 and 032 had stopped on such pins.

Run 034 (`runs/034_release_candidate.rst`) is the first clean-checkout `make signoff` of that flow to pass the ECO (commit `84f052d`):
- Placed cells: 77,191 on the final database, against 81,785.
- Utilization: 52.0%, against 53.0%.
- Hold buffers: 1,183, against 5,266.
- Port registers: within 39.2 ps of the mean clock arrival at SS in the flow's timing, against a limit of 44.4.

Both of its sign-off runs fail, so release 1.1 has no `--release` run:

    SIGNOFF FAIL erg (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL erg_b0 (not signed off): 27 passed; failed: slack, electrical; not applicable: antenna, rebuilt, levels, faults, record

- Setup at SS is -7.2 ps on A0 and -7.3 ps on B0, on two endpoints of the start rule's `wait_start` registers fed from `eg2_ready`.
- Hold at FF is -2.1 ps on A0 and -2.4 ps on B0, on one feed input.
- B0 also has one slew pin at 329.8 ps against 320, on the status flag's re-tied spares.
- Every other check passed: port skew 39.2 ps, clock slew 59.8 ps at TT against 60, DRC, LVS, routing, gatesim, coverage and mutants, the chained-session latency of 10 cycles, every own script and the layout XOR.

The route repeats at a fixed thread count on one machine, but not across machines. Release 1.0 rebuilt on another machine routed differently and failed the utilization target at 53.006% (run 029). Run 034's clock tree and global route repeated a stopped start of the same stage files to the last digit. The room that run 034 leaves for a different route on the targets near their limits:

| target | limit | run 034 | room |
|---|---|---|---|
| utilization | 52% within one point | 52.0% | one point either way; run 029's other route moved release 1.0 by 0.02 points |
| port skew at SS | 44.4 ps | 39.2 ps (A0 and B0) | 5.2 ps; run 029's other route moved release 1.0 by 3.5 ps |
| hold at FF | slack 0 | -2.1 ps (A0), -2.4 ps (B0) | none: missed |
| clock slew at TT | 60 ps | 59.8 ps | 0.2 ps |
| B0 wrap loops, setup at SS | slack 0 | +46.0 ps and more (flow's timing) | about 46 ps |

Release 1.0 is commit `c356054`. Run 027 (`runs/027_release.rst`) is one `make signoff THREADS=10 SIGNOFF_RECORD=--record` on a clean checkout of that commit with an empty `build/` and an empty `HOME`, not stopped or resumed, followed by `signoff run --release` on the same build for each revision. It ended:

    SIGNOFF PASS erg: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS erg: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults      (--release)
    SIGNOFF PASS erg_b0: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS erg_b0: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults              (--release)

`make signoff` passed every own script on A0 and B0 and the layout XOR of A0 and B0 (`XOR PASS: every front-end and in-cell layer is identical`). Both revisions pass the sign-off command (SIGNOFF PASS). Release 1.0 misses two targets of the requirements and is not signed off against them: the report latency of a chained-session stream, which release 1.1's RTL meets in the bench (run 028), and the placed-cell count (81,785 against the size estimate of about 50,000), which stands in `signoff/pending`. The sign-off command of release 1.0 judged neither as the requirements state it: its latency goals took the idle and the rated stream, and it bounds the cell count only by the level's size class of 100,000.

Each figure below is run 027's unless the cell names another run. Run 027 rebuilt run 025's A0 to the byte and run 026's B0 to the byte.

| target | limit | A0 (run 027) | B0 (run 027) | source |
|---|---|---|---|---|
| clk_core setup at SS, 5% OCV, 25 ps uncertainty | slack at least 0 | outputs +18.7 ps (`read_copy[3]` to `eg1_data[108]`); other paths +20.1 ps | +12.2 ps (sequence loop 0 into bit 31, through the wrap gates); outputs +15.0 ps | `slack` |
| setup at TT and FF, shift mode | slack at least 0 | +109.9 ps at TT, +164.4 ps at FF; shift +5.51 ns at SS | +112.2 ps at TT, +164.1 ps at FF; shift +5.51 ns at SS | `slack` |
| hold at SS, TT and FF, func and shift, 8 ps uncertainty | slack at least 0 | +10.5 ps at SS, +12.4 ps at TT, +5.0 ps at FF | +14.2 ps at SS, +10.1 ps at TT, +5.3 ps at FF | `slack` |
| full fan-out rate, four lanes | at most 5 cycles per event | 4.535 random mix, 4.641 shared drop-copy session, 4.533 self-match | the same on the B bench | `bench`, `test=workload` |
| report latency, idle and at one event every 5 cycles | at most 11 cycles | 10 idle, 11 over 1,000 rated events; 30 on the chained-session streams of release 1.1's bench (run 028), against 10 with release 1.1's RTL | the same | `bench`, goals |
| die area | at most 44,000 um2 | 43,958 um2 (165.456 x 265.68 um) | the same | goals |
| utilization, final routed database | 52% | 53.0% (within one point) | 53.0% | `make own-checks` |
| placed cells | about 50,000 | 81,785 (open, see `runs/020_lane_count.rst`) | 81,785 | `placement`, own checks |
| SLVT share | at most 28% of cells | 2.5% (2,057 cells; LVT 7.8%) | 2.5% | own checks |
| spare cells | at least 2% of cell area, 25 um reach | 2.49%, every core point within 24.0 um | 29 of the spares re-tied | own checks |
| register clock-pin slew | 60 ps at TT | 57.2 ps | 57.2 ps | `clocks` |
| port-register skew | 5% of the period (44.4 ps) at every corner | 44.0 ps at SS | 44.0 ps at SS | `clocks` |
| slew, capacitance, port buffers | Liberty limits, a buffer at every switching port | no pin over at any corner or mode; every port buffered | the same | `electrical` |
| static IR drop at the workload's power, 2 mW a SRAM | at most 2.5% per rail | 1.60% at 106.3 mW (estimate: typical SRAM views) | 1.60% at 106.3 mW (estimate) | `power`, `ir` |
| DRC | no class beyond a stock block's | no marker in a judged rule | no marker in a judged rule | `drc` |
| LVS, routing | no open or short, no router marker | pass, 903,517 um of wire | pass, 904,112 um | `lvs`, `routing` |
| gate-level simulation | every bench run on the synthesized and final netlists | 24 of 24 | 24 of 24 on the B bench | `gatesim` |
| equivalence | final netlist equals the synthesized one | pass | pass against the B RTL's synthesis | `equiv`, `rtl` |
| coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 100% of lines and branches; every mutant in both draws killed | the same on the B RTL | `coverage`, `mutants` |
| scan shift | every chain shifts | all 16 chains shift without a mismatch | the same, with the flag flop in chain 3 | `make scan-shift` |
| four-state reset simulation | no control output unknown after reset | pass on the synthesized and the final netlist | pass on the final netlist | `make reset-x` |
| metal-only respin | no cell added, removed, resized or moved; each change within 30 gates | | 0 added, removed, resized, moved; 56 nets routed again; wrap 23 spare cells, flag 6 | `frozen`, goals, `flow/b0_eco.tcl` |
| layout XOR of A0 and B0 | empty on front-end and in-cell layers | | all 18 layers identical | `make b0-xor` |

Closed in this pass: release 1.0, with both revisions signed off and released from one clean-checkout run (run 027), after run 025's B0 short at a landing held inside a pin was removed by the landing route's clearance from other nets' shapes (`1ef3230`, tried in run 026). Earlier passes closed A0's release bars and the final stage's threshold-voltage swaps (run 025), B0's layout XOR on M1 with the landing route (runs 023 and 024), A0's setup with the ECO on extracted parasitics and B0's STATUS read path (run 022), the RTL batch (commit `4b6f7e7`, `runs/rtl_freeze.rst`), the power grid's via stacks, clock slew and port skew, hold in every mode and corner, the port buffers and slew, the sign-off netlist simulation with power and static drop, and the B stepping from its RTL patch to a sign-off run of its own.

Open, each with its cause in `runs/` or `signoff/pending`:

- in release 1.0, the report latency on a stream that sends each report to a session holding two drop copies of the previous event (30 cycles on release 1.1's bench, against 11), which release 1.1's RTL brings to 10;
- the placed-cell count against the size estimate of about 50,000;
- A0's routes: runs 022, 025 and 027 routed alike, and run 023, from the same thread count, did not; the cause was not found;
- one mutant in `erg_expand.sv` that no start state used by the sign-off command can show (`runs/rtl_freeze.rst`);
- in release 1.0, port skew at SS passes with 0.4 ps of room (44.0 ps against 44.4 on A0 and B0), at `u_egress.g_port[1].g_active.read_pointer_reg`, whose place in the clock tree decides it;
- release 1.1 itself (run 034): setup at SS (-7.2 ps on A0 from `eg2_ready` into the start rule's `wait_start` registers of egress port 0, clocked 20.9 ps before the mean), hold at FF (-2.1 ps on `feed_in[269]`) and, on B0, one slew pin of the status flag's spares (329.8 ps against 320). The ECO's incremental route lost 62 ps of setup against its repair's estimate, mostly on a far-load buffer with 106 loads whose net the repair timed without wires. The ECO now repairs the first pass's routed database in a second pass where its route leaves a miss. On run 034's database (run 035) that pass added 55 cells, routed in its second session, and after the final stage closed hold (+7.5 ps at SS and FF) but left setup at SS at -10.0 ps on the same two `wait_start` endpoints, whose cells are all SLVT already. Clocking those registers later within the port room moved the worst one's clock by 23 ps, but the same repair's hold pass then put a buffer on the input `eg1_ready` that cost 36 ps on its path, so the step was not kept (run 036). Keeping hold delay off shared input nets, or a shorter path from `eg{p}_ready`, comes next, and after that the sign-off and `--release` runs of A0 and B0 from one clean run;
- the ECO's route still stops on SDFHx1 data and scan pins that its wiring reaches away from their access points (three attempts in run 034, each about 7 to 29 minutes), and the cause in the router is not settled (`runs/033_eco_pin_access.rst`).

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
| `make tb-lanes5`, `make rtl-trace STREAM=N` | the bench's functional runs on a five-lane copy of the top, and a cycle trace of a latency stream in the RTL against the reference model |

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

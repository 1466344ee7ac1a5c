run,name,rtl,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,placed_cells,note
001,first_placement,dcaf818 with uncommitted units,detailed placement,-334.8,-345165,not judged,not routed,not run,22239,not counted,ripple carry in the sequence loop
002,global_placement,dcaf818 with uncommitted units,global placement and repair,-714.0,-878196,not judged,not routed,not run,,,without timing-driven placement
003,power_grid,dcaf818 with uncommitted units,detailed placement,,,,,,,,IR 7.42% to 1.82% (estimate)
004,placement_on_committed_rtl,2c9925c,detailed placement,-314.3,-346085,not judged,not routed,not run,20826,74803,16 chains and spares placed
005,placement_run_time,23d2d82,detailed placement,-307.7,-316882,not judged,0 (global route without clk_core and scan_en),not run,20446,72118,global placement 12.0 to 3.5 min; feed stages fixed during placement; synthesis buffers removed; scan_en buffered
006,placement_on_shortened_paths,24565a0,detailed placement,-115.1,-4748,not judged,not routed,not run,20534,71607,bank and dispatch paths pass; worst is the egress done tag into the lanes; repair_timing trial reached -2.4 ps
007,start_permission,87dd403,detailed placement,-4.3,-10.7,not judged,not routed,not run,20675,72581,start permission registered with a single-predecessor bypass in egress; setup repair after placement
008,clock_tree,87dd403,clock tree with setup and hold repair,-147.1,-7538,-129.2 at SS; -71.1 at FF,not routed,not run,22452,90920,BUFx12f tree; SRAM clocks on register leaves; clock-gate enables and spare-flop scan inputs fail
009,global_route,87dd403,global route,-171.4,-15120,-177.7 at SS; -114.8 at FF,0,not run,22452,90920,7 GCells over at iteration 5 and none at the end; 27% usage; a route of an earlier run of the same tree stage differed in hold by up to 27 ps
020,lane_count,2fe36d5,synthesis,,,,,,9714,68083 synthesized,LANES 3/4/5 give 58457/68083/76667 cells; LANES stays 4
010,clock_gate_clones,8f735c3,global route,-120.9,-38414,-40.4 at SS; -25.8 at FF,0,not run,21916,84434,gates cloned to 20 flops and driving them at ICGx4; tree for the port nets only; groups split by count straddled gaps (188.6 ps clock slew)
011,first_full_pass,8f735c3,final database and GDS,-125.4,-36048,-3.2 at SS; -27.8 at FF,0,0 router markers,21888,83410,gate groups clustered by distance; detailed route 48 min with no marker; first ECO dropped wires; extracted by the flow
012,first_signoff,8f735c3,sign-off without the ECO,-125.4,-28390,-17.0 at SS; -27.8 at FF,0,830 (M6.W.2 and V7.M7.EN.1 at grid vias),21888,83410,SIGNOFF FAIL: 20 passed; drc slack clocks electrical failed; gatesim power ir sdc open
013,eco_signoff,8f735c3,sign-off after the ECO,-91.6,-6976,-17.0 at SS; -27.8 at FF,0,830 (M6.W.2 and V7.M7.EN.1 at grid vias),21888,83410,1558 flavour swaps applied to the routed database; every miss on signoff/pending
014,batch_placement,4b6f7e7 without read copies and third request,clock tree with setup and hold repair,-2.7,-5.6,11.6 at SS; 1.0 at FF,not routed,not run,22247,80298,RTL batch judged at placement (-7.3 ps before the tree); feed port buffers joined to their region; scan chains by clock net in bands: hold buffers 7863 -> 4463
015,eco_with_new_cells,8f735c3 (run 011 database),ECO incremental route (stopped),-40.5 estimated,-182.6 estimated,8.0 estimated,0,not run,,,ECO with 456 new cells legalized; DRT-1231 on an untouched flop's SE pin; second round passed the point of the error and was stopped for memory
016,full_pass,6a29f55,make signoff from a clean checkout (A0),-14.9,-126.8,+3.9 at SS; +5.5 at FF,0,0 in judged rules,22073,81625,SIGNOFF OPEN after the pending list was brought up to date: 25 passed; setup -14.9 ps and output setup -12.2 ps at SS and 22 slew pins at FF open; hold; clocks; DRC; gatesim; power 105.9 mW; IR 1.58%
017,b0,6a29f55,B0 from run 016's final database,-14.7,-136.5,+5.6,0,0 in judged rules,22073,81625,29 spare cells re-tied; 0 cells added removed resized or moved; equivalence to the B RTL proved; XOR 137 shapes on M1 at new VIA12 landings
018,eco_repairs,6a29f55 (run 016 databases),ECO sessions without detailed route,-14.9 -> +5.3 estimated on the worst enable,,not judged,not routed,not run,,,clock-gate skew and far-load buffers tried before they entered the flow; the ECO that reached detailed routing was stopped for memory
019,release_candidate,f181740,make signoff from a clean checkout (A0),-9.3,-12.8,+7.0 at SS; +5.0 at FF,0,0 in judged rules,22098,81871,101 clock-gate skew buffers and 2 far-load buffers in the ECO; slew misses closed; setup -9.3 ps (1 endpoint) and output setup -15.4 ps (7) open
021,eco_on_parasitics,f181740 (run 019 routed database),ECO with far-load buffers first and no gate cloning,+16.0,0,+5.1 at SS; +5.7 at FF,0,not run,,,sign-off --only slack and electrical: setup +16.0 ps and outputs +9.8 ps at SS; hold +5.1 ps; no electrical miss; not yet in a clean make signoff
022,release_candidate,41493a6,make signoff from a clean checkout (A0),+4.8,0,+10.5 at SS; +5.0 at FF,0,0 in judged rules,22097,81785,A0 SIGNOFF PASS; far-load buffers first and no cloning in the ECO; vias inside M1 pins; B0 read gates beside the read data register; M1 XOR 58 slivers
023,landing_route,6fea11a (A0) and 976aba1 (B0),make signoff from a clean checkout; stopped and started again on the same build at B0,-11.0,0,+11.7 at SS; +4.0 at FF,0,0 in judged rules,22102,81860,B0 XOR identical on all 18 layers (landing route in 3 rounds); A0 route differs from run 022 and fails output setup -11.0 ps and one slew pin (323 ps); B0 one M2 corner spacing at a held patch
024,vt_swap,a2af394 and 1e7cecb on run 023 ECO database,final stage with threshold-voltage swaps and B0 with held patches (not a clean run),+16.8,0,+11.7 at SS; +4.0 at FF,0,0 in judged rules,22102,81860,A0 SIGNOFF PASS after 160 cells one flavour faster; B0 XOR identical on all 18 layers; B0 SIGNOFF PASS (29 checks)
025,clean_run,2ce7c48,make signoff from a clean checkout (A0 and B0),+18.7,0,+10.5 at SS; +5.0 at FF,0,0 in judged rules,22097,81785,A0 SIGNOFF PASS and --release PASS (route identical to run 022; 300 cells one flavour faster); B0 LVS one M2 short at a landing held inside a pin; B0 sign-off driver killed by the OOM killer without a verdict; B0 XOR identical on all 18 layers
026,landing_clearance,1ef3230 on run 025 A0,B0 landing route with clearance from held nets (not a clean run),,,,0,,,81785,B0 LVS and routing PASS (short gone) and frozen PASS with zero-change goals; XOR identical on all 18 layers; B0 whole sign-off not run
027,release,c356054,make signoff from a clean checkout (A0 and B0) and --release for both,+18.7 (B0 +12.2),0,+10.5 at SS; +5.0 at FF (B0 +14.2 and +5.3),0,0 in judged rules,22097,81785,Release 1.0: A0 SIGNOFF PASS (27) and --release PASS (28); B0 SIGNOFF PASS (28) and --release PASS (29); XOR identical on all 18 layers; own scripts pass; A0 is run 025 and B0 run 026 to the byte
028,start_rule,63be1ae,bench and model; synthesis to global route (flow of release 1.0),-29.7 at global route (+1.9 at placement),-1265.5 at global route,-7.9 at SS; -9.3 at FF (global route),not judged,not run,,80322 at the clock tree,report latency 10 cycles on every chained and replayed stream (30 on release 1.0 RTL); rates 4.500 to 4.501; coverage and mutants full
029,release_rebuilt,dea67d9 on another machine,make signoff from a clean checkout (reported; logs not kept),+15.1 (B0 +9.3),,+4.5 at FF,,,,81899,both sign-off runs PASS; own target check FAIL utilization 53.006%; route differed from run 027 from detailed route on
030,hold_buffers,c356054 with the clock tree stage of f198cbb,clock tree and global route on run 027 placement,-42.3 at global route (+0.7 at the tree),,+8.9 at FF (tree); -15.4 at FF (global route),0,not run,,77076 at the clock tree,hold cells 859 against 4676 (scan inputs 96 against 2398); utilization 52.0% at the tree against 52.8%; port registers 40.1 ps from the mean
031,first_clean_run,42e58d8,make signoff from a clean checkout; stopped in the fourth ECO round,-45.7 at detailed route,-3713.1 at detailed route,+1.5 at SS; -10.0 at FF (detailed route),0,0 router violations,,76566 at the clock tree,hold buffers 843 at the tree; utilization 51.9% at the tree; ECO stopped three rounds on a scan-enable pin without access (DRT-1231)
032,second_clean_run,752248b,make signoff from a clean checkout; in its ECO when recorded,-34.6 at detailed route,-3420.5 at detailed route,-16.4 at SS; -10.6 at FF (detailed route),0,0 router violations,,76614 at the clock tree,hold buffers 891 at the tree; utilization 51.9% at the tree; ECO round 1 stopped on a scan-enable pin without access despite the neighbour reroute
033,eco_pin_access,752248b (scratch sessions on run 032's routed database),ECO detailed route from the database written after its incremental global route,,,,,,,,the stop on u_ingress.g_body[3].body_high[73]_reg/SE (DRT-1231) repeats from the saved database; -min_access_points 8 and a second route in one session do not help; a fresh session per attempt kept (cc86f5a)
034,release_candidate,84f052d,make signoff from a clean checkout; exit status 2: SIGNOFF FAIL erg (slack) and erg_b0 (slack and electrical),-6.6 at SS after the final stage (-42.2 after the ECO route),-10.8 after the final stage,+1.3 at SS; -2.0 at FF (final stage),0,0 router violations,13271,77191,utilization 52.0%; hold buffers 907 at the tree and 276 in the ECO; ECO route passed in its fourth session after three stops on pins without access; two setup endpoints on eg2_ready into wait_start registers
035,eco_second_pass,bc7a2ba (scratch folder on run 034's ECO database),second ECO pass with its route and the final stage,-10.0 at SS after the final stage (-9.7 after the route),-16.2 after the final stage,+7.5 at SS; +7.6 at FF,0,0 router violations,,,55 cells added and 12 resized; route passed in its second session after one stop on u_reg_port.reg_ack_reg/SE; hold closed; two setup endpoints on eg2_ready into wait_start registers remain
036,register_skew,bc7a2ba with an uncommitted register_skew step (scratch folder on run 035's database),second ECO pass with useful skew on seven wait_start registers; route only,-12.7 at SS after the route,-54.1 after the route,+9.4 at SS; +6.6 at FF,0,0 router violations,,,capture clock 23.0 ps later on the worst register but a hold buffer on eg1_ready added 36.1 ps to its path; step not committed
037,hold_placement_status_repeater,ebe286b and 985aa4f (scratch folders on run 035's ECO database and run 034's A0),second ECO pass repair only (route stopped); B0 re-tie and route,+20.4 at SS in the repair's estimate after hold repair,0.0 (estimate),+8.7 at SS; +8.0 at FF (estimate),0,0 router violations (B0),,,16 hold buffers and none on an eg*_ready input; B0 status event through two spare inverters (slew 179.5 ps at the NOR2 against 329.8); landing route in 5 of 5 rounds
038,clean_run_c7d1cf8,c7d1cf8 (clean checkout; make signoff THREADS=10),A0 and B0 to sign-off,+11.2 at SS (A0 sign-off); +12.6 (B0),0,+7.4 at FF (A0 and B0),0,1 router marker in B0 (M2 corner spacing at a held landing),13276,77250,A0 SIGNOFF PASS; B0 SIGNOFF FAIL on routing; size breakdown failed on the register skew buffers; exit 2 after 272 min; groute and routed databases identical to run 034
039,release_1_1,4d1286f (clean checkout; make signoff THREADS=10 SIGNOFF_RECORD=--record; then make signoff-release),A0 and B0 to sign-off and --release,+11.2 at SS (A0 and B0),0,+7.4 at FF (A0 and B0),0,0 router violations (A0 and B0),13276,77250,Release 1.1: A0 SIGNOFF PASS (28); B0 SIGNOFF PASS (29); XOR identical; own scripts pass; exit 0 after 288 min; A0 identical to run 038 to the byte; B0 landing check routed one A0 net again; --release PASS for A0 (29) and B0 (30) with record 23 of 23
040,four_faults_layout,f1cf6a3 (clean checkout; make signoff THREADS=10 SIGNOFF_RECORD=--record),A0 and B0 to sign-off,+11.3 at SS (A0 and B0),0,+8.0 (A0 and B0),0,1 router marker in B0 (M2 min area at a held landing),13171,not counted,A0 SIGNOFF FAIL on clocks (slew 64.6 ps at TT); B0 SIGNOFF FAIL on clocks routing drc; exit 2 after 326 min
041,bench_faults,a4a6634 (make tb-sim; b0-tb-sim; tb-lanes3; tb-lanes5; ci-flow),bench and constraint checks,not timed,not timed,not timed,not routed,not run,not placed,not counted,new checks fail on release 1.1 RTL and pass now; 3 lanes 6.007 and 5 lanes 5.273 cycles per event
042,release_1_2_candidate,1488c81 (make signoff THREADS=10 SIGNOFF_RECORD=--record in run 040 build from the final stage on; then c64aa5a and make signoff-release),A0 and B0 final stage to sign-off and --release,+10.5 at SS (A0); +11.6 (B0),0,+7.7 at FF (A0); +8.0 (B0),0,0 router violations (A0 and B0),13171,76738,Release 1.2: clock slew 55.7 ps at TT after 19 leaf clock-gate swaps; B0 landing grown at one held VIA12; XOR identical; own scripts pass; make signoff exit 2 on four stale pending rows only; make signoff-release cut off when the machine was replaced (no verdict read); record not renewed
043,release_1_2_clean,c64aa5a (clean checkout; make signoff THREADS=10 SIGNOFF_THREADS=6 SIGNOFF_RECORD=--record; then make signoff-release SIGNOFF_THREADS=7),A0 and B0 from an empty build folder to sign-off and --release,+10.5 at SS (A0); +11.6 (B0),0,+7.7 at FF (A0); +8.0 (B0),0,0 router violations (A0 and B0),13171,76738,Release 1.2: A0 SIGNOFF PASS (27) and B0 (28); --release PASS for A0 (28) and B0 (29) with record 24 of 24; XOR identical; own scripts pass; exit 0 after 307 min; every figure equals run 042's

run,stage reached,WNS ps,TNS ps,hold ps,overflow,DRC count,standard-cell area um2,cells,notes
synth-booth-d780,synth,-121.7,-28449,,,,9792,78136,TAPS 2; zero-wire STA at SS mode_a; 612 failing endpoints
synth-plain-d780,synth,,,,,,10430,84963,TAPS 2 without synth -booth; rejected
synth-booth-d780-taps3,synth,,,,,,,97867,TAPS 3 for the depth decision
synth-booth-d600,synth,-118.7,-20453,,,,,78115,TAPS 2; zero-wire STA at SS mode_a; 515 failing endpoints
place-e39af47,place,-31.0,-3527,19.7,,,11676,88641,RTL working tree at e39af47; mode_a; mode_b +166.4 ps; SLVT 6.7%; utilisation 55.2%
place-0b2f221,place,-3.3,-35.2,21.8,,,11719,88213,make place; RTL working tree at 0b2f221; mode_a; mode_b +194.0 ps; SLVT 0.4%; utilisation 55.3%
cts-trial-default,cts trial,,,,,,,,on place-e39af47; core_clk 1016 ps skew 211; aclk 1331; fb_clk 675 skew 141; CTS delay-buffer chains
cts-trial-no-insertion-delay,cts trial,,,,,,,,on place-e39af47; core_clk 850 ps (registers 351 to 372) skew 499; aclk 670; fb_clk 717 skew 525
place-f4d202f,place,-2.5,-24.0,23.2,,,11769,88235,unturned floorplan; mode_a; mode_b +194.9 ps; SLVT 0.4%; utilisation 55.4%; 97 lock-up latches
cts-f4d202f,cts,-0.13,-0.15,14.46,,,11839,89714,SS after repair; core_clk 442 ps skew 93; aclk 408; fb_clk 310 skew 81 (tree database)
global-route-f4d202f,global route,-0.96,-1.0,15.05,0,,11863,89940,SS setup and hold repair; 20% of M2 to M7 used
hold-fast-f4d202f,hold at FF,,,-11.3,0,,11919,90709,FF alone; -43.1 ps before; TNS -189 ps after; 2.16 um pin strips hard
detail-route-f4d202f,detail route,,,,,,,,stopped at 20% of the first iteration with DRT-0255 at MY macro pins (results macro and capture macro 4)
place-924da5d,place,-3.65,-28.2,,,,11778,,macro origins on the M4 track pitch; mode_a; from here on report_design_area less the 10701.6 um2 of the 20 macros
cts-244e8f5,cts,-0.58,-1.4,6.72,,,11963,,designed trees; core_clk 321 ps skew 44; aclk 352; fb_clk 285 skew 46 (make clock-report on 6_cts.odb)
global-route-244e8f5,global route,0.01,0.0,15.32,0,,11977,,SS setup and hold repair; 20% of M2 to M7 used
hold-fast-a5bdfb6,hold at FF,,,-12.76,0,,12034,,FF alone; -35.2 ps before; TNS -307 ps after; full global route after the repair
detail-route-c34bda3,detail route,-9.64,-31.0,13.65,,1,12034,,SS extracted by OpenRCX in the ECO session; one M4 spacing marker from iteration 10 to 64; 54 min on 9 threads
eco-0fa70fa,eco,0.56,,,,,,,setup repair and scan_en tree on the routed database; detailed route stopped on a connectivity break (in_i[15]); not in the GDS
place-f217907,place,-3.70,-33.1,22.7,,,11832,88490,second full run from synthesis with kept register names and the new grid; scan_en and test_mode trees at placement; mode_a
cts-a55aadb,cts,-0.04,-0.05,15.04,,,12032,,designed trees with the write-leg synchroniser buffer; core_clk 338 ps skew 61; aclk 354; fb_clk 287 skew 47 (make clock-report on 6_cts.odb)
global-route-a55aadb,global route,11.17,0.0,15.58,0,,12056,,setup repaired with 12 ps margin; 16 min; 22% of M2 to M7 used
hold-a55aadb,hold by mode,,,-11.68,0,,12201,,five sessions: mode_a FF -27.3 to +10.0 before a full reroute; mode_b FF -62.0 to +5.0; mode_b SS +29.2; shift SS -44.9 to +11.8; shift FF +10.0
detail-route-a55aadb,detail route,-12.64,-12.64,28.21,,0,12201,,SS extracted by OpenRCX in the ECO session; no marker after the last iteration; 45 min on 10 threads
eco-3e34754,eco,3.60,0.0,4.29,,0,12205,,setup at SS then hold at FF in mode_a (-1.05 to +4.29) and mode_b (+4.29 to +5.19); each routed clean; 22 to 23 min a stage on 12 threads
place-1e28ecf,placement,-3.7,-33.5,22.7,,,11884,88937,scan_en and test_mode tree nets over 24 loads cut into 446 groups with a BUFx4f each; 231 s on 12 threads
cts-1e28ecf,cts,-0.13,-0.18,15.04,,,12085,,two stock fb_clock leaf buffers moved to the centre of their sinks (71.0 and 29.1 um); 814 s
global-route-1e28ecf,global route,9.75,0.0,15.57,0,,12110,,setup repaired with 12 ps margin; 895 s
hold-1e28ecf,hold by mode,,,-12.56,0,,12378,,five sessions with the shift view: mode_a FF -27.3 to -12.6 (1528 buffers); mode_b FF -63.3 to +5.7 (36); mode_b SS +27.8; shift SS -224.4 to -110.7 (103; RSZ-0064 after one call); shift FF -99.1 to -4.0 (988; full reroute after GRT-0183)
detail-route-1e28ecf,detail route,-93.80,-1362.8,27.78,,0,12378,,SS extracted by OpenRCX in the ECO session; worst at u_axi_bridge.aw_address[10] behind the shift hold buffers on the AXI inputs; no marker; 32 min on 12 threads
eco-af1e939,eco,3.36,0.0,5.10,,0,12381,,setup at SS -93.80 to -0.66 (70 resized); hold at FF in mode_a and mode_b already +5.30; shift hold at SS -3.82 to +5.10 (8 buffers); final setup at SS -0.66 to +3.36; all routed clean; 69 min for the five stages
fresh-clone-bc9ff98,sign-off,3.36,0.0,0.66,,0,,94146,make signoff THREADS=12 from a fresh clone with an empty build folder; flow 13100 s to a layout byte-identical to 8a31518 from detailed routing on (GDS apart from time stamps); sign-off command SIGNOFF PASS (28 passed; lock not applicable); WNS and hold from the sign-off command at SS and FF
comp-synth-1d9b6f3,synth,,,,,,11139,89773,derivative dessiatine_comp at TAPS 2; 2521 cells over release 1.0; core 257.202 x 171.450 um at 53% and 3:2
comp-place-65ff83f,placement,-3.2,-34.8,22.8,,,12289,91572,derivative; mode_a; mode_b +194.2 ps; SLVT 0.4%; utilisation 55.5%; 444 endpoints below +20 ps; global placement 1533 s and placement 195 s on 6 threads
comp-cts-trial-release-trees,cts trial,,,,,,,,derivative on comp-place-65ff83f; designed trees of release 1.0 without repair; core_clk 345.9 ps (mode_b 347.7) skew 55.9; aclk 371.5; fb_clk 291.3 skew 63.8
comp-cts-trial-d3b96ff,cts trial,-50.3,-4286.3,-141.4,,,12411,91948,derivative; macro leaves split; no repair; core_clk 336.5 ps (mode_b 338.3) skew 46.6; aclk 371.5 (mode_b 373.3); fb_clk 291.3 skew 63.8 (make clock-report on 6_cts_trial.odb)
hold-guarded-1e28ecf,hold by mode,-5.50,,9.37,,,,,flow/lib/hold_guarded.tcl on release 1.0's global route in a scratch folder with 6 threads; mode_a FF -27.3 to +10.0 in three rounds (1857 cells); mode_b FF -63.3 to +10.0 (9); mode_b SS +30.2; shift SS -224.4 to +10.0 (1128); shift FF -44.5 to +10.0 (664); 46 buffers removed for mode_a; shift hold left at -75.0 (SS) and -80.0 (FF); WNS is mode_a at SS on global routes where flow/lib/hold.tcl gave -103.3
comp-detail-route-d62d51a,detail route,0.56,0.0,24.00,,0,,,derivative; make gds BLOCK=dessiatine_comp THREADS=12; guarded hold sessions (mode_a setup 11.17 to 1.16 ps at global route; shift FF stopped on GRT-0183 and started again; 142 hold buffers removed by the guard); detailed route 2593 s with 0 violations; setup and hold are mode_a at SS on the extraction of the ECO setup stage before any change
comp-eco-d62d51a,eco,1.68,0.0,5.26,,,,,derivative; ECO stages after comp-detail-route-d62d51a; setup mode_a SS +0.56 to +1.68 (13 cells); hold mode_a FF -2.43 to +3.72 (8); hold mode_b FF +5.26 (1); shift hold SS -127.55 with 41 buffers stopped in its detailed route on DRT-0206 (s_axi_wdata[1] under the north pins at a 0.166 um pitch); hold column is mode_b FF
comp-eco-e2643d6,eco,6.10,0.0,1.27,,0,,,derivative; ECO stages again from comp-detail-route-d62d51a with port nets kept out of hold repair (flow/lib/eco_comp.tcl) and a full route in the shift stages (flow/lib/eco_comp_shift.tcl); setup mode_a SS +0.56 to +1.68; hold mode_a FF -2.43 to +3.72; mode_b FF +5.26; shift SS -127.55 to +4.29 (42 cells in 2834 s); setup mode_a SS +6.10; shift FF -41.73 to +1.27 (29 cells in 2694 s); every route 0 violations; hold column is shift FF
comp-signoff-847ad41,signoff,-8.70,-24.41,0.006,,0,12600,96900,derivative; make signoff from a clean clone of 847ad41; SIGNOFF FAIL 28 passed; slack setup mode_a SS -8.7 ps at u_capture.u_power_record.gather[24] behind four shift FF hold buffers; every own report passed; IR 2.11/2.23%; power 135.1 mW (estimates)
comp-eco-last-8c41865,eco,6.45,0.0,0.006,,0,,,derivative; last setup stage mode_a SS -8.70 to +6.45 (2 Vt swaps; 60 nets; 1485 s); signoff --only slack on its GDS: 54 of 54 passed; hold column is shift FF from that run
comp-signoff-1ff3241,signoff,6.46,0.0,0.006,,0,12600,96900,derivative; make signoff BLOCK=dessiatine_comp THREADS=12 from a clean clone of 1ff3241 in 4472 s; SIGNOFF PASS 29 passed; every own report passed; IR 2.11/2.23%; power 135.1 mW (estimates); hold column is shift FF
comp-release-77a38f7,signoff,6.46,0.0,0.006,,0,12600,96900,derivative; signoff run signoff/dessiatine_comp.toml --release on the GDS of 1ff3241 at 77a38f7 in 3478 s; SIGNOFF PASS 30 passed; record 18 of 18 equal to runs/signoff.csv; release 1.0 at 77a38f7: 17 stages current and lock/design/bench/mutants/coverage passed; hold column is shift FF
switch-sims-1adb274,netlist simulation,,,,,,,,release 1.0 final netlist with the runner of 1adb274 (NETLIST_DIR=build/records/netlist; 3 jobs); switch-sim 16 of 16 offsets (shortest pulse 407 ps; 169 s); switch-sim-fail EXPECTED FAILURE SEEN with 8 of 16 offsets failing (low pulses down to 15 ps; 162 s); the runner of ffc61a4 gave EXPECTED FAILURE MISSING on the same interlock image
ci-6869724,ci,,,,,,,,three levels; .ci/run on a clean clone of 6869724 with an empty HOME in 1422 s beside other runs (load average 16 to 28 on 15 cores); release 1.0 and the derivative passed every check; ECO cases and bench 18 of 18 and coverage 3 of 3 and mutants 15 of 15 passed but design failed 13 of 14 (its specification is not committed) and its early check was skipped behind it; lock not applicable in the clone
ci-fbd3aae,ci,,,,,,,,three levels; .ci/run on a clean clone of fbd3aae with an empty HOME in 1292 s beside other runs (load average 14 to 25 on 15 cores); release 1.0 and the derivative passed every check (early checks 345 and 426 s at -j 6); ECO failed design 13 of 14 (its specification is not committed) while its cases and bench 18 of 18 and coverage 3 of 3 and mutants 15 of 15 and early check (614 s) passed; slowest chain the derivative's placement to its floorplan check; lock not applicable in the clone
eco1-trial1-95847d6,eco patch,-45.8,-353.6,27.8,,0,12228,94255,ECO stage on release 1.0's 8_6 database at 3 threads (4714 s); 109 cells added and 1210 nets routed again; mode_a SS setup at the tap rows of branch 1 after a 65 um scan wire on x_q_history[0][9]'s QN net; carried to fill and GDS in a scratch folder: frozen 5 of 5 (1015 nets rerouted) and equiv and placement and routing and structure passed; scan shift and four-state and zero-delay switch passed
eco1-trial2-fc0ec33,eco patch,2.2,0,27.8,,0,,,ECO stage with scan buffers on links over 10 um at 3 threads (6231 s); 115 cells added and 1216 nets routed again; flow extraction; shift FF hold +3.6 ps on the new link sticky[10] to scratch[6] and +6.7 ps into irq_enable[10] (report session); functional FF hold of new D pins 28 ps or more
eco1-record-979ba75,signoff,2.2,0,0.6,,0,12229,94262,make signoff BLOCK=dessiatine_eco1 at 979ba75 on the layout of record (4775 s); SIGNOFF FAIL with 29 passed and gatesim failed (synth rate_switch seed 2 counted the power-up rate change; bench fixed in 7a1d503 where bench and gatesim passed 24 of 24); frozen and goals and equiv and rtl passed; own reports passed
comp-rebuild-d06180d,gds,,,,,,,,make signoff BLOCK=dessiatine_comp THREADS=12 in a clean clone of d06180d with an empty build folder beside other runs; flow to GDS in about 6.9 h; synthesis to tree databases and the final DEF and netlist byte-identical to the signed-off build; databases from global route on differ in bytes; sign-off part not finished in this record
comp-rebuild-d06180d-signoff,signoff,6.455,0,0.006,,0,12600,96900,sign-off part of make signoff BLOCK=dessiatine_comp THREADS=12 in the clean clone of d06180d resumed after the session stop with every stage current (6853 s at nice 10 beside other runs); SIGNOFF PASS with 29 passed; --record figures byte-equal to the committed rows; own reports passed (insertion and cells and views equal and scan and switch SDF SS TT FF and reset)
comp-rebuild-odb-diff,gds,,,,,,,,flow/diag/odb_access_points.py on the global route and detailed route and last ECO databases of the rebuild and the signed-off build; access points and preferred pin access points and guides equal; 26 and 18 and 16 access points in another database order from the 12-thread pin access step
eco1-release-8b60693,signoff,2.168,0,0.622,,0,12229,,signoff run --release for dessiatine_eco1 in the working checkout at 8b60693 on the layout of record (6954 s at nice 5 beside other runs); SIGNOFF PASS with 31 passed; record 17 of 17; frozen 5 of 5 and goals 17 of 17 (116 cells added and 1016 nets rerouted); a first start at 1e59abe read bench copies made before 7a1d503 and was stopped after gatesim failed as at 979ba75
fn19-21fd364,function,,,,,,,,signoff run --only lock and design and bench and mutants and coverage at 21fd364 for dessiatine (5 passed in 1050 s) and dessiatine_comp (5 passed in 1153 s); bench 17 of 17 and 18 of 18
eco1-clean-1e59abe,gds,,,,,,,,make signoff BLOCK=dessiatine_eco1 THREADS=12 in a clean clone of 1e59abe with an empty build folder; flow to the ECO's GDS in 5 h 09 min (18479 s of stages); release 1.0 databases byte-identical except global route and hold (one register's preferred pin access points); 8_6 start database and every ECO database and the final DEF and netlist byte-identical; GDS differs only in date stamps; sign-off part running when this row was written
eco1-clean-1e59abe-signoff,signoff,2.168,0,0.622,,0,12229,94262,make signoff BLOCK=dessiatine_eco1 THREADS=12 in the clean clone of 1e59abe with an empty build folder exited 0 after 24159 s; SIGNOFF PASS with 30 passed; --record figures byte-equal to the committed rows; own reports passed (insertion and skew in both modes and cells and SLVT and views equal and scan 8 chains and switch zero delay and SDF SS TT FF and four-state reset)
ci-place-demo-230342d,ci,,,,,,,,release 1.0 alone; make ci-release in a scratch clone of 230342d with a comment line appended to flow/dessiatine/floorplan.tcl on 8 cores beside other runs; the placement digest differed on that file and the level was placed (synthesis 155 s; grid 160 s; global placement 119 s; placement 326 s; floorplan check 163 s with 120 lock-up latches) and early-checked; passed in 1038 s
ci-pending-demo-230342d,ci,,,,,,,,release 1.0 alone; make ci-release in a scratch clone of 230342d with the row dessiatine:bench:workload_a added to signoff/pending; placement skipped on an equal digest; the sign-off command failed bench on the row with nothing under it and CI's report reading failed on the row; failed in 653 s
ci-open-demo-230342d,ci,,,,,,,,release 1.0 alone; same clone with doc/plan.rst moved away and the row dessiatine:design:files added; the function run ended SIGNOFF PARTIAL with design open and exit 0; CI's report reading failed on the open item and the row; failed in 641 s
ci-a8d88d9,ci,,,,,,,,four levels; .ci/run on a clean clone of a8d88d9 with an empty HOME and build folder on 8 cores beside other runs (load average about 10) in 912 s; releases 1.0 and 1.1 skipped placement on equal digests and passed their function checks (585 and 666 s); the ECO passed every check (early check last at 912 s); level 1.3 failed design (no specification committed) and its floorplan check (no script committed) while its bench and coverage and mutants and placement and early check passed
ci-3b398aa,ci,,,,,,,,four levels; .ci/run on a clean clone of 3b398aa with an empty HOME and build folder on 8 cores beside other runs (load average about 10) in 912 s; releases 1.0 and 1.1 skipped placement on equal digests and passed their function checks (639 and 548 s); the ECO passed every check; level 1.3 passed its function checks and early check but its placement stopped with DPL-0033 (1595 row edge cells not in rows) on the floorplan of 8707dcf so its floorplan check did not run
ci-ced015f,ci,,,,,,,,four levels; .ci/run on a clean clone of ced015f with an empty HOME and build folder on 8 cores beside other runs (load average 13 to 22) in 1186 s; passed; releases 1.0 and 1.1 skipped placement on equal digests and passed their function checks (766 and 667 s); the ECO passed every check (early check 1075 s); level 1.3 passed its function checks and early check and its placement on the outline of 725ead3 (placement 406 s) and floorplan check (206 s; utilisation 67.9%; 20 macros; 8 chains; 112 lock-up latches) which ended the run
dense-function-4469966,function,,,,,,,,make dense-src then signoff run signoff/dessiatine_dense.toml --only lock;design;bench;mutants;coverage -j 4 at 4469966 with the level's own patched copies; 5 of 5 passed in 166 s (bench 18 of 18 and mutants 15 of 15 and coverage 3 of 3); samples per cycle 1 and latency 17
dense-trial1-4469966,hold,9.9,0,,0,,,,trial 1 of the dense outline (die 227.070 x 152.820 um) at 8 threads; global route 0 overflow with 26.84% usage (M2 49.22%); mode A SS +9.9 ps after the route's repair; the first hold session (mode_a FF) stopped with GRT-0183 inside the repair after its strip hardening moved cells in an open incremental route
dense-trial2,hold,2.2,0,,0,,,,trial 2 at 6 threads; trial 1 with the tap halo given as 1.08 um; mode A SS +2.2 ps after the route's repair; the first hold session stopped with GRT-0183 as in trial 1
dense-trial3-8707dcf,place,,,,,,,,trial 3 at 12 threads; 1.08 um halos and hard pin strips from the floorplan; the placement stage's check failed with DPL-0004 and DPL-0033 on 1595 end caps under the strips
dense-trial4-725ead3,hold,-99.7,-4696,-2.27,0,,12367,,trial 4 at 12 threads; rows cut 2.16 um from macro east and west edges and 1.08 um from north and south edges; 0 overflow with 26.83% usage (M2 48.85%); insertion mode A 294.0 and 328.9 and 269.8 ps with skew 34.8 and 3.5 and 58.8 ps; mode A SS +6.9 ps after global route and -28.2 ps after the mode_a FF hold session and -99.7 ps after the shift sessions (WNS column); hold column is the last session (shift FF) on its own routes; outline frozen
dense-trial4-guarded,hold,-28.2,,10.02,0,,,,trial 4's global route with release 1.1's guarded hold stage; the mode_a FF session added 1875 cells and reached +10.02 ps hold in three rounds; its guard then read mode A SS -28.24 ps with no hold buffer on a failing path and stopped the stage
fn-f27be88,function,,,,,,,,lock design bench coverage pass at all four levels on the mended RTL; bench 17/17 18/18 18/18 18/18; mutants 30/30 and 19/20 control (survivor S_SETUP order_i) after the two directed steps of c152dc5
ci-7d062ea,function,,,,,,,,clean clone .ci/run with empty HOME on 8 pinned cores of a busy machine: pass in 1442 s with releases 1.0 and 1.1 and the dense level placed (digests of 1.0 and 1.1 stale after the mend)
signoff-comp-079ab7f,signoff,3.5,,3.6,0,0,12585.4,96728,make signoff BLOCK=dessiatine_comp at 079ab7f on the layout of f7e31c6 (frozen outline; mended RTL): SIGNOFF PASS 29 passed in 3709 s; --release beside it SIGNOFF PASS 30 passed in 3496 s; IR 2.12/2.23% and 135.1 mW (estimates)
hold10-e66bb92-first,hold,-5.46,,10.00,,,,,release 1.0's layout of the mended RTL with flow/lib/hold_guarded.tcl from its global route (mode_a SS +11.06 ps); shift FF session at 10 ps: 844 cells and GRT-0183 then a full route; the guard removed 196 buffers and stopped the stage at -5.46 ps of mode_a setup on u_datapath.u_predistorter_2.tap_rows[1][124] (no hold buffer on the path)
hold10-e66bb92,hold,1.40,,5.02,0,,,,the same sessions with shift FF at 5 ps: 662 cells and the guard ended at -0.09 ps; the detailed route stopped with DRT-0218 on net11023 (guides left by the guard's buffer removal) until flow/lib/hold_route.tcl routed every net again (+1.40 ps on global routes); WNS is mode_a SS after that route and hold is shift FF at the end of the sessions
flow10-6e54348,gds,1.66,,5.01,0,0,,,release 1.0's layout to the GDS at 12 threads: detailed route 0 violations in 1310 s; routed stages mode_a SS -2.90 then -11.23 then +0.30 ps; shift FF hold -42.21 to +2.17 ps; signoff --only timing failed mode_a SS -12.78 ps (reset synchroniser to bus_ce[4]) until the last setup stage (9ef2ce0; +1.66 ps) and then shift FF hold -0.46 ps until the last hold stage (6e54348; 2 buffers; +5.01 ps); WNS and hold columns are the stages' own extraction
signoff-10-966c4cf,signoff,1.7,,5.1,0,0,12206.4,94032,make signoff at 966c4cf on release 1.0's layout of 6e54348: SIGNOFF PASS 29 passed in 2790 s with netlist simulations and own reports passing; --release beside it SIGNOFF PASS 30 passed in 2585 s; IR 1.58/1.64% and 126.7 mW (estimates)
signoff-eco1-e90893f,signoff,1.7,,4.0,0,0,12219.4,94149,make signoff BLOCK=dessiatine_eco1 at e90893f on its ECO of release 1.0's layout of 6e54348: SIGNOFF PASS 30 passed in 2367 s with netlist simulations and own reports passing; --release beside it SIGNOFF PASS 31 passed in 1960 s; frozen 5 of 5 and goals 17 of 17 (117 cells added and 1063 nets rerouted); IR 1.58/1.64% and 126.7 mW (estimates)

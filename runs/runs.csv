run,commit,stage,wns_ps,tns_ps,hold_wns_ps,overflow,drc,cell_area_um2,cells,note
synth-1,uncommitted,synthesis,14.8,0,,,,5598.6,43954,first count on the RTL of 05:33; SS with ideal clocks and no wires after fanout buffering
place-1,uncommitted,placement,-666.3,-308091,,,,,47224,scan_en and test_mode free in the flow SDC; false port paths at the func period
synth-2,486a3b7,synthesis,,,,,,5671.8,44884,clean checkout in CI form; 7279 flops; 35 clock gates
place-2,486a3b7,placement,27.1,0,,,,,47892,clean checkout; test inputs held per mode; record loop +44.5 ps; utilization 53.3%
route-1,3fe8336,global route,-159.0,-26376,9.4,0,,,,6128 hold buffers at the tree; loop select fanout and 109 ps launch-capture skew
route-1s,3fe8336,sign-off on routed GDS,-127.7,-19880,1.3,0,0,7557.2,,signoff timing/layout/decks: IR 5.70%/6.11%; clock-pin slew 99.4 ps at TT; 7361 slew misses on scan_en; LVS and DRC pass; 62.6 mW
ci-2,3fe8336,global placement,,,,,,,,clean CI build in 1016 s; audit 0 cells off the list and SLVT 0.0%; four-state netlist check 0 unknown
flowtest-1,uncommitted,sign-off preview,-91.9,,-8.5,0,55,7423.1,,test layout of the flow under development; routing and LVS pass; slack clocks electrical drc power ir fail
grid-1,2d860ea,drop analysis,,,,,,,,signoff --only power+ir on route-1 with 16 um pads: 4.95% VDD / 3.02% VSS; own estimate of 2 um M9 straps every 8.64 um: 25.6 to 14.7 mV VDD
f1scan,c6b7194,sign-off preview on scanned database,,,,,,,,rtl and equiv pass; gatesim scanner fails from the third random start on the RTL too (bench)
synth-3,cf2f6d3,synthesis,,,,,,5671.9,44873,clean checkout; 7300 flops with 24 select copies; RVT 72.5% LVT 27.5%
place-3,cf2f6d3,placement,33.1,0,,,,,47799,record loop +126.8 ps (engine register); utilization 53.3%
route-2,cf2f6d3,global route,-39.6,-1731,9.9,0,,,,6241 hold buffers at the tree; worst path record read with 77 ps launch-capture skew
route-2d,cf2f6d3,detailed route,-55.8,-2306,4.6,0,0,,,flow extraction before the ECO; 2651 s detailed routing
signoff-1,cf2f6d3,whole sign-off,-8.0,-15.9,0.8,0,0,7627.6,,ECO func only (334 swaps): func SS +5.7 ps; shift SS -8.0 ps on core_rst_n bypass; 3 bus slew misses; 1 clock-pin slew miss; IR 2.76%
signoff-2,f88f250,whole sign-off,5.7,0,0.8,0,0,7627.6,,SIGNOFF OPEN 25 passed; ECO func+shift (348 swaps); shift +79.1 ps; open: clock-pin slew 74.0 ps on 1 pin; bus slew 324.7 ps on 1 pin; IR 2.76% VDD 2.65% VSS; 63.6 mW
signoff-3,87401bc,whole sign-off,6.4,0,0.8,0,0,7627.6,,fresh clean checkout; 26 passed; electrical passes (319.7 ps) so its pending row failed; open: clock-pin slew 72.3 ps on 1 pin; record 19 of 19 within 2%
signoff-3b,b31171c,whole sign-off,6.4,0,0.8,0,0,7627.6,,same layout as signoff-3 with the electrical row removed: SIGNOFF OPEN 27 passed; open: clock-pin slew 72.3 ps at TT on 1 pin
cts-1,uncommitted,clock tree,,,,,,,,work copy; every mixed-net flop to its own leaf and late gates moved up: port skew 70.0 ps at the tree (placement parasitics); 128 port registers outside the window
cts-5,362a41b,clock tree,2.5,0,3.2,,,,,work copy; far flops to own leaves; 3 latency buffers out above late gates; balance in front of flops alone: port skew 25.8 ps at the tree (signoff-3 tree 40.1)
route-3w,362a41b,global route,-3.8,-4.1,10.0,0,,,,work copy; corridor repeaters; slew repair may buffer corridor nets (49); before that 13 repeater inputs over 320 ps
route-3a,67ff601,global route,-73.1,-1810,9.8,0,,,,first clean build of the flow; 614 hold buffers of the last incremental route took setup from +0.3 to -73.1 ps; sizing step added after
preview-1,362a41b,sign-off preview on work copy,23.0,0,-0.6,0,0,,,signoff --only timing and layout; electrical clocks layout pass; hold FF -0.6 ps on scan_in[1]: port reference picked before parasitics in the flow
signoff-4,8d56246,whole sign-off,17.8,0,5.4,0,0,7609.6,57289,clean build (stage inputs of 8e8b8ff equal); 25 passed; fail: electrical (7 corridor bits up to 390.8 ps and 1 splitter net at 327.0 ps) and clocks (73.05 ps at TT on 1 pin); port skew 37.9 ps; IR 2.71%/2.91%; 63.5 mW
signoff-4b,30c4304,whole sign-off,17.8,0,5.4,0,0,7609.6,57289,same layout as signoff-4 with its two items in signoff/pending: SIGNOFF OPEN 26 passed; record 19 of 19 within 2%
signoff-4r,30c4304,release sign-off,17.8,0,5.4,0,0,7609.6,57289,signoff run --release on the same layout: SIGNOFF FAIL 26 passed; failed clocks and electrical (nothing may be open)
cts-6,190d16a,clock tree,5.2,0,3.2,,,,,scan database of signoff-4; leaf split repeated: 46 leaves split in 3 passes (was 30 in 1); 6867 hold buffers (was 6827)
eco-6,43ce542,ECO,17.8,0,5.4,,,,,routed database of signoff-4; drivers found through the timer: 8 slew nets and 8 drivers (was 0); place13803/A inside its limit
route-5t,uncommitted,detailed route,,,,,0,,,global-route database of signoff-4 with straight corridor guides: 0 violations after 4 iterations; database lost (script edited under the running session)
signoff-5,3667bd5,whole sign-off,26.1,0,2.0,0,0,7612.3,57329,clean build; 25 passed; electrical and clocks fail only on their pending rows; slew 309.9 ps SS; clock pin 34.4 ps TT; corridor 188.4 ps
signoff-6,c100ef3,whole sign-off,26.1,0,2.0,0,0,7612.3,57329,clean build with signoff/pending empty: SIGNOFF PASS 27 passed; databases equal to signoff-5; every own check passes; hold target +3 ps missed at FF (+2.0)
signoff-6r,c100ef3,release sign-off,26.1,0,2.0,0,0,7612.3,57329,signoff run --release on the signoff-6 layout: SIGNOFF PASS 28 passed; record 19 of 19 within 2%
views-2,4c8fea8,hand-off views,26.1,0,2.0,,,,,signoff-6 layout; late and early Liberty per corner read with -max and -min; earliest clock to output within -5.4 ps of flat (was up to +457.2 ps at SS); 5 planted views each fail only their own comparison
scan-1,7697ed7,clock tree,4.8,0,4.6,,,,,4 threads; every leaf whole in one chain half: links across leaves 1310 (2102 at 46379df); hold buffers on scan links 477 (803); all hold buffers 6549 (6872); chains 802 to 814; scan shift of the 4_cts netlist passes
cts-7,0728864,global route,0.6,0,10.0,0,,,,release 1.0 scan database; early leaves one stage up; late leaves +50 ps aim; macro clocks 41 to 77 ps ahead; hold buffers 3406 at the tree (6867) and 3791 at global route; first rank -32.6 ps at SS and -14.2 ps at FF from the mean
holdloss-1,13221c6,hold loss,,,2.0,,,,,signoff-6 layout; hold loss against sign-off at FF func p99 9.0 ps and worst 20.2 ps from global route and 0.0 ps from the ECO view; 18 ps at global route and 3 ps in the ECO proposed
signoff-7,423e722,whole sign-off,17.8,0,4.4,0,0,7439.3,55033,release 1.1 clean build with signoff/pending empty: SIGNOFF PASS 27 passed; every own check passes; hold buffers 5432 (7695); port skew 47.2 ps SS; corridor 231.7 ps; 62.3 mW
signoff-7b,423e722,finish,17.8,0,4.4,0,0,,,second clean build of the same commit to the GDS: every checkpoint to 6_final.odb and 6_final.def equal to signoff-7; finish stage killed once for memory while both builds ran it and repeated alone
signoff-7r,423e722,release sign-off,17.8,0,4.4,0,0,7439.3,55033,signoff run --release on the signoff-7 layout: SIGNOFF PASS 28 passed; record 19 of 19
route-6t,423e722,global route,0.1,0,5.2,0,,,,signoff-7 tree database; hold repaired to +4 ps on the paths from data inputs (loss at most 0.4 ps) and +18 ps elsewhere: repair added 1095 cells (1875) and 139 on new routes (202)
signoff-8,649c89a,whole sign-off,15.4,0,7.9,0,0,7377.9,54190,release 1.1 clean build with hold margins by class at global route: SIGNOFF PASS 27 passed; every own check passes; hold buffers 4589 (7695 in signoff-6); port skew 44.8 ps SS; corridor 189.0 ps; 62.0 mW
signoff-8b,649c89a,ECO,15.8,0,7.6,0,0,,,second clean build of the same commit to the ECO database: every checkpoint to 5_eco.odb equal to signoff-8
signoff-8r,649c89a,release sign-off,15.4,0,7.9,0,0,7377.9,54190,signoff run --release on the signoff-8 layout: SIGNOFF PASS 28 passed; record 19 of 19
spares-1,341fd52,placement,35.4,0,,,,,47487,spare islands after global placement: 26 islands 714 cells (88 flops); largest distance to an island 31.6 um against 55 um; utilization 53.4% (53.1% in signoff-8)
decap-1,395b111,finish,15.8,0,7.6,,0,7377.9,54190,decap before detailed route on the signoff-8 global route: 14418 cells 2183.6 um2 (clock 1286.4 ranks 167.0 macro pin edges 730.2); 0 router violations in 2346 s (2521 s); checker markers 530 as in signoff-8
shift-1,d5bf8ec,tree shift step,107.5,0,9.8,,,,,signoff-8 tree database with the clock gates' open-gate arc unconditional: shift mode times 16838 setup and 16371 hold endpoints (8329 and 8022 before); 27 shift hold buffers (0 before); the old libraries stop the step below sign-off's count
signoff-9,9b12b39,whole sign-off,12.0,0,7.7,0,0,7486.6,55014,release 1.2 clean build with spare islands (714 cells in 26) and decap (14357 cells 2174.7 um2) and shift mode on every endpoint: SIGNOFF PASS 27 passed; every own check passes; hold buffers 4654 (4589 in signoff-8); shift setup 38.7 ps; port skew 47.9 ps SS; corridor 186.7 ps; 62.25 mW
signoff-9b,9b12b39,finish,17.3,0,7.7,0,0,,,second clean build of the same commit: every checkpoint to 6_final.odb and 6_final.def equal to signoff-9; GDS differs only in date stamps
signoff-9r,9b12b39,release sign-off,12.0,0,7.7,0,0,7486.6,55014,signoff run --release on the signoff-9 layout: SIGNOFF PASS 28 passed; record 19 of 19
grt-9t,f42a2e9,global route,0.8,0,4.0,0,,,,trial through global route with the spare islands: slack as signoff-9 but straight corridor guides on 2228 nets (2176 corridor and 52 spare tie nets taken as corridor for being dont_touch); fixed in 9b12b39
bench-eco-1b,3084ede,bench on base RTL,,,,,,,,ECO bench and model with rtl/ccr_membership.v unpatched: leave fails at 1163.7 ns and random seeds 1 and 2 and reset fail; the other eight runs pass
bench-eco-1d,3084ede,bench by hand on base RTL,,,,,,,,leave without its 25-error limit: every case fails with 1185 errors; leave from transfer to update 19 cycles
bench-eco-1,3084ede,ECO bench,,,,,,,,make eco-bench: 16 of 16 bench items pass; leave 82229 cycles; 25% of random leaves with a wrong record field
function-eco-1,3084ede,ECO bench coverage and mutants,,,,,,,,make eco-function on 4 cores and again by hand with -j 4: lines 99.7% branches 99.0%; mutants 28 of 30 and 19 of 20 with the survivors of release 1.2
mutants-eco-1s2,3084ede,ECO mutants second draw,,,,,,,,--seed 2: 22 of 30 over all modules (below 26) and 20 of 20 control; eight survivors outside the membership manager
eco-1a,811e888,ECO route step,,,,0,,,,first ECO trial on the signoff-9 database: 13 spares and 36 touched nets edited; the scratch route stopped at DRT-0509 (deprecated layer options of the detailed router)
eco-1b,811e888,ECO route step,,,,0,0,,,router 0 violations on the 36 touched nets in 1 min 21 s; stopped writing the wires because no binding returns a patch box (dbWireDecoder getRect); boxes now read from the raw wire words
eco-2,811e888,ECO final step,,,,0,0,,,the wires re-encoded into the edited database stopped at the first point with an extension (addPoint overloads); three arguments give the extension
eco-3,811e888,ECO sign-off,-22.4,-22.4,7.4,0,19,7486.6,55014,first complete ECO: frozen 14 of 14 with 0 cells added removed moved or resized and 36 nets rerouted; equiv and rtl pass; setup miss on the new path to the rejected-command clock gate (spares spread over i12 i13 i15); 19 checker markers and 2 DRC rules between new wires and held nets
eco-4,4340cd9,ECO sign-off,13.0,0,7.8,0,0,7486.6,55014,16 spares in i13 and i12 (bit matches from NAND2 and OAI21 where XNOR2 cells run out); checker keep-outs: 8 markers in round 1 and none in round 2; every ECO sign-off check passes but record (no row yet); new-path setup +82.9 ps SS and hold +140.0 ps FF
bench-eco-2,8179d78,ECO bench,,,,,,,,make eco-bench: 16 of 16 bench items pass; leave gains five directed cases (record patterns; repeat after rejoin; notification race; weight 0; shared QP-map word) and takes 149267 cycles with 739 updates
function-eco-2,8179d78,ECO bench coverage and mutants,,,,,,,,make eco-function on 4 cores: lines 99.7% branches 99.0%; mutants 28 of 30 and 19 of 20 with the draw and verdicts of function-eco-1
bench-eco-2b,8179d78,bench on base RTL,,,,,,,,ECO bench and model with rtl/ccr_membership.v unpatched: the four failures of bench-eco-1b; leave stops at 1163.7 ns inside its first case
bench-eco-2d,8179d78,bench by hand on base RTL,,,,,,,,the five new leave cases alone without the error limit: every case fails with 871 errors; the whole leave run without the limit 2137 errors
bench-eco-2p,8179d78,bench by hand on patched RTL,,,,,,,,the five new leave cases alone from reset: pass in 67757 cycles
trace-1,9b12b39,global route,0.8,0,4.0,0,,,,signoff-9 and signoff-8 global-route stages repeated at 4 threads with guides equal to their builds; the second full route of signoff-9 took 14 extra iterations (4) and detoured 135 column-C crossers (56); net13854 guides 230.4 um (139.1) and core_rst_n net14367 136.3 um (41.6); corridor nets left out of that route: 3 detoured crossers
mutants-eco-3b,de5f02b,ECO mutants second draw,,,,,,,,--seed 2 -j 4 on the bench of bench-eco-2 again: 22 of 30 over all modules (below 26) with the eight survivors of mutants-eco-1s2
mutants-eco-3s2,9a925e8,ECO mutants second draw,,,,,,,,--seed 2 -j 4: 26 of 30 over all modules (bar 26); access during core reset and slow-tick scanner and test-mode reset cases catch survivors 1 7 14 30; 3 11 12 22 remain
bench-eco-3,9a925e8,ECO bench,,,,,,,,make eco-bench: 16 of 16 bench items pass; scanner 66 us (61) indirect 136 us (135) reset 18 us
function-eco-3,9a925e8,ECO bench coverage and mutants,,,,,,,,make eco-function on 4 cores: lines 99.7% branches 99.2%; mutants 28 of 30 and 19 of 20 with the draw and verdicts of function-eco-2
signoff-10,aa88366,whole sign-off,13.0,0,7.8,0,0,7486.6,55014,release 1.3 clean build: base checkpoints to 6_final.odb and 6_final.def equal to signoff-9 and SIGNOFF PASS 27 passed; ECO of 16 spares and 40 rerouted nets SIGNOFF PASS 28 passed with frozen 14 of 14 and 0 cells added removed moved or resized; every own check passes on both; make restarted once after detailed routing for the ECO recipe fix of 0c0ebe9
signoff-10b,0c0ebe9,ECO,,,,0,0,,,second build: base of commit b2e21f8 built clean with checkpoints equal to signoff-9; make eco gave an ECO 6_final.odb and 6_final.def equal to signoff-10 and a GDS equal but for date stamps
signoff-10r,aa88366,release sign-off,13.0,0,7.8,0,0,7486.6,55014,signoff run --release on both signoff-10 layouts: base SIGNOFF PASS 28 passed and ECO SIGNOFF PASS 29 passed; record 19 of 19 each
trial-1111-1,2d4cae4,placement,3.7,0,,,,,48345,make place CORE_PERIOD_PS=1111 then make path-classes of 6ecca15 at SS with ideal clocks: func worst rate_ready +3.7 splitter +7.9 register +27.1 record loop +30.9 and no class negative; shift reset bound -97.0 ps on 65 endpoints all through one NAND2x1 test-mode reset net at 734.5 ps slew that func-mode repair cannot see; 10 SLVT cells
grt-10,9c5d759,global route,0.5,0,6.0,0,,,,release 1.2 tree stage repeated at 4 threads with the corridor nets out of every global route on reserved M6 tracks and a slew repair after the last route; extra iterations 3 and 3 (11 and 14); worst slew 254.4 ps (466.9); 0 ordinary nets over their limit (6); 4 nets round an end of column C (39) and no reset net (7); 908 cells added (1215); 316 s (535)
bench-b-1,1d9f726,bench on pre-B RTL,,,,,,,,revision B bench on the RTL of bc62179 (no REVISION): design 12 runs; bench 10 of 16 items; workload 425.2 M updates/s and 450.05 at 1.111 ns with 0 lost cycles; latency 14; random params indirect reset revision fail on the ERROR at 0x008; new checks seen failing on injected faults
bench-b-2,97c2309,bench on revision B RTL,,,,,,,,revision B bench on the rebuilt beat buffer (dc9e1c8) and REVISION (0740dea): bench 16 of 16 items; workload 425.2 M updates/s and 450.05 at 1.111 ns with 0 lost cycles; latency 14; coverage lines 99.7% branches 99.2%; mutants 28 of 30 and 19 of 20; four-state rtl pass and 4 of 4 planted faults caught
revtie-1,700ae53,scan,35.4,0,,,,,47487,trial on the signoff-9 global placement with eight command-buffer ties as revision ties: island i15 at 1.31 to 1.42 um; 645 cells moved (644 without); placed timing and chains as in signoff-9
trial-1111-1b,8a7a39d,placement,3.7,0,,,,,48359,RTL of trial-1111-1 with the shift-mode placement step: shift reset class -97.0 to +76.2 ps; the step added 14 cells
trial-1111-2,79f81f0,placement,14.7,0,,,,,47611,revision B RTL at 1111 ps with make path-classes at SS and ideal clocks: rate_ready +84.2 (13 endpoints) record loop +32.8 splitter +14.7 ports +60.9 macro +89.5 register +69.2; shift reset +291.5; every class positive so the RTL is accepted
signoff-11,f2aeddc,whole sign-off,24.5,0,6.2,0,0,7484.9,54540,release 1.4 revision B: clean build of ac32320 then the same make at f2aeddc (hold-loss report fix only); SIGNOFF PASS 27 passed and every own check passes; func SS +24.5 shift SS +309.9 hold FF +6.2; signal slew 266.8 ps; 3 nets round an end of column C (39 in release 1.2); pins equal to release 1.2
signoff-11b,ac32320,finish,,,,0,0,,,second clean build: every checkpoint to 6_final.odb and 6_final.def equal to signoff-11 and the GDS equal but for its 150 date headers; stopped while writing its views
signoff-11r,f2aeddc,release sign-off,24.5,0,6.2,0,0,7484.9,54540,signoff run --release on the signoff-11 layout: SIGNOFF PASS 28 passed with the record check 19 of 19
ci-b,7c71b3c,CI,,,,,,,,.ci/run with an empty HOME on a clean clone passed in 1102 s (d7aab2b: 1026 s); the 1.111 ns workload run read 450.05 M updates/s
revc-1,6a5ca54,scan,,,,,,6583.6,52267,revision C with 512 wrap counters in flops: scan stitch stopped on chains of 942 against the fabric chain's 805 (over 10%); synthesis 6583.6 um2 against 5639.6 for revision B; replaced by stamp laps in the record word (de66e3d)
revc-2,08f85e4,whole sign-off,19.7,0,-0.1,0,0,7783.6,56530,first revision C layout with two sweep write-back registers: die 152.28 x 203.04 um (30919 um2) over the locked 30600; hold -0.1 ps at FF on a scan link hanging on a corridor net; bench of that commit expected revision B's AHB slave; fixed by the frozen outline and one register (9fee75a) and scan-link buffers at global route (cf372f9)
bench-c-1,7293849,bench,,,,,,,,revision C bench on revision B's RTL (a9cbc0e): 0 of 12 runs pass; rate timer 0 increases on 32 of 32 records in 120000 cycles; first write after a fabric reset lost on a multiplexed bus
bench-c-2,b4b4c47,bench,,,,,,,,final revision C bench on revision B's RTL (a9cbc0e): 0 of 12 runs; with the error limit raised the new tests fail alone (bench-c-2b): rate timer 32 of 32 records under 25 increases; alpha never decays; stream records miss increases; software rewrite never applied; LINE_RATE write at edge 1 lost
signoff-12,808514a,whole sign-off,17.1,0,1.5,0,0,7686.9,55819,release 1.5 revision C: make views at e1b014a (stopped at global route) then 066ae78 (scan-link split fix) then make -k signoff at f6d5bca in the same folder; SIGNOFF PASS 27 and every own check; func SS +17.1 shift SS +290.4 hold FF +1.5; signal slew 302.7 ps; die and pins of release 1.2; floorplan 52.98%
ci-c,808514a,CI,,,,,,,,.ci/run with an empty HOME on a clean clone passed in 1266 s (f6d5bca stopped on a planted four-state patch that no longer applied)
signoff-12r,808514a,release sign-off,17.1,0,1.5,0,0,7686.9,55819,signoff run --release on the signoff-12 layout: SIGNOFF PASS 28 passed with the record check 19 of 19
synth-d,13d5c25,synthesis,,,,,,5811.2,45686,equivalent forms of the revision D arbitration gave 5811.2 to 5859.8 um2 (ABC spread); d89c201 5848.2 um2 put the floorplan check at 53.10% of the frozen core; 13d5c25 5811.2 um2 at 52.98%
bench-d-1,f071006,bench,,,,,,,,burst_latency bench on release 1.5 RTL (808514a): 15 of 16 items; 4 events of 16 cycles (2 at TICK 1 in the change-request case and 2 aimed after one bank was left behind)
bench-d-2,f071006,bench,,,,,,,,burst_latency bench on the repaired RTL (d3d6ff3): 16 of 16; 425.2 and 450.05 M updates/s with no lost cycle; latency 13 to 14 in every burst case
function-d-2,f071006,function,,,,,,,,coverage 99.8% lines 99.3% branches; mutants 28 of 30 and 19 of 20 on d3d6ff3
fourstate-d-1,8f692cb,four-state,,,,,,,,slave-alone wiring on release 1.5 RTL: 13100 unknown and no transfer taken; multiplexor wiring 0 unknown
fourstate-d-2,8f692cb,four-state,,,,,,,,both wirings on the repaired RTL (d3d6ff3): 0 unknown
signoff-13,30ce380,whole sign-off,15.3,0,7.1,0,0,7720.2,55933,release 1.6 revision D: make views at e0168a1 then make -k signoff at 30ce380 in the same folder (no stage redone); SIGNOFF PASS 27 and every own check; func SS +15.3 shift SS +311.5 hold FF +7.1; signal slew 289.1 ps; port registers 49.8 ps; floorplan 52.98%
ci-d1,30ce380,CI,,,,,,,,.ci/run with an empty HOME on a clean clone passed in 1115 s (run beside the signoff-13 layout)
signoff-13r,30ce380,release sign-off,15.3,0,7.1,0,0,7720.2,55933,signoff run --release on the signoff-13 layout: SIGNOFF PASS 28 passed with the record check 19 of 19
ci-d2,75f9bea,CI,,,,,,,,.ci/run with an empty HOME on a clean clone passed in 971 s

run,commit,lanes,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
01,3096c1e,3,synthesis,-53,,,,,17806,estimate by synthesis
01,3096c1e,4,synthesis,-57,,,,,20540,estimate by synthesis
01,3096c1e,5,synthesis,-48,,,,,23657,estimate by synthesis
01,3096c1e,6,synthesis,-58,,,,,25864,estimate by synthesis
02,uncommitted,6,placement,0,0,,,,,after repair; -46.1 ps before
03,19ed917,6,final,-18.5,-42,6.5,0,0,,sign-off SS setup -21.9 ps on gnt_ready
04,3914c61,4,placement,50.7,0,,0.0999,,,layout flow of 7e88a61
04,3914c61,4,final,26.4,0,7.9,3 edges,0,,"sign-off timing: setup +34.5 ps, hold +8.0 ps"
05,3914c61,4,signoff,34.5,,8.0,,0,,whole sign-off on run 04's layout: structure crossings record fail; IR 2.92%
05,ac17efd,4,placement,125.7,0,,,,,interval loop at SS (make loop_slack)
05,ac17efd,4,final,40.7,0,2.8,7 tracks,0,,SIGNOFF PASS in a fresh clone; IR 2.17%; 14 own checks pass
06,8174e0e,4,final,29.9,0,9.1,112 tracks,0,,stepping B ECO: SIGNOFF PASS (29 checks); proved equal to patched RTL
06,4f7df28,4,final,29.9,0,9.1,112 tracks,0,,stepping B second whole run with a hot flow in every lane: SIGNOFF PASS (29 checks)
07,092ab41,4,final,50.9,0,8.6,15 tracks,0,,SIGNOFF PASS in a fresh clone with 10 ps input hold reserved in layout; inputs +20.1 ps hold at FF; IR 2.17%
07,092ab41,4,final,24.1,0,8.8,66 tracks,0,,stepping B on that layout in the same make signoff: SIGNOFF PASS (28 checks); proved equal to patched RTL
08,00dc8aa,4,final,,,,,,,exception cover on run 07's netlist: reset bound 11763 endpoints in shift narrowed to 8 (timer count; sign-off not run)
09,092ab41,4,cts,44.6,0,10.1,,,,run 07 settings repeated: 3301 hold buffers at the tree stage (2749 on scan shift paths)
09,fbf7a7e,4,cts,49.4,0,10.0,,,,scan stitched by clock gate on the old outline: 1307 hold buffers at the tree stage
09,092ab41,4,cts,48.5,0,10.5,,,,SRAM clock offset 25 ps: 3434 hold buffers; worse and dropped
10,b9390db,4,final,53.9,0,7.6,1 tracks,0,,62% outline 267.84 x 135.0 um; 3364 hold buffers at the tree stage; sign-off timing checks only
10,b0e8d98,4,final,52.2,0,8.0,9 tracks,0,,scan stitched by clock gate: 1452 hold buffers at the tree stage; sign-off timing checks only
10,bc399ad,4,final,36.3,0,8.8,12 tracks,0,,run 10c: narrowed reset bound on the 62% outline; signoff --record SIGNOFF PASS (28 checks); excepted endpoints 3830
11,2f1de53,4,final,28.8,0,8.8,,0,,stepping B gate-level change on run 10c: 108 cells added 0 moved; signoff --record SIGNOFF PASS (29 checks)
11,2f1de53,4,signoff,36.3,0,8.8,12 tracks,0,,make signoff in a fresh clone: stepping A SIGNOFF PASS (28 checks; record 17 of 17); 19 own checks and stepping B steps pass
11,2f1de53,4,signoff,28.8,0,8.8,,0,,same run: stepping B SIGNOFF PASS (29 checks; goals 5 of 5; record 19 of 19); 142 minutes in all
12a,2f1de53,4,signoff,36.3,0,8.8,,0,,trial of the release bars: stepping A with --release on run 11's clone; SIGNOFF PASS (29 checks with lock)
12b,9bfcc96,4,signoff,36.3,0,8.8,12 tracks,0,,make release in a fresh clone: stepping A SIGNOFF PASS under the release bars (29 checks; record 17 of 17); 19 own checks and stepping B steps pass
12b,9bfcc96,4,signoff,28.8,0,8.8,,0,,same run: stepping B SIGNOFF PASS under the release bars (30 checks; goals 5 of 5; record 19 of 19); 156 minutes in all
13a,bf8c0cf,4,route,28.9,0,,4 tracks,0,,"stepping A with the 108 spares and 352 tie cells fixed beside their registers; flow from run 12's synthesized netlist on 8 threads in 234 s; utilization 62.08%"
13b,2b563f0,4,signoff,35.9,0,8.5,,0,,"stepping A signoff run --record in the working checkout: 26 checks pass; drc and lvs read a GDS broken by a second merge and pass with --only on the flow's GDS"
13c,61552c5,4,signoff,35.9,0,8.5,,0,,"stepping B signoff run --record in the working checkout: SIGNOFF PASS (29 checks; frozen with base layers 6 of 6; goals 4 of 4; 0 cells added; 848 nets rerouted)"
14,6d19438,4,signoff,35.9,0,8.5,4 tracks,0,,"make release in a fresh clone: stepping A SIGNOFF PASS under the release bars (29 checks; record 17 of 17); 20 own checks and stepping B steps pass; netlists and DEF equal to run 13's"
14,6d19438,4,signoff,35.9,0,8.5,,0,,"same run: stepping B SIGNOFF PASS under the release bars (30 checks; frozen with base layers 6 of 6; goals 4 of 4; 0 cells added; 848 nets rerouted); 177 minutes in all"
15a,c1a66b9,4,bench,,,,,,,"simulator and checker options moved into tools/: the same commands by make -n; bench, lint, four-state, insert latency, stepping B bench, scan shift and equivalence pass on run 14's layout"
15b,97cb2f6,4,bench,,,,,,,"make check_bridge_hold: 1,033 requests and 1,029 acknowledges judged, 0 held bus changes; its test fails both faulty copies (29 and 233 changes)"
16a,ebf6fff,4,route,59.8,0,8.1,3 tracks,0,23038,"register-file clock gates, placed by the placer (the fixed places of ebf6fff left out): gates up to 81.5 um from their macro pins, 91.4 ps clock slew at a macro pin at SS; flow's final report"
16b,ebf6fff,4,route,49.1,0,6.7,3 tracks,0,22967,"gates fixed beside their macro pins (at most 14.3 um); signoff run --only slack,electrical,clocks,power,ir passes, 118.7 mW; stepping B's interval loop +0.9 ps"
16c,e9de36c,4,route,69.3,0,8.6,7 tracks,0,22948,"west column 4.32 um: routed wire 781,548 um against 796,681; lanes 0 and 1 at 86% and 73% in their strips; stepping B's interval loop +63.1 ps"
16d,e9de36c,4,route,35.9,0,8.1,2 tracks,0,23000,"16c with repair refusing swaps to over 3x the leakage: SLVT 3.54% against 12.86%, standard-cell leakage 86 against 146 uW; not taken"
16d,e9de36c,4,route,52.3,0,7.7,7 tracks,0,,"16c with power recovery after global route at a 40 ps margin: SLVT 10.38%; at a 10 ps margin 7.96% and +24.6 ps; not taken"
16e,11fe62e,4,signoff,85.2,0,8.8,7 tracks,0,,"stepping A signoff run --record on 16c in the working checkout: 27 checks pass, 118.8 mW, drop 0.83%; rtl's reader ran out of memory beside other runs (SIGNOFF FAIL), and rtl alone then passed 6 of 6; 15 own checks and 8 stepping B steps pass"
16f,11fe62e,4,signoff,77.0,0,8.8,,0,,"stepping B signoff run --record on 16c: 28 checks pass (frozen 6 of 6, goals 5 of 5, 0 cells added, 684 nets rerouted); electrical fails, 6 pins of lane 1 at 332.8 ps slew at SS against 320 (SIGNOFF FAIL)"
17a,10cea53,4,route,47.9,0,8.4,6 tracks,0,22883,"run 16c from detailed placement with each lane's hold selects and raised-bit spare wired to state_raised in stepping A: lane 1's driver OAI22x1 (OAI22xp33 in 16c), stepping B's state_raised pins at 146 to 166 ps slew at SS; SLVT 5.76%; interval loop +110.4 ps in A and +48.8 ps in B"
17b,10cea53,4,signoff,55.0,0,8.8,6 tracks,0,,"stepping A signoff run --record on 17a in the working checkout: SIGNOFF PASS, 28 checks, 118.5 mW, drop 0.83%; 15 own checks and 8 stepping B steps pass"
17c,c679678,4,signoff,55.0,0,8.7,,0,,"stepping B signoff run --record on 17a: SIGNOFF PASS, 29 checks (electrical passes; frozen 6 of 6, goals 5 of 5, 0 cells added or resized, 669 nets rerouted), 118.5 mW; tb/pending emptied"
18a,aa2acb1,4,signoff,55.0,0,8.8,,0,,"make release in a fresh clone with no specification lock beside it: stepping A SIGNOFF PASS under the release bars, 28 checks, lock not applicable; stopped as stepping B's run started, and run again beside the lock"
18b,aa2acb1,4,signoff,55.0,0,8.8,6 tracks,0,22883,"release 1.2, make release in a fresh clone: stepping A SIGNOFF PASS under the release bars, 29 checks with lock, 118.54 mW, drop 0.83%; 23 own checks and stepping B steps pass; final netlist and DEF byte for byte run 17's"
18c,aa2acb1,4,signoff,55.0,0,8.7,,0,,"release 1.2: stepping B SIGNOFF PASS under the release bars, 30 checks (frozen 6 of 6, goals 5 of 5, 0 cells added or resized, 669 nets rerouted); make release exited 0 after 201 min"
19a,d6d31d2,4,signoff,69.5,0,8.7,,0,,"merge and bridge mends, register files at SS and FF scaling; sign-off slack and electrical alone; stepping B's equivalence did not end in 16 min with the bridge's read data off its clock gate, and stepping A's recorded run was stopped"
19b,022d004,4,signoff,49.4,0,8.5,3 tracks,0,22974,"bridge access from a registered core reset; slack and electrical alone; stepping A's recorded run stopped at 90 min on the shift mode's unconstrained endpoint u_bridge_core.running/D"
19c,ebc3989,4,signoff,49.4,0,8.5,3 tracks,0,22974,"stepping A signoff run --record on 19b's layout byte for byte: SIGNOFF PASS, 28 checks, 118.89 mW, drop 0.94%; 26 own checks and stepping B steps pass; CI 14 of 14"
19d,ebc3989,4,signoff,20.1,0,8.5,,0,,"stepping B signoff run --record on 19c: SIGNOFF PASS, 29 checks (frozen 6 of 6, goals 5 of 5, 0 cells added or resized, 669 nets rerouted); worst setup on the crossing bound into read_data[8] through the read-back spares"

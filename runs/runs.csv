run,date,commit,stage reached,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,note
syn-h2-1,2026-12-22,a00b44b+,synth,,,,,,399088,NUM_HYP=2: 25161 logic cells (buffers and ties aside)
syn-h3-1,2026-12-22,a00b44b+,synth,,,,,,530326,NUM_HYP=3: 34811 logic cells; nearest 32000
place-h3-a,2026-12-22,a00b44b+,detailed placement (failed),,,,,,,32 cells stuck in the 20 um gap between pairs; gap blocked
place-h3-b,2026-12-22,a00b44b+,detailed placement (failed),,,,,,,10 cells beyond the legalizer reach; reach widened
place-h3-c,2026-12-22,a00b44b+,detailed placement (failed),,,,,,,1 cell in keep-out rows; rows cut
place-h3-d,2026-12-22,a00b44b+,placement,-1.761,,-0.25,,,,logic spread in the gaps between rows of pairs; gaps blocked
place-h3-e,2026-12-22,a00b44b+,placement,-3.348,-69.93,-0.24,,,,single tie nets of 5481 and 2321 loads pulled the placer; global route stopped
place-h3-f,2026-12-22,a00b44b+,placement,0.22,0.00,-0.24,,,,one tie per load and repair_timing; utilization 59.2 %
place-h3-g,2026-12-22,a00b44b+,placement,-2.315,-100.95,-0.25,,,,ties merged by eights in name order; 341 unconstrained endpoints
place-h3-h,2026-12-22,a00b44b+,placement,0.80,0.00,-0.24,20152,,661204,ties split in the scan stage; repair_timing idle for clk_core; utilization 54.0 %
place-h3-i,2026-12-22,a00b44b+,placement,0.80,0.00,-0.25,26205,,661204,Metal5 straps on the SRAM pins in place of via stacks
syn-h2-2,2026-12-22,d3a2911,synth,,,,,,410283,NUM_HYP=2: 25338 logic cells after the bank-select repeater stage
syn-h3-2,2026-12-22,d3a2911,synth,,,,,,543032,NUM_HYP=3: 34997 logic cells
place-h2-j,2026-12-22,d3a2911,placement,0.80,0.00,-0.23,11378,,515578,die 2554 x 2857 um; utilization 53.7 %
place-h3-j,2026-12-22,d3a2911,placement,0.49,0.00,-0.25,20516,,680313,die 2582 x 3575 um; utilization 54.0 %
place-h2-l,2026-12-22,e790bcc,placement,0.699,0.00,-0.25,6707,,,die 2548 x 2909 um; utilization 54.0 %; all placement and floorplan checks pass; overflow H 2809 V 3898
place-h2-k,2026-12-22,d3a2911,detailed placement (stopped),,,,,,515578,30 % density cap in the channels; legalizer had not finished after 10 min
place-h3-l,2026-12-22,d3a2911,placement,0.609,0.00,-0.23,20338,,680313,50 um routing gap between the keep-out and the array; overflow unchanged
place-h3-m,2026-12-22,d3a2911,placement,0.609,0.00,-0.23,13408,,680313,0.62 um Metal5 SRAM straps in place of 1.2 um; die 2592 x 3624 um; utilization 54.1 %
place-r1,2026-12-23,003161c+,placement,-0.296,-1.05,,9460,,,routability-driven placement; overflow worse; dropped
place-r2,2026-12-23,003161c+,placement,0.638,0.00,,7827,,515578,SRAM columns per hypothesis; 100 um channels; die 2551 x 2909 um
place-r3,2026-12-23,003161c+,global placement (failed),,,,,,,channel fences (odb regions); GPL-0305 diverged
place-r4,2026-12-23,01143fa,placement,-0.576,-3.06,,,,515369,bank select gate per hypothesis
cts-a,2026-12-23,01143fa,clock tree,,,,,,,gates on their registers; gated branches up to 8.2 ns from the source
cts-b,2026-12-23,a02de45,clock tree,0.95,,0.08,,,,gates at the trunk end; skew 2.78 ns; host_fclk -6.19 ns
route-a,2026-12-23,a02de45,global route (stopped),,,,8720,,,antenna repair stalled on one thread
route-b,2026-12-23,d0a3d85,detailed route,-1.66,-244.78,-1.00,,4825,615566,8 iterations; markers mostly in the pad ring; 254 antenna nets; utilization 61.7 %
cts-g,2026-12-23,55a00c3,clock tree,-0.46,,0.00,,,,gates kept on the tree; 2871 hold buffers; branch balance
route-c,2026-12-23,55a00c3,detailed route,-7.45,-1107.75,-1.80,11244,9132,668480,8 iterations; 241 antenna nets; utilization 67.0 %
signoff-1,2026-12-23,55a00c3,whole sign-off,-9.205,,-2.699,,35183,668480,SIGNOFF FAIL; 18 checks pass; router markers 19102
eco-a..d,2026-12-23,e3743d6,ECO repair (failed),,,,,,,EST-0104 and RSZ-0074 in the repair; final database is the routed one
route-d,2026-12-23,eb6b19a,detailed route (no database),,,,,9475,,script edited during the run; stage failed after routing and wrote nothing
cts-h,2026-12-23,4abc4ad,clock tree,0.03,,0.07,,,,15 taps with gate clones; sinks 2.74 to 3.29 ns at slow (estimated); skew 0.56 ns; hold buffers 579 func and 101 shift; host port skew 0.85 ns
route-e,2026-12-23,4abc4ad,detailed route (stopped),,,,5047,,,tree with sg13g2_buf_16 in the builder's list; stopped after the first router iteration (49055 markers) for the smaller tree buffers
route-f,2026-12-23,485d9c3,detailed route,0.03,,-0.15,5109,1126,620744,20 iterations; 66 antenna nets; 1040 of the markers over the SRAMs; slack on global-route parasitics
signoff-2,2026-12-23,d05357f,whole sign-off,-0.828,,-0.003,,1502,620744,SIGNOFF FAIL on five stale pending rows; repeated with new rows: SIGNOFF OPEN (23 pass; open routing antenna drc lvs slack clocks electrical); IR 1.19 %
route-g,2026-12-23,ca498cd,detailed route,-0.02,,,5328,361,,leaf tree buffers at their loads; SRAM pins balanced alone; Metal2 and Metal4 blocked over the SRAMs; 83 antenna nets
signoff-3,2026-12-23,ca498cd,whole sign-off,-1.848,,-0.039,,1395,,SIGNOFF FAIL on record only; open routing antenna drc lvs slack clocks electrical; 361 router markers
place-r,2026-12-23,8bfc5d5,placement (experiments),,,,17038,,,unit regions for the channels: placer regions ignored or diverged (GPL-0304 GPL-0301); held-cell passes left cells in place; best overflow 17038 with Metal5 closed over the SRAMs
route-h,2026-12-23,d5dc10b,detailed route (stopped),-2.87,,-0.73,12958,,,bank gap 10 um: overflow in bands across the SRAMs; repair stopped on host_fclk output checks; stopped in the first router iteration
eco-b,2026-12-23,8bfc5d5,ECO repair on route-g (stopped),,,,,528,,repair ran without EST-0104 and RSZ-0074; incremental routing saw no existing routes; 528 markers after 8 iterations then stopped in the antenna round
route-i,2026-12-23,14bf960,detailed route,-1.24,,-0.21,8696,799,631304,make signoff from a clean checkout; 20 router iterations in 160 min; 78 antenna nets
signoff-4,2026-12-23,14bf960,whole sign-off,-2.712,,-0.168,,46,631304,SIGNOFF FAIL on crossings (spi response load); open routing antenna drc lvs slack clocks electrical record; DRC 46 (grid classes gone); LVS 24 shorts; IR 1.005 %
release-1,2026-12-23,14bf960,release run,-2.712,,-0.168,,46,631304,signoff --release on route-i: SIGNOFF FAIL (21 pass; crossings routing antenna drc lvs slack clocks electrical record fail)
route-k,2026-12-23,f868eba,detailed route (stopped),,,,,,,route-j's routing stage with antenna ratio margin 30: same antenna repair counts and router markers as route-j; stopped after 25 min
route-j,2026-12-24,f868eba,detailed route,-0.19,-0.51,,5660,421,628505,SPI test clock from the tap's branch; scan_en released for repair_design; outputs-only board load; 20 iterations in 135 min; 77 antenna nets
signoff-5,2026-12-24,f868eba,whole sign-off,-0.739,,-0.141,,32,628505,make signoff with --record: SIGNOFF FAIL on the stale record row only; open routing antenna drc lvs slack clocks electrical; 263 shorts; LVS 11 shorts; IR 0.976 %
signoff-5b,2026-12-24,0898886,whole sign-off,-0.739,,-0.141,,32,628505,same database with pending rows at signoff-5's figures: SIGNOFF OPEN (23 pass; open routing antenna drc lvs slack clocks electrical)
release-2,2026-12-24,0898886,release run,-0.739,,-0.141,,32,628505,signoff --release on route-j: SIGNOFF FAIL (23 pass; routing antenna drc lvs slack clocks electrical fail); release 1.0
fp1,2026-12-24,ff6805d+,placement,0.916,0,,8895,,,floorplan A 214/68 um channels and 30 um bank gaps with fence regions and lifted blockages; placement check adjustments 0.5/0.4/0.15/0.15 and 10 iterations; Metal4 5602
fp1b,2026-12-24,ff6805d+,placement,1.077,0,,7183,,,floorplan A 203/79 um; Metal4 4720 at the foot of hypothesis 1's channel
fp2,2026-12-24,ff6805d+,placement,1.171,0,,3491,,,floorplan A 203/79 um with 10 um bank gaps (gap under the array 70.5 um)
fp3,2026-12-24,ff6805d+,placement,0.713,0,,1019,,,floorplan A 183/99 um; routing stage's global route 163 (10 iterations) and 2 (50)
fp4,2026-12-24,ff6805d+,placement,0.319,0,,4403,,,floorplan A 203/79 um with channel 1 split by bank
fp5,2026-12-24,ff6805d+,placement,0.899,0,,595,,,floorplan A 173/109 um; routing stage's global route 113 (10 iterations) and 0 (50)
fp6,2026-12-24,ff6805d+,placement,0.685,0,,561,,,floorplan A 163/119 um; channel 0 overflows
fp7,2026-12-24,ff6805d+,placement,-0.662,-3.11,,4195,,,floorplan B (hypothesis 1's right SRAM at R90 facing the east strip) 185/60 um
fp8,2026-12-24,ff6805d+,placement (diverged),,,,,,,floorplan B 189/57 um: GPL-0307
place-l,2026-12-24,4c8c2aa,placement,1.175,0,,0,,,floorplan A 173/109 um as committed; placement check with the routing stage's adjustments and 50 iterations
route-l,2026-12-24,4c8c2aa,detailed route,-1.28,-71.77,0.02,0,6,,release 1.1 floorplan; flow timer after extraction; 68 antenna nets; four evicted repeaters stretched a chain
signoff-6,2026-12-24,52e1cbc,whole sign-off,-2.305,,0.002,,296,618941,sign-off of route-l in a scratch checkout (3 cores): LVS clean; NW.b1 264 at the column seam; port skew 1.593 ns
eco-l,2026-12-24,5cd4550,ECO,-1.95,,0.05,,23,,ECO_REPAIR=1 on route-l: antenna nets 68 to 0; markers 6 to 23; 952 untouched nets redrawn
route-m,2026-12-24,5cd4550,detailed route,-0.51,,,16,0,,repeaters left in place; trunk rule on Metal4 and Metal5; 22.8 min of detailed routing; 58 antenna nets
signoff-7,2026-12-24,5cd4550,whole sign-off,-1.379,,-0.069,,294,619674,make signoff with --record: SIGNOFF FAIL on the stale lvs pending row; 22 pass; 0 router markers; LVS clean; 58 antenna nets; IR 0.988 %
signoff-8,2026-12-24,cc8d87a,whole sign-off,-1.379,,-0.069,,294,619674,plain run on route-m with pending rows at signoff-7's figures: SIGNOFF OPEN (24 pass; open routing antenna drc slack clocks electrical)
route-n,2026-12-24,bd286c0,detailed route,0.64,,0.03,0,0,625456,empty build folder; fitted layer RC; antenna round stopped by DRT-0352 after jumpers; 67 antenna nets; final stage with ECO_REPAIR=0
signoff-9,2026-12-24,bd286c0,whole sign-off,0.001,,0.011,,31,625456,make signoff with --record: SIGNOFF FAIL only on the stale slack and clocks pending rows; 23 pass; open routing antenna drc electrical; own clock latency fails on the host DDR leaves (0.084 ns)
route-o,2026-12-24,a334e8b+45f9405,final (ECO),0.76,,0.06,49,0,630475,empty build folder; routing stage from a334e8b (antenna round DRT-0352 again); ECO stage of 45f9405: 2047 ties moved; antenna 91 to 0; 0 markers; 658 untouched nets redrawn
signoff-10,2026-12-24,45f9405,whole sign-off,0.110,,0.020,,29,630475,make signoff with --record: SIGNOFF FAIL on electrical (8 slews 2.508-2.517 ns against 2.507; 3 register outputs 307-319 fF) besides the host_data tool rows; 26 pass; antenna and NW.b1 pass; own clock latency 0.051/0.056 ns on the DDR leaves
route-o2,2026-12-24,60d6db4,final (ECO),0.76,,0.06,,0,630430,route-o's routed database through the final stage of 60d6db4: corner-scaled extraction and a second pass; 697 untouched nets redrawn
signoff-11,2026-12-24,60d6db4,whole sign-off,0.087,,0.021,,29,630430,make -o 7_route.odb signoff: SIGNOFF FAIL on the record check alone (clone held signoff-7's figures); 26 pass; open only on tool rows; own checks all pass (DDR leaves 0.047/0.036 ns)
route-p,2026-12-24,a39a332..d01ae1c,final (ECO),,,,49,0,630640,one make signoff from an empty build folder at 7 threads; routing stage antenna rounds 91 to 6 to 0 with unflagged guides; ECO 2286 nets routed again and 649 others redrawn
signoff-12,2026-12-24,d01ae1c,whole sign-off,0.106,,0.019,,29,630640,make signoff with --record: SIGNOFF OPEN; 26 pass; open routing drc electrical on tool rows only; own clock latency fails on the DDR leaves (0.055 ns rising against 0.05)
eco-6,2026-12-24,4c5f388,final (ECO) and partial sign-off,0.093,,0.019,,0,,route-p's routed database through the final stage of 4c5f388: host clock tuning 0.089/0.078 to 0.023/0.020 ns; own clock latency PASS (DDR leaves 0.025/0.022 ns); signoff --only slack clocks electrical routing: clocks pass; 2273 nets routed again and 623 others redrawn
hold-1,2026-12-24,4c5f388,held-net routing trial (failed),,,,,90,,route-p's final database: 201 nets unrouted and 36054 held as special nets; 90 markers after 8 iterations; the router crashed writing access points (signal 11)
hold-2,2026-12-24,b33f6ff,held-net routing trial from the DEF (failed),,,,,7005,,route-q's final DEF: 201 nets unrouted and 36054 held as special nets; 7005 markers after 8 iterations; the held nets lost their regular wiring in the router
route-q,2026-12-24,4c5f388..b33f6ff,final (ECO),,,,49,0,630998,one make signoff from an empty build folder at 8 threads; host clock tuning 0.089/0.078 to 0.023/0.020 ns; 69 receiver load diodes; ECO 2316 nets routed again and 637 others redrawn
signoff-13,2026-12-24,b33f6ff,whole sign-off,0.095,,0.020,,29,630998,make signoff with --record: SIGNOFF OPEN; 26 pass; open routing drc electrical on tool rows only; every own check passes (DDR leaves 0.025/0.022 ns)
handoff-3,2026-12-24,b33f6ff,hand-off views,,,,,,,make handoff on route-q: views written with per-corner SPEF and read back (PASS)
antenna-strict-1,2026-12-24,b33f6ff,kit antenna deck with drivers not counted,,,,,26,,eco-6 GDS (before the receiver load diodes): 3 gates (26 markers over the layers); route-q GDS: 0 markers in 31 rules (scripts/antenna_strict.sh)
release-3,2026-12-24,b33f6ff,release run,0.095,,0.020,,29,630998,signoff --release on route-q: SIGNOFF FAIL (27 pass with record; routing drc electrical fail on their tool rows, which the release bars do not accept)
board-1,2026-12-25,550e4b9,"sign-off sdc, electrical and slack on route-q",0.095,,-1.357,,,630998,host data pads with the board driver's transition in place of a driving cell: electrical 28/28 and sdc 31/31 pass; hold misses at the four scan inputs in shift and capture (-1.357 ns slow) for the flow to repair
fill-1,2026-12-25,550e4b9,GDS stage and sign-off drc on route-q's DEF,,,,,27,,Metal2 fill over the ring's spacer and corner cells: 0.771 to 1.154 mm2 of fill; Metal2 33.12% to 38.28%; M2.j passes; M2Fil.h 8 to 7 windows; no other new marker
route-r,2026-12-25,550e4b9..b1de3d7,final (ECO and last repairs),,,,4,0,632293,one make signoff from an empty build folder at 8 threads (550e4b9; moved to 070d40f before sign-off); then the last-repair stage added (b1de3d7) and make reran only it with GDS and sign-off: 1 open net and 3 antenna nets routed again; 3 nets buffered; 18 test-mode hold buffers
signoff-14,2026-12-25,070d40f,whole sign-off on the ECO stage's database,0.075,,-0.084,,28,631847,SIGNOFF FAIL; 22 pass; open clk_core_trunk_2 (routing lvs parasitics M5.d); 3 antenna nets; 3 pins over slew or capacitance; test-mode hold -0.084 ns fast; host_data capacitance and M2.j pass
signoff-15,2026-12-25,b1de3d7,whole sign-off after the last repairs,0.072,,0.050,,27,632293,make signoff with --record: SIGNOFF OPEN; 27 pass; open routing (top_layer) and drc (27 receiver windows) on tool rows only; electrical 28 of 28
handoff-4,2026-12-25,b1de3d7,hand-off views,,,,,,,make handoff on route-r: views written and read back (PASS)
release-4,2026-12-25,b1de3d7,release run,0.072,,0.050,,27,632293,signoff --release on route-r: SIGNOFF FAIL (28 pass with record; routing and drc fail on their tool rows, which the release bars do not accept)
antenna-strict-2,2026-12-25,fa4a432,kit antenna deck with drivers not counted,,,,,10,,route-r GDS: one gate (hold14312) at 201.9 against 200 on Metal3 and up (10 markers); the first attempt at b1de3d7 failed for want of its report (relative path)
host-reset-1,2026-12-25,7211708..a81982e,RTL and own tests,,,,,,,FIFO write side marked not ready from the host_soft_reset edge to its release; bench sweep of a profile start over the release (24 starts) fails 2 on 53b1157 and passes on 7211708; make reset-branch (24 points) fails 10 on 53b1157 and passes on 7211708; two hand changes to the guard survive both tests
route-s,2026-12-25,7211708..502bc35,final (ECO and last repairs),,,,42,0,628064,make gds from an empty build folder at 8 threads (7211708; 111 minutes); global routing overflow 11 and 42 after repair; the last-repair stage routed the open clock net clk_core_branch_2_1 again; its repair of hold on its own extraction added 26 buffers (502bc35) and reran with the GDS stage on a copy of the build folder
signoff-16,2026-12-25,d897062,whole sign-off on route-s before the hold rounds,0.075,,-0.042,,27,627639,make signoff with --record: SIGNOFF FAIL; 25 pass; test-mode hold -0.042 ns fast in shift and capture at six host port registers after the open clock branch was routed again
signoff-17,2026-12-25,502bc35,whole sign-off on route-s,0.075,,0.054,,27,628064,make signoff with --record: SIGNOFF OPEN; 26 pass; lock N/A outside the workspace; open routing (top_layer) and drc (27 receiver windows) on tool rows only
handoff-5,2026-12-25,502bc35,hand-off views,,,,,,,make handoff on route-s: views written and read back (PASS)
release-5,2026-12-25,502bc35,release run,0.075,,0.054,,27,628064,signoff --release on route-s: SIGNOFF FAIL (28 pass with lock and record; routing and drc fail on their tool rows, which the release bars do not accept)
antenna-strict-3,2026-12-25,502bc35,kit antenna deck with drivers not counted,,,,,8,,route-s GDS: one gate (an input of _38735_) at 200.4 against 200 on Metal4 and up (8 markers)
host-reset-2,2026-12-25,a15a411..0fdd6f4,RTL and own tests,,,,,,,soft resets taken into the host side on host_clk edges (request register held until the write side answers; port registers cleared by rst_n alone; read side's valid flags gated by host_rst_n); bench pad monitor and phase sweep fail on 3423677 (37 failures in 20 writes) and pass on a15a411; make host-reset-branch fails 16 of 24 points without the gate; stopped host_clk cases; mutant 9 caught by a test-mode capture case
route-t,2026-12-25,a15a411,final (ECO and last repairs),,,0.012,19,0,631908,make gds from an empty build folder at 8 threads (113 minutes); global routing overflow 0 and 19 after repair; the last-repair stage routed three open clock branches again and repaired test-mode hold with 112 buffers to +0.012 ns
signoff-18,2026-12-25,0fdd6f4,whole sign-off on route-t,0.017,,0.012,,27,631908,make signoff with --record: SIGNOFF OPEN; 27 pass with lock; open routing (top_layer) and drc (27 receiver windows) on tool rows only; worst setup at the host port window (host_data[9])
handoff-6,2026-12-25,0fdd6f4,hand-off views,,,,,,,make handoff on route-t: views written and read back (PASS)
release-6,2026-12-25,25bf75f,release run,0.017,,0.012,,27,631908,signoff --release on route-t: SIGNOFF FAIL (28 pass with lock and record; routing and drc fail on their tool rows, which the release bars do not accept)
antenna-strict-4,2026-12-25,0fdd6f4,kit antenna deck with drivers not counted,,,,,16,,route-t GDS: two gates (an input of _37141_ and one of hypothesis 0's bank 1 write clock gate) at 201.4 and 201.3 against 200 on Metal4 and up (16 markers)

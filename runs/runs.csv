run,commit,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
r01,e1c3931,acq_channel,synthesis,,,,,,250508,15860 cells without buffers and ties at LANES = 8
r01,e1c3931,acq_top,synthesis,,,,,,177915,9870 cells without buffers and ties
r02,c60e2ac,acq_channel,placement,0.007,0.000,-0.253,,,,slow corner with OCV and scan; hold with ideal clocks; 52.0% at floorplan and 54.1% placed
r02,c60e2ac,acq_top,placement,0.982,0.000,0.331,,,,partitions from the placed abstract
r04,9ded77b,acq_channel,cts,-0.108,-0.165,0.015,,,,after repair at slow and fast
r04,9ded77b,acq_channel,global route,-0.162,-4.651,0.061,0,,,after repair and fill
r04,9ded77b,acq_channel,final,0.131,0.000,0.034,0,0,377575,extracted; area is standard cells without the SRAMs
r05,9ded77b,acq_channel,signoff,0.131,0.000,0.034,0,0,377575,SIGNOFF PASS; IR drop 0.16%; skew 0.48 ns
r06,77d2d24,acq_top,global route,0.539,0.000,-0.012,0,,,360 um band; 150 um and 165 um bands overflowed
r06,77d2d24,acq_top,final,0.696,0.000,-0.142,0,0,,sign-off hold through the partition view -0.240 ns at slow; flat hold +0.164 ns (slow) and +0.034 ns (fast)
r07,13bf67d,acq_top,signoff gatesim equiv rtl,,,,,,,all three pass on the r06 layout
r08,a56fee3,acq_top,cts,0.163,0.000,0.035,,,,two branches per channel; spread 0.508 ns on placement estimates
r08,a56fee3,acq_top,patch,0.927,0.000,-0.217,0,,,extracted before patch: band 0.85 ns earlier than estimated; 5 limit misses; patch stopped on DRT-1010
r09,c718b5f,acq_top,global route,-0.273,-1.086,0.075,0,,,alignment on global routes; extracted band 0.4 to 0.6 ns before the partition
r10,a56fee3,acq_channel,signoff,0.131,0.000,0.034,0,0,377575,rebuilt from an empty build folder; SIGNOFF PASS with r05's figures
r11,b57272a,acq_top,global route,0.697,0.000,-0.020,0,,,before repair; 154 delay buffers align the branches at 0.508 ns
r11,b57272a,acq_top,patch,1.221,0.000,0.060,0,0,,extracted: 226 resizes; hold 0.318 ns slow; 6 limit misses repaired; all nets routed again
r11,b57272a,acq_top,final,1.055,0.000,0.065,0,0,,flat: hold +0.226 ns (slow) +0.062 ns (fast); skew 0.508 to 0.527 ns
r11,b57272a,acq_top,signoff,1.055,0.000,0.065,0,0,302040,28 checks pass; drc slack electrical fail only on stale pending rows; record had no row; IR 0.58%
r12,3b47dee,both,make signoff (clean checkout),1.055,0.000,0.065,0,0,,SIGNOFF PASS acq_channel and acq_top; own checks pass; recorded
r13,a8309a3,both,make -j2 signoff --release (clean checkout),,,,,,,stopped: top floorplan started before the channel's views existed (ORD-0001); Makefile fixed in 4a7b09b
r14,4a7b09b,both,make -j2 signoff --release --record (clean checkout),,,,,,,stopped: signoff refuses --record with --release (SIGNOFF ERROR); channel built to views in 35 min
r15,a25d4ba,both,make -j2 signoff --release (clean checkout),1.055,0.000,0.065,0,0,302041,release 1.0: SIGNOFF PASS acq_channel (31) and acq_top (32) with lock goals record; own checks pass; hand-off written; 7222 s; layouts equal r10 and r11
r16,b57272a,acq_top,drc with every extra rule set,,,,,0,,r11's top GDS (same DEF as r15): main and extra sets 0 to 5 clean; extra 0 took 4432 s and extra 4 5874 s
r17,a25d4ba,both,mutant draws seeds 2 and 3,,,,,,,partition 28/30 and 26/30 pass; top 25/30 and 23/30 below 26; survivors listed
r18,a25d4ba,both,signoff --record on the release build,1.055,0.000,0.065,0,0,302041,SIGNOFF PASS acq_channel (30) and acq_top (31); the figures written equal those recorded by r12
r19,1d805a1,both,bench cases for the r17 survivors and split_counter unit test,,,,,,,top 3 #4 #97 #99 and partition 3 #6 #31 #93 caught by bench cases; the rest worked through; bench PASS at both levels
r20,bee37ff,both,mutant draws seeds 2 and 3 on the 1.0.1 bench,,,,,,,partition 28/30 and 28/30 pass; top 26/30 pass (seed 2) and 24/30 below 26 (seed 3); survivors listed with the scripts that see them
r22,9074f63,acq_top-eco,ECO on the routed 1.0 top and signoff --record,1.051,0.000,0.064,0,0,303021,SIGNOFF PASS acq_top-eco (32); 36 cells added (47 with antenna diodes); none moved or removed; 182 nets rerouted; own checks pass on the patched top
r21,b66caa1,both,make -j2 signoff --release (clean checkout),1.055,0.000,0.065,0,0,302041,release 1.0.1: SIGNOFF PASS acq_channel (31) and acq_top (32) with lock goals faults record; own checks pass incl. clock stop and reset release on RTL and netlists; 7411 s; layouts equal r15
r22,d14fb44,acq_top-eco,signoff on the r22 patched database with the review's bench cases,1.051,0.000,0.064,0,0,303021,SIGNOFF PASS acq_top-eco (33) with record; mutants 29/30 and 19/20; bench 30.6 s
r23,d14fb44,acq_top-eco,drc with every extra rule set,,,,,0,,r22's patched top GDS: main and extra sets 0 to 5 clean in 5680 s
r25,03acdcc,acq_top-eco,strict antenna check and register-file test of STATUS bit 5 on r22's patched top,,,,,0,,ANTENNA_STRICT PASS 0 markers in 31 rules (about 20 min); STATUS_ARMED PASS (80 reads) and FAIL on the copy without the running term
r24,95403a9,both,make -j2 signoff --release (clean checkout; release 1.1),1.051,0.000,0.064,0,0,303021,release 1.1: SIGNOFF PASS acq_channel (31) acq_top (32) acq_top-eco (33) with lock goals faults record; ECO 36 cells added 0 moved 182 nets rerouted stage 864 s; own checks pass on both tops; 8977 s; layouts equal r15 and r22
r26,f45fe17,acq_top,band trials 150/170/185 um at placement and global route,,,,28,,,150 um stopped overflowing; 170 um 28 overflow; 185 um 0 overflow without clock nets; APB loop -0.493/-0.422/-0.285 ns at placement with the platform wire estimate
r26,f45fe17,acq_top,185 um trials a A B C D E to global route,1.191,0.000,0.062,0,,,a: 1 overflow; A routability-driven: overflow in the clock alignment routes; B density 0.40: stopped; D Metal3 35%: 0 overflow APB loop +3.497 ns; E Metal3 25%: 0 overflow
r26,f45fe17,acq_top,trial D detailed route and extraction,-1.030,,0.072,0,0,,0 router markers; extracted setup -1.030 ns apb_paddr to ch3 bridge and -0.515 ns ch3 reset to partition pin; patch stopped on 1 overflow (fixed derating)
r28,b74811a,acq_top,mutant draws default and seeds 2 and 3 on the 1.2 RTL,,,,,,,default 29/30 19/20 pass; seed 2 26/30 18/20 pass; seed 3 23/30 18/20 below 26; with tests/bench/register_cases.patch 26/30 19/20 and 24/30 19/20
r27,b74811a,acq_top,first layout of the 1.2 top and signoff --record,-0.259,-0.259,0.071,0,0,306190,SIGNOFF FAIL: slack (APB loop after the patch reroute) electrical (303.9 fF) crossings (config) levels faults; 26 passed; partition rebuilt DEF ebfdafb8; own checks pass but flat setup
r29,e281087,both,second patch with setup repair and signoff of both levels,0.224,0.000,0.086,0,0,,acq_channel SIGNOFF PASS (31); acq_top fails electrical (fanout8297 337.4 fF) and lvs (ran beside the partition; PASS alone); own checks pass; strict antenna 10 markers at one pin
r30,832e927,both,rebuild from empty; two-pass patch of the top; signoff --record of both levels,0.099,0.000,0.058,0,0,306209,acq_channel SIGNOFF PASS (30) DEF ebfdafb8; acq_top SIGNOFF PASS (31) DEF 724db71a; die 8697508 um2; a second-pass reroute gave -0.356 ns (dropped); an extracted write dropped 9954 min-area patches (fixed)
r31,80951b5,both,release 1.2: clean clone and make -j2 signoff SIGNOFF_FLAGS=--release,0.099,0.000,0.058,0,0,306209,SIGNOFF PASS acq_channel (31) and acq_top (32) at the release bars; DEFs ebfdafb8 and 724db71a as r30; own checks pass; 5763 s
r32,061b9d1,acq_top,APB loop and top paths of the 1.2 layout read stage by stage (no change),0.099,0.000,,,,,groups at place/grt/route/final: prdata 0.086/3.829/0.299/0.099; units 1.174/3.982/0.468/0.315; grt 3.5 ns better than extraction (r09 layer R); flat worst path through a partition +0.278 (8.5% inside u_ch0); DRT-1010 traced to extraction rewriting wires
r33,bafb9c2,acq_top,1.3 repeated wires: three trials to the detailed route outside make,,,,0,0,,trial 3 loop groups place/grt/route: prdata 1.651/2.521/1.267; units 1.544/2.632/1.173; other groups >= 1.69 on the extraction; partitions on the track grid
r34,b450f7f,acq_top,forced full reroute of the unchanged r33 trial-3 route (M),,,,0,0,,M = 0.578 ns (largest move of 6451 endpoints); loop groups moved -0.153 to +0.168; 69 antenna nets after it
r35,c9f4897,both,1.3 top from trial 4 (layer values in pairs) with the two-session patch; make -j2 signoff --record,1.350,0.000,0.040,0,0,325144,acq_channel SIGNOFF PASS (30); acq_top FAIL: chtrunk_2_2_net left open by the incremental route (parasitics/routing/lvs) and one apb_clk leaf pin at 185.7 ps typ; loop groups >= 1.351 ns on route and final (no move); patch routed 61 nets; wire diff 57 all listed
r37,af84175,acq_top,mutant draws with seeds 2 and 3 on the 1.3 locked testbench,,,,,,,seed 2 26/30 19/20 pass; seed 3 24/30 (bar 26) 19/20; r28 survivors #109 #110 #24 now caught
r36,6f849e9,both,1.3 top from the tree with far-sink leaf buffers and the lost-segment reroute; make -j2 signoff --record,1.043,0.000,0.048,0,0,325545,SIGNOFF PASS acq_channel (30) and acq_top (31); own checks pass; a fanout repair of a diode-counted repeater took the loop from +1.413 to +1.043 ns (prdata +1.082); superseded by r38
r38,84bb946,both,1.3 top: r36 route patched again with slew and capacitance only; make -j2 signoff --record,1.412,0.000,0.048,0,0,325536,SIGNOFF PASS acq_channel (30) and acq_top (31); loop groups >= 1.412 ns at sign-off and move <= 0.001 ns in the patch; 63 nets routed by the patch; wire diff 61 all listed; top DEF 782b9f3e
r40,fecbeba,acq_top,clock trunk layer range and wiring rule (copies of the flow from the tree of r33 trials 1 and 4),,,,0,0,,-clock Metal5-TopMetal2 reaches ~253 clock nets and took 1581 s for the first global route (stopped); rule off: trunk wire unchanged on extraction (one width per layer in the rules), one delay cell less per channel, skew up to 0.563 ns, fast hold -0.004 ns
r39,fecbeba,both,release 1.3: clean clone and make -j2 signoff SIGNOFF_FLAGS=--release,1.412,0.000,0.048,0,0,325536,SIGNOFF PASS acq_channel (31) and acq_top (32) at the release bars; DEFs ebfdafb8 and 782b9f3e as r38; own checks pass; 3044 s; extra DRC 862 rules 0 markers and strict antenna 0 markers on r38 GDS
r41,8134642,acq_top,1.4 ECO: 1.3 extraction read and edit list derived from the netlists,1.412,0.000,0.048,,,,prdata[3] +1.690 (global-page term +2.823); 16 new nets 44 connections 2 moved pins 10 taps 2 reroutes; 15 spares (11 regs 4 ch0); spare_regs_mux2_1 left out; derive made deterministic
r42,8134642,acq_top,1.4 ECO: scratch-session routing attempts with every other net held,,,,,,,eight attempts: tapped nets rewritten; Via1 cut rules at taps; branches skipped with a first wire; mux2_1 output unreachable; port taps (port_buffers; hold -0.022; antenna 230); Metal4 jump antenna 374; far-side taps; patches not held (short _08163_/net7655)
r43,8134642,acq_top-eco,1.4 ECO top: signoff --record,1.389,0.000,0.039,0,0,325536,SIGNOFF PASS acq_top-eco (32); frozen 13/13; 0 cells added removed moved resized; 56 nets rerouted all listed; APB groups >= 1.389; prdata[3] +1.688; own checks and ECO cases pass; strict antenna 0 markers; ECO DEF 4a59c7c2
r44,5bc057f,all,release 1.4: clean clone and make -j2 signoff SIGNOFF_FLAGS=--release,1.389,0.000,0.039,0,0,325536,SIGNOFF PASS acq_channel (31) acq_top (32) acq_top-eco (33) at the release bars; DEFs ebfdafb8 782b9f3e 4a59c7c2 as r38 and r43; own checks and ECO cases pass; 4997 s
r45,b3d6998,acq_top,1.5 top from the 1.5 RTL with the 1.3 flow (stopped after detailed route),,,,0,,,synthesis 10428 cells; APB groups at placement 1.087/1.409/1.513/1.398/1.014 and at route extraction 0.425/0.693/0.704/0.530/0.343; decode gates shared between units placed in far channels; patch crashed in pin swap and rebuffer
r46,b3d6998,acq_top,band group rules for shared gates (four placements),,,,,,,trial 4 (slave keeps fan-out and gather gates; channel-spanning gates wait for their other side): placement 2.050/3.069/3.286/2.918/1.728; trials 1-3 and hierarchical mapping worse
r47,b3d6998,acq_top,1.5 top layout with the trial-4 groups; far-sink leaf buffers in bunches of 300 um,1.351,0.000,0.066,0,0,,first pass DEF 452c8aa2 failed one typical clock pin at 156.47 ps; second pass from the tree DEF 9192a602; patch resized 8 cells and routed 55 nets
r48,b3d6998,both,1.5 record: make -j2 signoff SIGNOFF_FLAGS=--record,1.348,0.000,0.066,0,0,327588,SIGNOFF PASS acq_channel (30) and acq_top (31); own checks pass; APB groups at sign-off 1.359/2.348/2.445/2.340/1.348; hand-off SDC ports within 7.1 ps of the sign-off constraints; DEFs ebfdafb8 and 9192a602
r49,31282ee,both,release 1.5: clean clone and make -j2 signoff SIGNOFF_FLAGS=--release,1.348,0.000,0.066,0,0,327588,SIGNOFF PASS acq_channel (31) and acq_top (32) at the release bars; DEFs ebfdafb8 and 9192a602 as r47; own checks pass; 3456 s; extra DRC 862 rules 0 markers and strict antenna 0 markers on the same GDS

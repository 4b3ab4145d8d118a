run,rtl,stage,mode_corner,wns_ns,tns_ns,hold_ns,overflow,drc,std_cell_area_um2,synth_cells,utilisation_pct,note
place1,535685e,global place,func ss_100C_1v60 ideal clock,-0.196,-0.366,,,,,,46.8,first full-size placement
place2,d79cacb (pre-commit tree),global place,func ss_100C_1v60 ideal clock,0.485,0.000,,,,,,45.3,carry-save recursion in place
place3,d79cacb,global place,func ss_100C_1v60 ideal clock,0.502,0.000,0.406,,,1360190,145753,45.1,synthesis with -noabc and every module kept
place4,d79cacb,global place,func ss_100C_1v60 ideal clock,-9.225,-301.302,0.418,,,1183093,113122,46.0,small modules flattened; reverted
place5,3219878,global place,func ss_100C_1v60 ideal clock,0.847,0.000,0.378,,,1361686,145747,45.1,store read address registered early; CI run on a clean clone
cts1,76bd72e,clock tree (unrouted),func ss_100C_1v60 / ff_n40C_1v95 propagated,-0.847,-1.501,-0.194,,,,,,skew ss 1.120 ns ff 0.556 ns; insertion ss 8.525 ns ff 3.423 ns (placement RC)
place6,0fe465a,global place,func ss_100C_1v60 ideal clock,1.124,0.000,0.380,,,1353104,145872,44.9,routability mode off; 23 min of global placement
route1,0fe465a,global route (stopped),func flow SDC ss_100C_1v60 placement RC,-1.138,,0.051,about 60000 (not converged),,,145872,,scan stitched; tree 7.484 ns / 0.810 ns at ss (estimate); overflow over the channel-buffer SRAMs; floorplan changed
route2,cf7b41a,global route (stopped),func flow SDC ss_100C_1v60 placement RC,-0.856,,0.051,about 30000 to 48000 (growing),,,,45.2,SRAMs at R0 with 81.6 um channels; decoder cells filled the channel centres
route3,cf7b41a,detailed route (stopped at iteration 28),func flow SDC ss_100C_1v60 global-route RC,-1.036,,0.044,0,345,,145870,45.2,channels blocked to their centre; tree 7.526 ns / 0.932 ns at ss (estimate); violations at channel-buffer SRAM pins beside reserved tracks; NUM_CORES 14
route4,cf7b41a,global route (failed),,,,,31 (first route); 5 at one gcell after repair,,,145870,,SRAM met3 obstruction cut back; NUM_CORES 8; overflow at channel-buffer top edges and by the north-edge root gates
cts2,cf7b41a,clock tree (unrouted),flow SDC ss_100C_1v60 / ff_n40C_1v95 placement RC,0.254,,0.052,,,,145870,,route3 placement; own tree above the builder leaves; skew ss 0.469 ns ff 0.230 ns; insertion ss 3.275 ns ff 1.288 ns (estimates)
route3b,cf7b41a netlist (RTL 4f3c26e judged),final with GDS and full signoff,func ss_100C_1v60 extracted (signoff),-0.513,-12.58,-0.133,0 (route3),37 m4.2 (KLayout); 147 router markers,1435238,145870,47.6,route3 global-routing database detail-routed with SRAM met3/met4 obstructions cut back (DEF round trip); SIGNOFF FAIL; 1 LVS short; 221 antenna nets
route5,4f3c26e,detailed route (stopped),func ss_100C_1v60 global-route RC (estimate),-0.12,,-0.04 (ff),0,,,,,cut-back SRAM obstructions; tree of cts2: 3.523 / 0.452 ns at ss (placement RC); no overflow; 8219 diodes; store read path again the worst
route6,328d884,detailed route (stopped),,,,,0,,,145563,42.1,outline of route3 held: floorplan check fails at 42.1%; global placement diverged and reverted at overflow 0.169; 8282 diodes; stopped at detailed-route iteration 1 (83247 after iteration 0)
eco3b,cf7b41a netlist,ECO on the routed database (failed in legalisation),func ss_100C_1v60 extracted (platform rules),-0.241,,-0.541,,,,,,292 slew/cap misses with platform rules (signoff read 1790 with the kit rules); 767 diodes; 124 hold buffers; DPL-0033 on 56 cells (diodes locked beside padded flops; fixed in c84a3be)
route7,328d884,final without ECO; signoff (both modes),func ss_100C_1v60 signoff,0.239,0.000,0.011 (ff),0,276 router markers; 94 met4 DRC,1332509,145555,44.4 start / 46.7 end,outline solved for 328d884; placement diverged (overflow 0.163); routed tree skew 1.096 / insertion 2.898 ns at ss (own check); ECO stage failed three times (DRT-0509; DRT-1010; 1014884 violations after iteration 0 in a new session); LVS clean; 86 antenna nets; 1334 slew pins at ss; IR 0.54%
eco7-def,328d884,ECO trial: routed database through DEF (one pass),,,,,,423 after iteration 0 (276 met4 of route7 and 147 on li1 to met2); 266296 at 30% read from the odb,,,,DRT-1231 on the two pins without access point until their nets lost their wires; iteration 0 in 3 min 40 s after 12 min of pin access
route8,328d884,detailed route,,,,,0,206 router markers (route7 276); all met4 at channel-buffer pins on or beside reserved tracks,,145563,,SRAMs at the offset with fewest pins beside reserved tracks (efb51ad); 18 extra GRT iterations; 37.73%; 8179170 um; a clean clone of 7fc2890 placed the same floorplan at 44.5%
pinaccess,328d884 (route8 cut-outs),detailed route of SRAM pin nets only,,,,,,56 markers with the kit's pin shapes (2 SRAMs; 20 passes); 0 with the reshaped pins (3 SRAMs; 4 passes),,,,trials cut out of route8's global-routing database; see runs/pinaccess.rst
eco8,328d884,ECO on route8's database to GDS,func ss_100C_1v60 extracted (kit rules; before repair),0.007,0.000,0.043,,router 0 violations after 11 passes from a DEF of plain segments (earlier sessions stopped on DRT-1010); 220 diodes and 0 again after 4 passes; 10 antenna nets; 0 reserved-track shapes outside SRAMs; sign-off parts: func ss setup -2.096 ns (55 endpoints) at the decoder clock gate; 682 slew and 36 cap pins at ss; placement pass; drc unfinished,,,,repairs: 393 diodes; 799 resized; 154 buffers for 973 slew and 22 cap misses; 6 hold buffers; a DEF session's timer lost 2000 instances' parasitics (18 misses for 1166)
route9,46c8ea4,global route (running at landing),,,,,0,,1273728 (placed),146094 (instances with SRAMs),45.7 (placer),GPL converged at iteration 842 (overflow 0.100; route8 reverted to 464 at 0.168); resize 3369 resized and 2232 buffers at 40/30% margins; GRT 35.53% usage and 7730214 um without overflow (route8 37.73% and 8179170 um)
ci-b6a312f,46c8ea4,CI dry run without timing-driven placement (failed),,,,,,,,,41.3 (placer),check_floorplan: utilisation 41.3% against 45 +- 2% at first placement; CI placement returned to the timing-driven mode (ed7224d)
ci-ed7224d,46c8ea4,CI dry run (clean clone; empty HOME),,,,,,,,,,passed in 1619 s with detailed routing of route10 alongside at 8 threads
route10,46c8ea4,detailed route; ECO round 1 stopped,func ss_100C_1v60 extracted (kit rules; before ECO),-0.130,-0.301,0.034,0,0 router violations after 36 min,,,,GPL converged at 842 and GRT 35.53% / 7730214 um as route9; ECO: 28 slew/cap misses before repair; 73 antenna nets and 226 diodes; setup -0.080 left at an SRAM read-data flop (estimate); stopped on DPL-0033 padding of 4 flops
route11,46c8ea4,GDS and whole sign-off run (SIGNOFF FAIL),func ss_100C_1v60 (sign-off),-0.095,-0.095,0.050 (ECO ss),0,52 m3.6 min area (sign-off drc); 52 Min_Area met3 (routing),1370506,142513 (sign-off size),48.1 (end),ECO 3 rounds: 28/28/47 slew-cap misses and setup -0.130/-0.091/-0.094 at ss before each; sign-off: grid 1510996 supply pins on no net (ECO DEF sessions; fixed a51d3a8); IR not counted; electrical 28 pins at ss (test_mode 1.941 ns); LVS and antenna pass; own clock check 0.578 ns skew / 3.265 ns insertion at ss; 459.2 um trunk off met3-met4; reserved tracks 0
ci-e188adb,46c8ea4,CI dry run (clean clone; empty HOME),,,,,,,,,,passed in 2084 s beside run route12 ECO routing at 8 threads
route12,46c8ea4,ECO with clock pads and driver sizing on route11 routing to GDS,func ss_100C_1v60 extracted (ECO; before round 3),-0.092,-0.092,0.050,0,0 router violations after each ECO round,1371615,,48.1 (end),route11 stages up to detailed routing; ECO rounds: slew-cap misses 28/0/19 and clock sinks 2.688-3.263 / 2.784-3.262 / 2.847-3.270 ns before each; 198 pads; supply step 0 pins open; own clock check skew 0.428 ns ss / 0.198 ns ff and insertion 3.270 / 1.252 ns; trunk 475.8 um off met3-met4; sign-off parts running at landing
eco15,46c8ea4,ECO rounds 4 and 5 on route12 ECO database (commit a882a1a),func ss_100C_1v60 extracted (ECO; before round 5),0.069,0.000,0.050,,28 Min Area met3 found by the router checker after routing and 0 after rerouting the 28 nets,,,,useful skew: 1 clkbuf_2 pad before u_channel_buffer/u_bank1/p1_rdata[29] (setup -0.102 to +0.069 ns at ss on the next extraction); pad_new_diodes moved 4 diodes out of flip-flop padding (padding_count passes on that database); no GDS or sign-off
ci-a882a1a,46c8ea4,CI dry run (clean clone; empty HOME),,,,,,,,,,passed in 1931 s at nice 5 beside run route13 global and detailed routing at 8 threads
route13,46c8ea4,clean build of a882a1a to GDS and whole sign-off run (SIGNOFF FAIL on four stale pending rows only; open mutants and rebuilt),func ss_100C_1v60 (sign-off),0.083,0.000,0.051 (ff),0,0 (sign-off drc and routing),1371574,142513 (sign-off size),48.1 (end),ECO 3 rounds: slew-cap misses 23/19/0 and setup -0.110/+0.025/+0.083 at ss before each; 1 useful-skew pad; Min Area reroutes 31/19/16 nets to 0; IR 0.53%; power 195.5 mW; own clock check 0.409 ns skew / 3.273 ns insertion at ss; 469.2 um trunk off met3-met4; padding and reserved tracks pass; make report idle 0.8% of 160.68 mW
ci-fbb0352,46c8ea4,CI dry run (clean clone; empty HOME),,,,,,,,,,passed in 2280 s on a quiet machine (global placement about 21 min of it)
route16,46c8ea4,clean build of 20b6dab to global routing (stopped),,,,,64 (GRT-0116),,,,,edge channels widened to hold a met5 strap of each supply (no met5 off the chip grid in a trial grid); extrinsic top edge 2.80 um into a 6.9 um routing cell left 7 cells over its read-port pins without vertical capacity; fixed in 02db549 (5 rows up; top 5.52 um into its cell)
ci-35d2a71,46c8ea4,CI dry run (clean clone; empty HOME),,,,,,,,,,passed in 2001 s at nice 5 beside run route17 (8 threads) and an ECO routing trial (6 threads); function checks side by side with the flow (mutants 477 s); global placement 26 min 10 s of it
ci-3ccbcbb,46c8ea4,CI dry run (clean clone; empty HOME),,,,,,,,,,passed in 1483 s at nice 5 beside run route18 synthesis and global placement (8 threads); synthesised netlist equal to route18's (sha256 869df77d...); mutants 310 s
route17,46c8ea4,clean build of 02db549 (cut off in detailed routing by a machine restart),,,,,0,,,,,global routing with the extrinsic row 5 rows up: no overflow (route16: 64); 7778025 um; nothing after it ran
route18,46c8ea4,clean build of 3ccbcbb to GDS and whole sign-off run (SIGNOFF FAIL: electrical and rebuilt; open mutants),func ss_100C_1v60 (sign-off),0.111,0.000,0.052 (ff),0,0 (sign-off drc and routing),1375789,142513 (sign-off size),49.4 (end),ECO 3 rounds: slew-cap misses 21/3/15 and setup -0.081/+0.118/+0.118 at ss before each; electrical 3 pins at ss on two long clock branch nets (0.776 ns); rebuilt failed only because views were built after the whole run (passes after); global routing equal to route17 (7778025 um); IR 0.55%; power 197.2 mW; own clock check 0.400 ns skew / 3.446 ns insertion at ss; 375.7 um trunk off met3-met4; abstract check passes (supply pins on the chip grid)
trunk-preroute,46c8ea4,route18 global-routing database with the trunk pre-routed as FIXED met3-met4 wire then detailed routing at 6 threads (trial),,,,,,0 (router),,,,trunk off met3-met4 353.1 -> 0.0 um; router 0 violations by pass 9; clock_report skew 0.644 ns at ss before ECO pads (route18 own route 0.647)
ci-fe944d9,46c8ea4,CI dry run (clean clone; empty HOME),,,,,,,,,,passed in 1349 s at nice 5 with only short checks beside it; global placement 1037 s of it; mutants 277 s
eco19-a1,46c8ea4,ECO stage on route18's build with the pre-routed trunk trial's detailed routing (commit 277c9ff),,,,,,,,,,stopped in round 1 before any repair: ANT-0016 Cannot create wire for net clk_csr (trunk nets typed FIXED); fixed by 93fda94
eco19-a2,46c8ea4,same input (commit 93fda94),,,,,,,,,,"stopped in round 1's routing session: signal 11 in the antenna repair, since a removed diode left a gap in the ANTENNA_<n> names; fixed by cda835e"
eco19-a3,46c8ea4,same input (commit cda835e),func ss_100C_1v60 (ECO estimate),-0.122,-0.177,,,,,,,round 1 cleared all 31 slew-cap misses (0 before round 2) but its clkbuf_16 repeater on clock_net_136 made the latest sink 3.721 ns; round 2 padded 744 leaves and its routing stopped (signal 6 in GuideProcessor::genGuides); repeater replaced by a driver copy in c5b68e0
ci-cda835e,46c8ea4,CI dry run (clean clone; empty HOME),,,,,,,,,,passed in 1622 s at nice 5 beside eco19's ECO rounds at 8 threads
eco19,46c8ea4,"route18's build restarted from detailed routing with the pre-routed trunk; ECO, GDS and make signoff of c5b68e0 (SIGNOFF FAIL: electrical only for its stale pending row, rebuilt before views were committed; open mutants)",func ss_100C_1v60 (sign-off),0.106,0.000,0.055 (ff),0,0 (sign-off drc and routing),1375520,142513 (sign-off size),,"electrical 0 pins (route18 3); clock_report 0.395/3.402 ns at ss, 0.232/1.321 at ff; trunk off met3-met4 294.2 um (trunk typed ROUTED by the ECO); IR 0.55%; power 197.0 mW; idle 0.9% of 162.53 mW"
mutants-a2a8d78,46c8ea4,signoff run --only mutants (3 jobs) on commit a2a8d78,,,,,,,,,,"25 of 30 and 18 of 20, the same survivors (1, 2, 25, 26, 30; 107, 109); every survivor's proof log empty at the proof's 20 s CPU limit, as before (runs/mutants.rst)"
route20,46c8ea4,"clean build of a2a8d78: make signoff SIGNOFF_FLAGS=--record NUM_CORES=12 to GDS in 3 h 55 min, then its sign-off steps side by side (SIGNOFF FAIL: rebuilt only for running before make handoff, passes after with route20's views; open mutants)",func ss_100C_1v60 (sign-off),0.142,0.000,0.056 (ff),0,0 (sign-off drc and routing),1375458,142513 (sign-off size),49.4,"global routing 7,778,025 um as route18; ECO 3 rounds 1 h 28 min; electrical 0 pins; clock_report 0.397/3.418 ns at ss, 0.232/1.329 at ff; trunk off met3-met4 38.2 um, all on clock_net_92 (35 of 36 trunk nets kept FIXED); IR 0.55%; power 197.0 mW; idle 0.9% of 162.55 mW; eco19's views fail rebuilt against route20's build (157 to 248 Liberty entries over 1%)"
route20b,46c8ea4,"route20 restarted after its ECO and supply step with the trunk redraw of 29ed3f6 (clock_net_92 drawn again on met3 and met4), then fill, GDS and sign-off (SIGNOFF FAIL: rebuilt only for running before make handoff, passes after with route20b's views; open mutants)",func ss_100C_1v60 (sign-off),0.141,0.000,0.057 (ff),0,0 (sign-off drc and routing),1375458,142513 (sign-off size),49.4,"clock_report passes: trunk off met3-met4 0.0 um, skew 0.403/3.424 ns at ss, 0.234/1.330 at ff; every own check passes; route20's models differ from route20b's in 2 to 3 scan_in[6] entries"
route21,697fbdf,clean clone of 697fbdf brought forward to 3579a44 (floorplan guard) and 95b2f63 (trunk retry): detailed routing to 0 violations; ECO round 1 routing aborted in the router's guide processing (no GDS),"func ss_100C_1v60 (ECO round 1 extraction, before repair)",-0.271,-0.589,-0.044 (ss),0,"0 (router, after detailed routing)",,146118,46.7 (placer),"global routing 7,757,428 um twice, same database checksum; trunk pre-route 35 nets in attempt 3; clock sinks 2.954 to 3.824 ns at ss in ECO round 1 (route20 2.799 to 3.443); 1,370 clock pads; runs/route21.rst"
mutants-697fbdf,697fbdf,"signoff run --only lock,design,bench,coverage,mutants (3 jobs) on commit 697fbdf, 590 s",,,,,,,,,,"bench 16/16 with the flush_twice case, coverage passes; 25 of 30 and 18 of 20, the same draw and survivors as 46c8ea4; sign-off's proof script without its 20 s limit proves survivor 26 equivalent in 72.0 s (runs/mutants.rst)"
route22,d891368,"clean clone of d891368 brought forward to 1c7e470 (front slice 155.48 um) and 2ad8560 (reg_clk trunk, run by hand on the global-routing database): detailed routing to 0 violations; ECO round 1 under way when recorded (no GDS)","slot_clk clock, router database (clock_report)",,,,0,"0 (router, after detailed routing)",,"148378 (144,790 logic, sign-off size)","47.1 (placer), 45.8 (check_floorplan)","global routing 7,995,292 um, setup +0.018 ns and hold +0.053 ns after its repair; trunk pre-route slot_clk 34 nets, reg_clk 2 nets, first attempt; slot_clk skew 1.352 ns and insertion 4.269 ns at ss before the ECO (reg_clk 0.036/1.194); ECO round 1: 3,501 clock pads, clock_net_90 split; runs/route22.rst"
mutants-d891368,d891368,"signoff run --only lock,design,bench,coverage,mutants (4 jobs) on the tree of 82ffe8a, 13 min",,,,,,,,,,"bench 16/16 with five new cases; coverage 99.8% lines, 98.5% branches; 25 of 30 (survivors 1, 2, 25, 26, 30; 9 proved equivalent) and 18 of 20 (survivors 97, 109); runs/mutants.rst"
route23,d891368,"route22's build from its global-routing database, brought forward to 106886e (branch nets pre-routed, step run by hand) and 9aaeaf7 (redraw keeps a branch's router wire): detailed routing to 0 violations; ECO round 3 under way when recorded (no GDS)","slot_clk clock, router database and copy of ECO round 2 with the redraw (clock_report)",,,,0,"0 (router, after detailed routing)",,148378 (as route22),"47.1 (placer, as route22)","pre-route 191 of 193 branch nets (96.5 mm on met3/met4); detailed routing 1 h 18 min at 12 threads, 5,749,410 um; slot_clk skew 0.552 ns and insertion 3.471 ns at ss after detailed routing (route22 1.352/4.269); ECO round 1 cost 86 fixed nets their wire (224 clock pads, diodes); round 2 copy with redraw 0.431/3.517 ns; runs/route23.rst"
mutants-6a61ac2,b4bfb86,"signoff run --only design,bench,coverage,mutants (2 jobs) on the tree of 6a61ac2, 29 min",,,,,,,,,,"bench 16/16 with the refusal cases; coverage 99.8% lines, 98.5% branches; 25 of 30 (survivors 1, 2, 25, 26, 30; 9 proved equivalent) and 18 of 20 (survivors 107, 109; track_late_flush catches 97); 7dfb3e7 read 17 of 20 with 97 surviving; runs/mutants.rst"
route24,c34ad37,"clean clone of f0edb1d brought forward to 3be0655 before the pre-route: detailed routing to 0 violations; ECO round 1 routing when recorded (no GDS; partial refusal mend, not a sign-off candidate)","slot_clk clock, router database (clock_report)",,,,,"0 (router, after detailed routing)",,,47.1 (placer),"pre-route joins gates at met4: 191 of 193 branch nets drawn, 0 clock nets among 49 antenna nets after detailed routing (route23 36 of 88); slot_clk skew 0.490 ns and insertion 3.289 ns at ss (route23 0.552/3.471), reg_clk 0.030/1.171, trunks 0.0 um off met3/met4; ECO round 1: no clock pads (spread under the 0.5 ns band), 228 of 228 fixed nets kept, 106 nets routed again; runs/route24.rst"
route25,b4bfb86,"clean clone of f465879 brought forward to d060800, fd8423d and 99a2065 before the tree step (run three times), then to aaa7339, e52572f, 8b2ac9f, f0819a6 and a9d90aa for the ECO: detailed routing 0 violations; ECO round 3 running when recorded (no GDS)","func ss_100C_1v60 (ECO extraction, before round 3)",-0.961,,0.051,,"0 (router, after detailed routing); 2 met4 shorts of fixed SRAM clock landings in the router check after rounds 1 and 2",,"148204 (synthesis, all cells)",47.1 (placer),"router database: slot_clk skew 0.494 ns and insertion 3.358 ns at ss, reg_clk 0.032/1.190, trunks 0.0 um off met3/met4; setup miss at u_gate_decoder/u_cell/GATE grows over the rounds (-0.553, -0.854, -0.961 ns before rounds 1 to 3); ECO stops mended: barred probe cell (e52572f), stale path ends (8b2ac9f), RSZ-0074 (a9d90aa); runs/route25.rst"
route26,b5daaee,"clean build from an empty folder of b5daaee's RTL by make final NUM_CORES=12, brought forward to d867956 (detailed placement released the held root gates) and 7d97ccf (pre-route landings and attempts, run by hand on the global-routing database): detailed routing 0 violations; three ECO rounds; GDS; whole sign-off run",func ss_100C_1v60 (sign-off),0.036,0,0.052 (ff),0,"0 (router, after detailed routing)",,"147858 (synthesis, all cells); 144260 (sign-off size)",46.2 (check_floorplan),"sign-off slack 45 of 45 (every root gate's clock-gating check met; route25 -0.961 ns at u_gate_decoder); electrical fails 41 pins on net712 (0.793 ns against 0.75 ns at ss, pending); slot_clk skew 0.484 ns and insertion 3.241 ns at ss on the final database, trunks 0.0 um off met3/met4; ECO rounds before repair -0.126, -0.111, -0.011 ns; runs/route26.rst"
route27,b5daaee,"clean build from an empty folder on a new machine of b5daaee's RTL by make final NUM_CORES=12 on 2f56da8 (ECO repeater for long signal nets, 198fd0c); ECO stopped after round 2 and continued with ECO_ROUNDS=2 to leave time for sign-off; GDS; whole sign-off run",func ss_100C_1v60 (sign-off),-0.044,-0.044,0.051 (ff),0,"0 (router, after detailed routing)",,"147858 (synthesis, all cells); 144260 (sign-off size)","46.2 (route26's check; the same global-routing wire length to the micron)","SIGNOFF FAIL: antenna 1 net (413.55 against 400, pending after the run); open slack (-0.044 ns at u_bank1/p1_rdata[29], estimate), mutants, size; electrical 19 of 19 (route26 failed on net712, repeated in ECO round 2); rebuilt 4 of 4; slot_clk skew 0.492 ns, insertion 3.249 ns at ss; runs/route27.rst"
route28,f03f4e1,"clean build from an empty folder of f03f4e1 by make final NUM_CORES=12 (front slice 166.06 um), detailed routing run again alone after the session stop, ECO at NUM_CORES=14 with per-round keys (49f792b): detailed routing 0 violations after 16 iterations; ECO rounds 1 to 3 done (no antenna net left), antenna stage, GDS and sign-off not yet run",func ss_100C_1v60 (ECO's own extraction before round 3),0.080,0.000,0.055 (ss),0,"0 (router, after detailed routing)",,"150354 (synthesis, all cells)",46.8 (check_floorplan),"global placement diverged at iteration 800 and went back to 744; before the ECO rounds setup -0.037, +0.061, +0.080 ns; round 1 left antenna net u_decoder/u_extrinsic/u_bank3/net34590 (met3 side-area 19,585 against 12,163), round 2 cleared it; runs/route28.rst"

run,level,stage reached,WNS ps,TNS ps,hold ps,overflow,DRC count,area um2,cells,commit or state
mgu_slice_synth_01,mgu_slice,synthesis,,,,,,4734,32197,uncommitted RTL of 22 Dec 20:20 (QUEUE_DEPTH 8)
mgu_slice_place_01,mgu_slice,global placement (checks failed),-107.4,-5958.1,-12.9,,,5517,32936,uncommitted RTL of 22 Dec 20:20 (QUEUE_DEPTH 8)
mgu_slice_place_02,mgu_slice,global placement,-44.6,-1418.0,-13.0,0.099,,5495,32995,uncommitted RTL of 22 Dec 20:20 (QUEUE_DEPTH 8)
mgu_slice_place_02_clean,mgu_slice,global placement,-44.6,-1418.0,-13.0,0.099,,5495,32995,uncommitted RTL of 22 Dec 21:03 (QUEUE_DEPTH 8) from designs/mgu_slice.json in a fresh build folder
mgu_slice_dp_01,mgu_slice,clock tree (stopped in the post-tree hook),,,,,,,,uncommitted RTL of 22 Dec 21:03 (QUEUE_DEPTH 8)
mgu_slice_place_03,mgu_slice,global placement,-8.7,-60.9,-15.6,0.100,,3944,24344,9960407 with QUEUE_DEPTH 4 set in the working tree
mgu_top_place_02,mgu_top,global placement and buffering (detail placement stopped),-790.8,-386953.3,17.6,0.099,,14185,129769,uncommitted RTL of 22 Dec 21:48 (QUEUE_DEPTH 4)
mgu_top_place_02c,mgu_top,global placement and buffering (regions not held),-712.7,-56756.8,18.2,,,,,uncommitted RTL of 22 Dec 21:48 (QUEUE_DEPTH 4)
mgu_slice_cts_01,mgu_slice,clock tree with repair (hold margin 20 ps),-19.1,-436.9,19.3,,,5056,33818,9960407 with QUEUE_DEPTH 4 set in the working tree
mgu_slice_cts_01_margin10,mgu_slice,clock tree with repair (hold margin 10 ps),-13.8,-322.9,9.3,,,4796,31269,9960407 with QUEUE_DEPTH 4 set in the working tree
mgu_slice_route_01,mgu_slice,global routing (pin access skipped; DRT-0073 in the flow),-321.4,-26721.6,19.0,0,,5409,37991,9960407 with QUEUE_DEPTH 4 set in the working tree
mgu_top_place_03,mgu_top,global placement and buffering,-803.5,-69355.6,17.8,,,,85841,ea5c0aa
mgu_slice_route_02,mgu_slice,detailed routing (stopped: DRT-0255 on list-buffer pins off the M4 grid),2.0,0.0,10.0,0,,8708,30098,a268724
mgu_top_place_04,mgu_top,global placement and buffering,-334.5,-33888.7,2.2,,,,81419,working tree of 22 Dec 03:54 (43dc3d5 with uncommitted top RTL edits) and the flow of 347dd98
mgu_slice_route_03,mgu_slice,detailed routing (second iteration; session ended),1.0,0.0,10.0,0,10174 after the first iteration,8689,29870,4efcb8c
mgu_top_place_05,mgu_top,global placement and buffering,-458.0,-123693.2,2.4,,,,132378,74a2528
mgu_top_place_06,mgu_top,global placement and buffering,-44.4,-265.2,1.2,,,,126039,c6fd118 (region pattern of the next commit)
mgu_slice_route_04,mgu_slice,GDS (routed; 0 DRC violations in detailed routing),9.1,0.0,0.4,0,0,4635,20598,4efcb8c
mgu_top_route_01,mgu_top,global routing (stopped while removing overflow),-326.0,-29829.7,-334.7,not known,,,,c6fd118 RTL; flow of 5487a32
mgu_top_route_02,mgu_top,clock tree (stopped in repair at -281.6 ps),-500.1 before repair,,-224.0,1470 in the congestion check (nine nets over slices),,,,"flow files committed in ef8e46d, at an earlier uncommitted state; RTL of c6fd118"
mgu_top_route_03,mgu_top,clock tree (stopped in repair),-1103.5 before repair,,-312.2,,,,,"flow files committed in ef8e46d, at an earlier uncommitted state; RTL of c6fd118"
mgu_top_route_04,mgu_top,detailed routing (first iteration; session's runs stopped),-386.4,-44317.0,-223.0,1502 kept for detailed routing,,,,"flow files committed in ef8e46d, at an earlier uncommitted state; RTL of c6fd118"
mgu_top_route_04_t2,mgu_top,clock tree (trial),-278.6,-20252.1,-181.0,,,,,flow files committed in ef8e46d (with the hang's wider reach); RTL of c6fd118
mgu_top_route_04_t3,mgu_top,clock tree (trial without gates in u_result and u_list_dist; stopped in repair),-423.9,,-181.9,,,,,same; CLOCK_GATE_EXCLUDE trial
mgu_slice_eco_03,mgu_slice,ECO detailed routing (stopped on DRT-1231),,,,,971 after the second iteration,,,902ed7f
mgu_slice_route_05,mgu_slice,GDS and whole sign-off (SIGNOFF FAIL: slack; ir open; clocks and electrical pass),-16.2,-439.7,1.9,0,0,4523,28511 after the tree's repair,57287f8 (flow of the slice) on the netlist of c45315b
mgu_top_route_05_t1,mgu_top,clock tree (trial: own trunk; setup repair capped at 150 moves; no hold repair),-357.7,-40221.9,-247.0,,,,,77438c2 at an earlier state (root at the trunk's height; hang in one pass)
mgu_top_route_05,mgu_top,global routing (overflow kept; no repair),-357.7,-23851.0,-247.0,1503,,,,77438c2
mgu_slice_route_06,mgu_slice,GDS and whole sign-off (SIGNOFF PASS),37.1,0.0,3.6,0,0,4500,28425 (taps aside),dc779b6
mgu_top_route_06,mgu_top,clock tree (routed slice views; setup repair capped at 150 moves; no hold repair; worst in the set_max_delay group),-357.7,-21539.8,-249.7,,,,,6260dbe
mgu_top_cts_07_icg16,mgu_top,clock tree (trial: clock gates split by 16; setup repair capped at 150 moves; no hold repair),-351.4,-31610.2,-249.4,,,,,flow of 5d933ab with TOP_ICG_SPLIT=16
mgu_top_cts_07_bal1,mgu_top,clock tree (trial: taps balanced and clock gates sized; capped repair; no hold repair),-351.2,-12538.3,-150.5,,,,,flow of 340027b on the placement of mgu_top_route_06
mgu_top_cts_07_fp2,mgu_top,clock tree (trial: as bal1 with res_tready at the east end of the middle third; new floorplan and placement),-331.4,-25675.1,-148.2,,,,,flow of 340027b
mgu_top_cts_08_fp3,mgu_top,clock tree (trial: registered row flag; capped repair; no hold repair),-319.3,-9650.0,-150.8,,,,,RTL of 582f0b1; flow of 340027b
mgu_top_cts_08_fp4,mgu_top,clock tree (trial: as fp3 with the lanes' final-beat flag copies),-316.4,-9442.4,-141.9,,,,,RTL of 26cae91; flow of 340027b
mgu_top_route_07,mgu_top,GDS and whole sign-off (dirty: detailed routing capped at two iterations; no hold repair),-291.3,-66990.0,-290.9,1541 (0 over the routing view on the tree of fp4),12554 after detailed routing,,,6260dbe flow with routing by resistance; RTL of c45315b
mgu_top_route_08,mgu_top,GDS and whole sign-off (SIGNOFF FAIL: open size ir slack clocks electrical levels),-155.0,-19630.0,-77.2,0,0 after detailed routing,,,flow of 81aa4c4; netlist of RTL 26cae91 (trial fp6)
mgu_top_place_07,mgu_top,global placement and buffering (trials pt1 to pt5; pt5 on 792d944),4.4,0.0,0.9,,,,126146,792d944
mgu_top_route_09_place,mgu_top,global placement and buffering (trial fp7; SS; placement parasitics; ideal clocks),9.9,0.0,0.8,,,,,RTL of main at 03d888d; flow of 1ec1f36
mgu_top_route_09_cts,mgu_top,clock tree with leaf sizing and port-register alignment (setup repair capped at 400 moves; hold repaired),-22.4,-1455.5,-104.2,,,,,flow of a779404
mgu_top_route_09_grt,mgu_top,global routing with the flow's repair on its parasitics,0.034,0.0,-78.5,0,,,,flow of 7c6b9ab
mgu_top_route_09_drt,mgu_top,detailed routing (killed for memory in iteration 13 with 3 violations; no database written),,,,,3 after 13 iterations,,,flow of 7c6b9ab
mgu_top_route_09_drt2,mgu_top,detailed routing again alone (17 iterations; 2 h 31 min; 42.0 GB at 12 threads) then fill and GDS,,,,,0,,,flow of 3f51e24 (final report without its drop analysis: 160806d)
mgu_top_route_09_timing,mgu_top,sign-off's timing and placement checks only (--only timing and placement; SS setup; SS hold; 374 slew pins over at SS),-87.8,-3659.0,-100.9,,,,,160806d
mgu_top_ir_01,mgu_top,own static drop check with each slice's current spread along its straps (top of mgu_top_route_08): 1.18% VDD and 1.17% VSS against 2% (sign-off's lumped model: 7.66% and 7.31%),,,,,,,,160806d
mgu_top_eco_01,mgu_top,ECO on the routed trial fp7: repairs on extracted parasitics (resizer figures; EST-0027) then detailed route in a second session (not completed in the session),-3.1,,-49.3,,,,,5add256
mgu_top_scan_01,mgu_top,"global placement of trial scan with the top's core scan flops shared over chains 0 to 8 by place: longest core chain 8,708 (was 28,576), traced only",,,,,,,,2c87b3a
bench_cases_02,mgu_top,"RTL bench: final_hold and final_empty runs and allocator probes; final beat lost and next query's beats taken early on the RTL before 53073a5, final_empty passes after it, final_hold a listed miss",,,,,,,,53073a5
mgu_top_cts_08_fp8,mgu_top,"tree of trial fp8 (clock gates split by 20 registers and 40 um; port registers moved up the tree): 183 leaf nets over 45 ps at SS; setup and hold after repair on placement parasitics",-143.7,-6387.1,-63.1,,,,,107e654
mgu_top_cts_09_fp9,mgu_top,"tree of trial fp9 (query fix, balanced scan stitch, gates split by 20 registers and 40 um, route 09's port-register step): 136 leaf nets over 45 ps at SS; port registers 44.8 ps from their mean; setup and hold after repair on placement parasitics",-64.8,-1775.9,-82.0,,,,,d112d3d
mgu_top_repair_01,mgu_top,"post-route repair of trial fp7 routed (0 violations, 1 h 33 min at 11 threads, 37.3 GB); sign-off's timing checks only: SS setup, SS hold; 156 slew pins over",-501.1,-2890.0,-36.2,0,0,,,1352232
mgu_top_route_10_fp9_grt,mgu_top,"global route of trial fp9 with repair (setup and hold uncapped, 2 h 20 min, 10.3 GB): 519 slew nets, 688 buffers; setup +0.061 ps and hold +8.4 ps on global-route parasitics; 61 hold buffers after 40 minutes stuck at -30.5 ps",0.061,,8.4,0,,,,bfcab1b
mgu_top_route_10_fp9u_grt,mgu_top,"global route of fp9's tree with 2,387 long hops short of setup typed as clock nets (M4 to M7): M2 demand -5.8%, M6 +35.5%, 493 slew nets; stopped by EST-0104 and by a wrapper fault (both fixed), then for fp9's detailed route; no timing after repair",,,,0,,,,761c3a2
mgu_top_scan_02,mgu_top,"scan shift test of fp9's tree database: 10 chains pass, longest core chain 8,708 (0.03% above the mean), 52,249 cycles, 9 min 23 s, 6.3 GB",,,,,,,,bfcab1b
mgu_top_ir_02,mgu_top,"sign-off 1.6d power and IR on the repaired fp7: 562.26 mW, drop 7.31% VSS and 7.66% VDD as before (tool row stands)",,,,,,,,bfcab1b
mgu_top_route_10,mgu_top,"trial fp9 (frozen RTL) routed: 0 violations after 6 iterations, 1 h 46 min and 41.5 GB at 14 threads; sign-off timing: setup SS, hold FF; 1,026 slew pins at SS; clocks: port registers 83.3 ps from the mean at SS, clock slew 133.2 ps at TT (346 pins)",-117.7,-9516.0,-39.4,0,0,,,418ba92
mgu_top_repair_02,mgu_top,"post-route repair of fp9, first session only (repair and incremental global route, changed nets on placement estimates): 300 setup moves -117.7 to -85.9 ps, 1000 moves to -72.3 ps by the resizer's count; detailed route not run",-72.3,,-10.3,,,,,0503238
mgu_top_eco_rev_02,mgu_top,"ECO revision on routed fp9 through global routing (nets into clock gates held after ODB-0370): 2.93% cells touched; result outputs -314.3 ps, res_tready -390.9 ps, list inputs -202.9 ps",-390.9,,-26.2,,,,,abf8c82
views_slice_01,mgu_slice,"hand-off views of the slice, base and ECO revisions (GDS, netlist, LEF, Liberty and SPEF at SS TT FF, stand-alone SDC per mode and corner): every view check passes; ECO database equals the base",37.1,,12.6,,,,,984eabd
mgu_top_repair_03,mgu_top,"fp9r (fp9's post-route repair, 1,000 setup moves) routed: 0 violations, 1 h 09 min and 38.5 GB at 14 threads after one DRT-1231 stop; sign-off timing: setup SS -89.2 ps (175 endpoints, list tree east hop), hold -60.5 SS / -59.7 FF (list inputs, at-mean reference), 75 slew pins; own port-register check 75.3 ps from the mean",-89.2,-3303,-60.5,0,0,,,984eabd
mgu_top_repair_03_fp9r2_grt,mgu_top,"second repair on routed fp9r, first session: clock split (54 buffers), port registers realigned (81.7 to 26.5 ps from the mean at SS), constraints read again (hold -97.3), 530 hop repeaters to BUFx6f; resizer's figures after repair",-31.7,-474.3,-28.2,,,,,e3c1fbb
mgu_top_eco_rev_03,mgu_top,"ECO revision on routed fp9r with the long result nets on M4-M7: 2.82% cells touched; on global-route parasitics result outputs -169.5 ps, res_tready -173.9 ps, list inputs -233.7 ps (placement estimates: -313.0, -377.3, -206.1); not routed in detail",-233.7,,-33.7,,,,,e3c1fbb
mgu_top_repair_03_fp9r2,mgu_top,"fp9r2 (second post-route repair) routed: 0 violations after 5 iterations, 53.7 min and 38.2 GB at 14 threads; sign-off timing: setup SS -47.6 ps (78 endpoints; scan hop out of slice 7 at an SI pin), 14 outputs by up to 5.4 ps, hold -4.1 SS / -18.8 TT / -33.5 FF (list inputs), 64 slew pins; own port check: groups within -16.3 to +28.0 ps of the mean but one synchronizer 91.5 ps early",-47.6,-799.3,-33.5,0,0,,,e3c1fbb
mgu_top_repair_03_fp9r2_clocks,mgu_top,"sign-off clock checks on fp9r2 (48 min): port registers 79.8 ps from the mean at SS (1,250 of 1,712 over; sign-off counts 197 port-enabled clock gates' clock pins, clocked ~300 ps early), 66.0 TT, 61.7 FF; clock slew 92.2 ps at TT on 35 pins",,,,,,,,e3c1fbb
mgu_top_repair_03_fp9r2_flat,mgu_top,"flat timing of fp9r2 with the slices (18 min, 5.0 GB): func SS setup -69.3 ps (u_rsp_xbar ret_data into slice 7's reorder buffer), hold -17.5; func FF hold -42.4; shift SS hold -7.8, FF -15.6; slice-pin comparison fails (10,466 slacks over 5 ps)",-69.3,-2253.6,-42.4,,,,,e3c1fbb
mgu_top_repair_03_fp9r3_grt,mgu_top,"third repair on routed fp9r2, first session only (second hold pass after setup): resizer's figures; not routed",-47.9,,0.0,,,,,fcf4ead
mgu_top_repair_04_fp9r4_grt,mgu_top,"third repair on routed fp9r2 (1946333 plus the leaf split by copies; no gate shift or useful skew): 109 slow leaves split into 196 copies; port registers aimed at the clock mean (829.5 to 825.2 ps), within 29.2 ps on placement estimates; 215 alignment buffers removed, 177 hold buffers taken back; resizer setup -28.4 ps (res_tready into a result-lane gate), hold 0.0; route stopped three times by DRT-1231 at the start of the third iteration (two tries, 3 h 5 min)",-28.4,,0.0,,,,,09dfee9
mgu_top_repair_04_fp9r2_sdc,mgu_top,"sign-off timing of fp9r2 under the functional constraints with the slices' scan outputs false for setup (proved by check-scan-si): setup SS -34.1 ps (list tree hop, 76 endpoints), outputs -5.4 ps, hold -4.1 SS / -18.8 TT / -33.5 FF, 64 slew pins; scan shift test passes on 10 chains",-34.1,-745.1,-33.5,,,,,1946333
views_top_01,mgu_top,"top hand-off views, base revision, from fp9r2: LEF, Liberty SS/TT/FF and func SDCs pass their checks; the shift-mode stand-alone SDCs fail (inputs' setup 26 to 70 ps apart from the project constraints)",,,,,,,,09dfee9
mgu_top_repair_04_fp9r2_exceptions,mgu_top,"sign-off --only sdc,exceptions on fp9r2 with the scan-output false path: both pass (21 exceptions, 596 excepted endpoints)",,,,,,,,1946333
mgu_top_repair_05_fp9r5,mgu_top,"repair of routed fp9r2, third in fp9's line (flow 1192c29 with gate shift and useful skew; route of 147fb6a with the crossbar allocators' scan-flop nets unrouted first): routed with 0 violations and no DRT-1231 (1 h 10 min at 14 threads, 38.4 GB); sign-off timing: setup -44.6 ps SS (82 endpoints), hold -153.5 SS / -149.0 TT / -162.4 FF, 148 slew pins, all slack misses under two branch nets of tap 7 rerouted on M4/M5 with a detour (538.8 ps of clock slew)",-44.6,-1227,-162.4,,0,,,147fb6a
mgu_top_repair_05_fp9r6_grt,mgu_top,"repair of routed fp9r5, fourth in fp9's line (ef42468): 32 slow clock nets routed again resistance-aware, port registers within 33.6 ps of the mean on estimates, 206 slew violations repaired, 147 hold buffers; resizer setup -34.3 ps (res_tready into a result-lane gate), hold 0.0",-34.3,-433.1,0.0,,,,,ef42468
mgu_top_repair_05_fp9r6,mgu_top,"fp9r6 routed (0 violations, no DRT-1231; 1 h 12 min at 14 threads, 38.8 GB); sign-off timing: setup -44.3 ps SS (69 endpoints, list tree hop launched under tap 7), hold -79.1 SS / -81.5 TT / -94.5 FF, 58 slew pins; clocks: 193 of 1,712 port registers over 44.4 ps (174.1 ps at SS, list distributor under tap 7), clock slew 81.8 ps at TT on 1 pin; scan test 10 chains pass; flat timing func SS -69.4 ps setup",-44.3,-1067,-94.5,,0,,,ef42468
views_top_02,mgu_top,"shift-mode stand-alone SDCs of fp9r2 built and checked again after the resets' combinational paths to the outputs were declared false in shift mode: SS, TT and FF pass (input setup 5164.4 ps at SS in both readings)",,,,,,,,74e1a0e
mgu_top_repair_06_fp9r7,mgu_top,"repair of routed fp9r2 with hang-ups refused beyond 20 um (620f707), routed with 0 violations (1 h 25 min at 14 threads, 39.8 GB); sign-off timing: setup -23.1 ps SS (33 endpoints, 25 res_tready into result-lane gate enables), hold -135.3 SS / -129.4 TT / -127.4 FF (list distributor under tap 7's slow branch net), 154 slew pins; sdc 21 and exceptions 3 items pass with the shift constraints of 74e1a0e",-23.1,-370,-135.3,,0,,,f25aae2
mgu_top_repair_06_fp9r8_grt,mgu_top,"repair of routed fp9r7 (a34d2dc): branch nets split (58 nets over 57 ps, tap 7's clkbuf_3_1__f at 448.5 ps), 720 slow signal nets rerouted on M4-M7, res_tvalid's AND moved to its midpoint, 46 useful-skew buffers; 142 port registers over 44.4 ps on estimates (list distributor, up to 77 ps late); resizer setup -2.5 ps, hold -26.9 ps",-2.5,,-26.9,,,,,a34d2dc
mgu_top_repair_06_fp9r8,mgu_top,"fp9r8 routed (0 violations, no DRT-1231; 1 h 27 min at 14 threads, 39.8 GB); result_pins.py passes; sign-off timing: setup -34.8 ps SS (82 endpoints), res_tvalid output -217.8 ps (the moved AND's 277 um net unbuffered), hold -211.1 SS / -199.5 TT / -196.8 FF (crossbars under the branch nets' copies), 115 slew pins; branch split and result move now off by default",-34.8,-1177,-211.1,,0,,,a34d2dc
mgu_top_repair_06_fp9r8_clocks,mgu_top,"sign-off clock checks on fp9r8 (57 min): 618 of 1712 port registers over 44.4 ps (169.3 ps at SS, list distributor), clock slew 73.1 ps at TT on 1 pin; scan shift test 10 chains pass",,,,,,,,a34d2dc
mgu_slice_rebuild_01,mgu_slice,"slice rebuilt from the committed flow (603d68f) at route 06's thread counts: identical tree, route (0 violations) and final report; whole sign-off SIGNOFF PASS, 28 checks",37.1,0,3.6,0,0,4489,28299,13196e9
mgu_top_route_11_fp10,mgu_top,"trial fp10 (RTL of 13196e9) through global route with repair, 8 threads: placement -100.1 ps setup (4 endpoints), tree -86.6/-74.8 ps, global route 0 overflow, setup +0.1 ps and hold -30.2 ps on its parasitics (hold cap did not bind: 483 buffers, 70 min); not routed in detail",0.1,0,-30.2,0,,,79892,13196e9
mgu_top_route_12_fp10,mgu_top,"fp10 (RTL of 13196e9) routed in detail, 6 iterations, 0 violations (2 h 24 min, 41.4 GB at 14 threads), final and GDS; sign-off timing: setup -129.4 ps SS (296 endpoints), hold -79.9 SS / -85.9 FF, 1,031 slew pins at SS; one clock-gate copy's CLK on no net (scan chain 4 fails; structure and crossings fail on it); size passes (79,884 cells)",-129.4,-10960,-85.9,0,0,,79884,13196e9
mgu_top_route_12_fp10_clocks,mgu_top,"sign-off clock checks on fp10 (1 h 26 min): port registers up to 85.0 ps from the mean at SS (552 of 1713 over 44.4 ps; u_list_dist late), 78.0 TT, 74.1 FF; clock slew 110.4 ps at TT on 179 pins; scan shift 9 of 10 chains pass (chain 4: unclocked gate copy)",,,,,,,,13196e9
mgu_top_route_13_fp11,mgu_top,"fp11 (RTL of 58d0e83) synthesized, placed (-11.7 ps at SS, placement parasitics), tree (setup -24.8, hold -99.9 after repair; port registers within 24.5 ps of the mean), global route (0 overflow first route; congestion warning after slew repair; setup +0.1, hold -78.7 at u_list_dist/skid_beat after repair)",0.1,0,-78.7,0,,,79895,58d0e83 (global route with the flow of 5f3ec48)
mgu_top_route_13_fp11_route,mgu_top,"fp11 (RTL of 58d0e83) routed in detail, 6 iterations (48,796 7,016 4,829 122 5 0), 0 violations, 0 antenna violations, 3,351,429 um (2 h 7 min, 41.3 GB at 14 threads); final database",,,,0,0,,79895,58d0e83
mgu_top_route_13_fp11_checks,mgu_top,"fp11 routed: scan shift test 10 of 10 chains pass (78,414 flops, longest core chain 8,710, 0.04% above the mean); sign-off structure 7 of 7 and placement 4 of 4 pass; crossings and grid stopped unfinished",,,,,,,,58d0e83
mgu_top_route_14_fp11r_grt,mgu_top,"fp11r: post-route repair of fp11, first session (12 min at 8 threads): 193 clock-leaf copies, port registers to within 63.9 ps of the mean, 396 slew and 86 hold buffers, 1839 cells changed; setup -9.0, hold -12.9 with the changed nets on placement estimates",-9.0,,-12.9,,,,,d8f21d6
mgu_top_route_14_fp11r_route,mgu_top,"fp11r detailed route: iterations 54,869 and 3,833 violations (1 h 21 min, 39.4 GB at 14 threads), DRT-1231 at u_result/g_lane[0].u_stage/data_out[87] SI in the third; stopped 14 minutes into the retry",,,,,,,,d8f21d6
mgu_top_route_14_fp11_signoff,mgu_top,"fp11 routed, no post-route repair: whole sign-off run SIGNOFF OPEN, 25 checks pass (open slack, clocks, electrical, ir); setup -63.6 SS, hold -86.3 SS / -70.0 FF at the list inputs, port registers 77.0 ps from the mean, clock slew 91.2 ps TT, 955 slew pins over at SS, drop 7.66% VDD",-63.6,-1305,-86.3,0,0,,79895,58d0e83

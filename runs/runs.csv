run,date,level,stage,wns_core_ps,wns_rx_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
lane_cts_insertion,2026-12-23,orust_lane,cts,109.0,148.4,0.0,13.8,,,2079,,"BUFx8 to BUFx16f tree, two rx_clk balancing buffers bypassed; placement parasitics"
lane_pipe_hold_window,2026-12-23,orust_lane,pipe_hold,100.0,21.9,0.0,0.1,,,,,"SLVT PIPE paths and 332 delay cells; pin-referenced hold at FF +5.0 ps; placement parasitics"
lane_route_fill,2026-12-23,orust_lane,route,81.4,-19.6,-140.7,12.1,0,0,,,"stopped at filler placement (DPL-0050); global-route parasitics"
lane_signoff_first,2026-12-23,orust_lane,final,100.5,-4.0,-10.7,11.4,0,0,2080.8,13162,"LVT PIPE delay cells; signoff FAIL: slack, crossings, structure, mutants, gatesim, record"
lane_signoff_full,2026-12-23,orust_lane,final,96.8,17.8,0.0,9.9,0,0,2086.9,13234,"SLVT PIPE paths; pin-referenced hold at FF +4.8 ps; signoff fails mutants alone (80%)"
top_place_scratch,2026-12-23,orust_pcs,place,-31.7,410.9,-809.7,,,,6213.4,37913,"scratch copy, endpoint check skipped, no setup repair; APB crossing -8.7 ps"
top_pdn_bumps,2026-12-23,orust_pcs,pdn,,,,,,,,,"stopped: no checkerboard bump offset over both macro pairs; rails staggered along columns"
top_place_repair,2026-12-23,orust_pcs,place,4.7,410.9,0.0,,,,6222.9,37966,"trial copy, endpoint check skipped; repair_timing at SS; placement-stage partition views"
top_cts_trial,2026-12-23,orust_pcs,cts,9.2,388.4,0.0,1.9,,,,,"trial copy; 12630 hold buffers; core_clk skew 177 ps and insertion 625 ps on placement-stage views"
top_grt_channels,2026-12-23,orust_pcs,grt,,,,,1495,,,,"probe with 5 congestion iterations; top flops in the channels beside the partitions"
top_place,2026-12-23,orust_pcs,place,-1.5,109.7,-1.5,,,,6228.3,38034,"make top-place passes its checks; routed partition views; channel rows removed; utilization 48.9%"
top_cts_trial2,2026-12-23,orust_pcs,cts,-1.4,80.8,-1.4,-0.6,,,7163,,"trial copy of the committed flow; 8638 hold buffers; core_clk skew 139 ps and insertion 559 ps"
top_grt,2026-12-23,orust_pcs,grt,,,,,0,,,,"make top-grt; global route 0 overflow on M2 to M7 after 50 congestion iterations (11 min 56 s)"
synthesis_eb_depth,2026-12-23,both,synth,,,,,,,,90060,"EB_DEPTH 28 chosen: partition 13,026 cells, top 37,956, total nearest 92,000"
lane_signoff_final,2026-12-23,orust_lane,signoff,96.8,17.8,0.0,9.9,0,0,2086.9,13234,"whole sign-off run SIGNOFF PASS (27 passed) after the bench reached 26 of 30 mutants"
top_cts_balance,2026-12-23,orust_pcs,cts,-1.4,80.8,-1.4,-0.1,,,,,"leaf balancing, 177 BUFx4; core_clk skew 139 to 90 ps, insertion 559 ps; lane views of 46f89c6"
lane_idle_exit_reroute,2026-12-24,orust_lane,final,127.0,28.4,0.0,28.5,0,0,2177,,"three PIPE input stages; routed slew repair with margins; two PIPE delay cells taken out after global route"
lane_signoff_idle_exit,2026-12-24,orust_lane,signoff,127.0,27.9,0.0,9.1,0,0,2154.2,13618,"whole sign-off run SIGNOFF PASS (26 passed) with --record, RTL of 4f5e2c7; IR 0.38%; mutants 26 of 30, 17 of 20"
top_cts_final,2026-12-24,orust_pcs,cts,9.7,120.4,0.0,6.4,,,,47591,"rebuilt lane views; 436 balancing buffers; core_clk skew 79.5 ps, insertion 552 ps; balancing nets named like their buffers"
top_grt_stopped,2026-12-24,orust_pcs,grt,,,,,,,,,"stopped after 50 + 19 congestion iterations (39 min); trial at adjustment 0.15 stopped at 13"
top_function,2026-12-24,orust_pcs,function,,,,,,,,,"lock, design, bench, coverage, mutants PASS; lines 99.8%, branches 99.1%; mutants 28 of 30, 18 of 20; RTL of 4f5e2c7"
top_grt_probe_m6,2026-12-24,orust_pcs,grt,,,,,0,,,,"probe, 5 iterations: M6 derated 5% and the rest 25%; 0 overflow in 59 s (253 with 25% on M6)"
top_grt_m6,2026-12-24,orust_pcs,grt,-47.9,119.4,-128.5,-87.6,0,,,,"make top-gds: M6 at 5%, 0 overflow in 71 s; clock arrivals moved by the global route after repair; detailed route not started"
top_grt_rebalance_trial,2026-12-24,orust_pcs,grt,,,,,0,,,,"trial: leaf balancing inside the incremental global route; core_clk sinks 481.0 to 598.3 ps on global-route parasitics; stopped with signal 8 in the detailed placer; not kept"
top_grt_fresh,2026-12-24,orust_pcs,grt,-16.2,118.8,-29.5,-17.2,0,,,,"grt.tcl of this commit, run from a scratch copy and installed: two repair rounds, each followed by a fresh global route; hold misses are flit store scan hops between row leaves"
top_route,2026-12-24,orust_pcs,final,-34.1,121.3,-41.9,-19.8,0,0,,50020,"make top-gds: detailed route 2 h 27 min, zero violations after iteration 7; extracted parasitics; core_clk spread 144.3 ps, latest sink 571.8 ps"
top_eco_trial,2026-12-24,orust_pcs,eco,,,,,,,,,"routed repair trial: 154 cells added, 342 nets to route again; its detailed route counted 614509 violations at 30% of the first iteration and was stopped"
top_eco_probe,2026-12-24,orust_pcs,eco,,,,,,1274,,,"probe on the routed top: 300 nets lose their wires, the other 50927 signal nets lose their guides; track assignment places 2268 wires instead of a whole design's; 1274 violations after iteration 0 (40 min) and 510 after iteration 1 (30 min), 6 threads; stopped in iteration 2 to free memory for the repair run"
top_eco_guides,2026-12-24,orust_pcs,eco,,,,,,,,,"eco.tcl with the guides of kept nets cleared: 3342 guides read, 2647 track wires; 614522 violations at 30% of iteration 0, as in the trial; the stage's own extraction had dropped the router's patches; stopped"
make_signoff,2026-12-24,both,signoff,-37.8,121.3,-233.8,-17.8,0,0,7241.7,50022,"make signoff from a clean clone of 9a4655d, 5 h 20 min: lane SIGNOFF PASS, top SIGNOFF OPEN (slack, clocks, electrical); floorplan checks, flat timing and clock tree fail; top figures here"
top_eco,2026-12-24,orust_pcs,eco,,,,,,532,,,"eco.tcl with guides cleared and extraction in its own session: 154 cells added, 342 nets routed again; 440 violations at 30% of iteration 0, 1627 after it, 532 after iteration 1; stopped in iteration 2 with DRT-1231 (no access point on a flit store row SI pin)"
top_fence_swap,2026-12-24,orust_pcs,place,1.7,118.4,0.0,35.2,,,6230.3,37935,"first correction table fence at 58%; the scan swap had recreated the table's flops outside the group, so only the read cones were fenced; die 37927.0 um2 at 52.0%"
top_fence_50,2026-12-24,orust_pcs,place,-84.5,,-939.1,,,,6220.3,,"fence at 50% with the table's flops joined again; the flit output went east of bank 1 and flit_ready missed at placement; scan stage then stopped with DPL-0036 on a repair buffer inside the fence"
top_fence,2026-12-24,orust_pcs,cts,11.3,120.1,0.0,0.6,,,6212.4,,"fence at 58% with flops, 6.8 um channels, scan stretches per gate; core_clk sinks 534.7 to 621.3 ps at SS, no balancing buffers, 1532 hold buffers; TT clock pin slew 67.5 ps worst, 13 pins over 60 ps (probe); grt stopped with DPL-0036 until the fence was taken down there"
top_fence_cts_levels,2026-12-24,orust_pcs,cts,,,,,,,,,"trial: -balance_levels; arrivals equal to run top_fence"
top_fence_cts_big,2026-12-24,orust_pcs,cts,,,,,,,,,"trial: BUFx8 and BUFx12 tree, BUFx16f root; core_clk sinks 532.4 to 609.5 ps, 747 hold buffers"
top_fence_cts_big30,2026-12-24,orust_pcs,cts,,,,,,,,,"trial: as top_fence_cts_big with sink clusters of 30 within 50 um; 547.3 to 630.7 ps after three balancing rounds"
flat_shift_resets,2026-12-24,both,flat,,,,,,,,,"shift mode, resets as tester inputs 1 to 5 ns after the shift clock edge; flat shift setup at SS -227.9 to +106.0 ps, hold at FF +9.4 ps; on the routed layout of run top_route"
lane_signoff_shift_resets,2026-12-24,orust_lane,signoff,,27.9,0.0,9.1,0,0,2154.2,13618,"whole sign-off run SIGNOFF PASS (27 passed) with --record after the shift-mode reset constraints changed; shift setup +38.0 ps"
reset_runs,2026-12-24,orust_pcs,bench,,,,,,,,,"six directed reset runs as a second bench; 36 of 36 pass over six seeds; coverage 99.8% lines, 99.1% branches"
handoff_views,2026-12-24,both,views,,,,,,,,,"make views and views-readback PASS on the lane of lane_idle_exit_reroute and the top of top_route; Gray bits <= 136.6 ps, spread 44.6 ps at SS; idle power 4.030 of 51.261 mW, 7.9%, TT, activity scaled to its window"
top_fence_grt,2026-12-24,orust_pcs,grt,-88.8,,,-268.4,0,,,,"make top-grt on the tree of run top_fence, fence taken down; round 1 setup -34.0 to +20.1 ps, hold at FF -52.0 to -30.9 ps (RSZ-0064); round 2 setup -36.2 ps with 592 endpoints after 483 slew buffers; its final report, after a fresh global route, setup -88.8 ps and hold at FF -268.4 ps with 275 ps of wire on a flit output leaf (runs/top_icg.rst); detailed route not started"
top_icg,2026-12-25,orust_pcs,cts,7.1,,0.0,0.6,,,,,"datapath and flit output entry clock gates ICGx4 before the tree; core_clk sinks 446.4 to 526.0 ps at SS (621.3 before), skew 79.6 ps; TT clock pin slew 67.5 ps worst, 12 of 8809 pins over 60 ps; placement parasitics"
top_icg_split,2026-12-25,orust_pcs,cts,7.1,,0.0,0.6,,,,,"as top_icg with 24 flit output leaves wider than 60 um split by a copy of their buffer, optimize_mirroring on one thread; TT clock pin slew 53.5 ps worst, 0 of 8809 over 60 ps; sinks 446.4 to 526.0 ps at SS; 1257 hold buffers"
top_icg_grt,2026-12-25,orust_pcs,grt,,,,,0,,,,"two incremental repair rounds; round 2 repaired setup -6.0 to +21.0 ps and hold at FF -38.8 to -2.1 ps, then its incremental route stopped with GRT-0183 (heap underflow in 3D maze routing) on a flit store row clock net"
top_icg_grt1,2026-12-25,orust_pcs,grt,-6.9,,-24.9,-38.8,0,,,,"one incremental repair round: setup -47.8 to +20.0 ps and hold at FF -31.9 to +4.7 ps on the round's estimates; stage report after its incremental route setup -6.9 ps, hold FF -38.8 ps (scan hops between flit output entries), SS -19.5 ps"
top_icg_route,2026-12-25,orust_pcs,route,,,,,,55351,,,"detailed route of top_icg_grt1, 12 threads: 55351 violations after iteration 0 (41 min 41 s), 50074 at 30% of iteration 1; stopped to rerun with a violation report after each iteration"
top_icg_route2,2026-12-25,orust_pcs,route,,,,,,55351,,,"as top_icg_route with -drc_report_iter_step 1: iteration 0 repeated exactly (55351 violations) and iteration 1 stood at 50074 at 30% as before; no per-iteration report was written; stopped once the density probes found the cause"
top_fence_density,2026-12-25,orust_pcs,place,,,,,,,,,"placement script cut short, member counts in 5 x 5 um bins of the table fence: even after global placement and after legalization alone; after repair_design (588 buffers, 337 adopted) and legalization 106 to 155 at the edges and 8 to 34 in the centre; even before that legalization, with 57 members outside the fence; with those moved inside first, even after legalization (82 to 111 a bin)"
top_pull,2026-12-25,orust_pcs,scan,-14.8,,-14.8,-8.3,,,,,"floorplan to scan with members moved inside the table fence before legalization (109 moved): members 62 to 69% of cell area in every 10 um bin inside the fence; setup +8.1 ps after placement, -14.8 ps at the scan stage (head slot to head entry), ideal clocks"
top_pull_cts,2026-12-25,orust_pcs,cts,-1.4,,-2.3,7.8,,,,,"tree stage after the fence fix: core_clk sinks 455.2 to 539.2 ps at SS, skew 84.0 ps; 26 leaves split, 21 balancing buffers, 1309 hold buffers; placement parasitics"
top_pull_grt,2026-12-25,orust_pcs,grt,4.9,,0.0,4.7,0,,,,"global route of the rebuilt top, one round: first route 49 s, wire 469638 um (596709 before), 0 overflow; setup -14.1 to +4.9 ps at SS, hold at FF -12.6 to +4.7 ps, at SS +25.2 ps in the stage report; 55 slew and 1370 hold buffers; detailed route not started"
top_repeat,2026-12-25,orust_pcs,grt,,,,,,,,,"tree and global route stages run again from a copy of top_pull's scan-stage database in a separate folder, 8 threads: 4_2_cts.odb and 5_1_grt.odb equal the working build's byte for byte"
top_pull_route,2026-12-25,orust_pcs,route,5.8,121.5,0.0,-3.1,,0,,,"detailed route of top_pull_grt, 12 threads, 1 h 33 min 36 s: 15312, 1878, 1138, 28, 12, 11, 11, 0 violations; wire 400036 um; extracted parasitics before repair: hold -3.1 ps at FF on one endpoint, 3 pins over the 320 ps slew limit (worst 336.4 ps, an SI pin)"
top_pull_eco,2026-12-25,orust_pcs,eco,,,,,,,,,"routed repair on top_pull_route: 4 slew buffers, 10 hold buffers, 161 nets to route again; the detailed route stopped at 70% of iteration 0 with DRT-1231 on u_flit_store.g_row[57].row_q[7] SE (a net that kept its wires, cell unchanged); the stage's retry did not start because the Tcl error holds only the message id"
top_pull_eco2,2026-12-25,orust_pcs,eco,,,,,,,,,"routed repair as top_pull_eco with the DRT-1231 retry: attempt 1 stopped on the same SE pin (net net4445 kept its wires, cell unchanged); attempt 2 on u_flit_store.g_row[26].row_q[19] SI (net _04601_ kept its wires, cell unchanged) near the end of iteration 1; attempt 3: 3242, 2157, 2097 violations after iterations 0 to 2, stopped as not converging"
top_pull_route_signoff,2026-12-25,orust_pcs,signoff,5.8,121.5,0.0,-2.3,,,,,"signoff run on the routed top_pull_route database without repair (final and GDS by hand in a separate folder): SIGNOFF FAIL, 23 passed, failed rtl (99 registers, 1 output, 7 partition inputs differ; 30 RTL registers without partner; cause not found), levels (no partition run in that folder) and record (layout differs from the recorded one); OPEN slack (hold -2.3 ps FF, 1 endpoint), clocks (70.4 ps TT slew on 2 of 8730 pins), electrical (3 pins over 320 ps, worst 336.4 ps); routing, lvs, drc, ir (VDD 0.90%, VSS 1.00%), equiv pass; check-clock-tree SS skew 92.1 ps, insertion 507.1 ps"
top_pull_rtl_rerun,2026-12-25,orust_pcs,signoff,,,,,,,,,"signoff --only rtl on the folder of top_pull_route_signoff: FAIL again with the same lines (99 of 8723 registers, trn_eq_phase[0], 7 partition inputs; 30 RTL and 18 netlist registers without partner), 582 s"
rtl_old_layout,2026-12-25,orust_pcs,signoff,,,,,,,,,"signoff --only rtl in the working tree on the earlier layout's final database (run top_route), sources of this session: PASS 7 of 7 items, 459 s, 99 points on random cycles as before"
top_macro_leaf,2026-12-25,orust_pcs,grt,11.6,118.2,0.0,3.7,0,,,,"tree stage with each flit store macro clock pin on a copy of its nearest register's leaf buffer (leaves 46, 47, 72, 82); global route: 51 SE pins and 1 buffer input over 320 ps at SS (worst 349.0 ps) on the flit store rows' scan enable tree, which repair_design left under case analysis"
top_grt_margin25,2026-12-25,orust_pcs,grt,,,,,,,,,"global-route hold repair at 25 ps in every mode: 9,272 endpoints under the margin, no pass finished in 29 min; stopped"
top_grt_margin20,2026-12-25,orust_pcs,grt,,,,,,,,,"global-route hold repair at 20 ps in every mode: 6,748 endpoints under the margin, no pass finished in 17 min; stopped"
top_grt_twopass,2026-12-25,orust_pcs,grt,,,,,,,,,"global-route hold repair at 15 ps in every mode (1,236 buffers), then 20 ps in function mode: 5,355 endpoints between 15 and 20 ps; stopped after 9 min"
top_grt_final,2026-12-25,orust_pcs,grt,9.4,118.2,0.0,4.0,0,,,,"design rules repaired with scan_en and test_mode free and 35% slew margin (271 buffers in 164 nets), hold 15 ps (1,236 buffers); no design-rule violation; 0 overflow; wire 468,618 um"
top_eco_kept_guides_cleared,2026-12-25,orust_pcs,eco,,,,,,,,,"routed repair of commit 39f4b11's form (kept nets lose their guides) with pin access after the repair, on top_pull_route's database, 6 threads: 0 violations reported, but only 175 nets had wires in the written database (42,319 nets with two or more pins had none)"
top_eco_kept_guides,2026-12-25,orust_pcs,eco,,,,,,,,,"routed repair with kept nets keeping wires and guides, nets of pins whose preferred access point moved routed again (105 pins, 447 nets), 6 threads: iteration 0 at 1,839 violations at 70%, then DRT-1231 on u_flit_store.g_row[57].row_q[7] SE"
rtl_bisect,2026-12-25,orust_pcs,signoff,,,,,,,,,"signoff --only rtl on the working build's stage databases as the final netlist: placement stage PASS 7 of 7; scan stage FAIL (30 RTL and 18 netlist registers unpaired); global-route stage FAIL (40 and 28)"
rtl_scan_si_self,2026-12-25,orust_pcs,signoff,,,,,,,,,"signoff --only rtl on the scan-stage database with every SI pin reconnected to its own flop's QN (8,724 pins), nothing else changed: PASS 7 of 7, 441 s"
top_macro_leaf_route,2026-12-25,orust_pcs,route,15.8,121.5,0.0,-2.0,,0,,,"make top-route on top_grt_final, 12 threads: 15,041, 2,066, 1,148, 10, 0 violations after iterations 0 to 4, 1 h 24 min 31 s; 457,962 vias; every signal net wired (42,489); before the routed repair: hold -2.0 ps at FF on the trn_flush input path only, no design-rule violation"
top_macro_leaf_route_signoff,2026-12-25,orust_pcs,signoff,13.9,121.5,0.0,-1.2,,0,37927,,"signoff run -j 4 on top_macro_leaf_route's database before repair (final and GDS by make -o on a copy, separate folder, partition run linked): SIGNOFF FAIL, 24 passed; clocks and electrical pass on their figures (TT clock slew 48.0 ps, no pin over 320 ps) but fail on stale pending rows; slack open (hold -1.2 ps FF, trn_flush); rtl failed (T13); record failed (no --record); IR VDD 0.94% VSS 1.03%; power 68.77 mW; check-clock-tree SS skew 87.7 ps insertion 505.3 ps, FF skew 59.8 ps; check-flat-timing all four pass"
top_macro_leaf_eco,2026-12-25,orust_pcs,eco,15.8,121.5,0.0,-2.0,,0,,,"make top-gds after top_macro_leaf_route, flow of commit 84e009a: repair added 1 hold buffer (trn_flush path); all 42,490 signal nets routed again: 14,754, 2,165, 1,260, 27, 0 violations after iterations 0 to 4; then the stage stopped with ODB-0269 before writing its database: the violation report path was passed through tee as one braced word and stayed unsubstituted; fixed in ecebee9"
top_macro_leaf_eco2,2026-12-25,orust_pcs,eco,,,,,,,,,"make top-gds with the fixed stage (commit ecebee9), started 17:44; ended by the stop of the session at 18:10 during the full route's iteration 0 (8,256 violations at 90%), no database written"
top_rtl_names,2026-12-25,orust_pcs,cts,8.6,120.3,0.0,,,,,,"make top-gds with every flop named in synthesis and 25 ps more input hold margin at global route (commit d858d45): placement setup +7.6 ps; tree stage core_clk sinks 462.9 to 612.2 ps at SS, skew 149.3 ps, insertion 612.2 ps (macro-leaf layout: 455.2 to 539.2 ps); stopped at global route, changes reverted (5777d9f)"
rtl_names_scan,2026-12-25,orust_pcs,signoff,,,,,,,,,"signoff --only rtl on top_rtl_names' scan-stage database: rtl open, 4 of 6 items; 21 RTL and 9 netlist registers without a partner, same-named ones among them (u_deskew_control.dwell_q); 96 registers and 7 partition inputs reported different; 443 s"
rtl_names_place,2026-12-25,orust_pcs,signoff,,,,,,,,,"signoff --only rtl on top_rtl_names' placement-stage database: rtl open with the same 21 and 9 registers without a partner (the unnamed flow's placement-stage netlist passes, run rtl_bisect)"
lane_signoff_names,2026-12-25,orust_lane,signoff,27.9,,,9.1,,0,3854,,"signoff run signoff/orust_lane.toml -j 4 --record at commit d858d45 (lane netlist byte-identical): SIGNOFF PASS, 27 passed; runs/signoff.csv unchanged"
top_repeat_place,2026-12-25,orust_pcs,scan,,,,,,,,,"floorplan, grid, placement and scan stage scripts of commit 04fd0f7 run again from the kept layout's synthesized netlist in a separate folder (8 threads as pinned): floorplan and grid databases byte-equal to the kept ones, placement database 3 bytes different of 23,110,605, scan-stage database byte-equal"
top_macro_leaf_eco3,2026-12-25,orust_pcs,eco,12.0,121.5,0.0,6.3,,0,,,"make top-gds at commit 5777d9f on the restored macro-leaf layout (only the routed repair onwards ran): 1 hold buffer on the trn_flush path; all 42,490 signal nets routed again, 14,754, 2,165, 1,260, 27, 0 violations (the same counts as run top_macro_leaf_eco), 1 h 14 min on 12 threads; 457,547 vias; final report setup +12.0 ps SS, hold +6.3 ps FF"
top_repaired_signoff,2026-12-25,orust_pcs,signoff,9.3,,0.0,6.3,,0,37927,,"signoff run signoff/orust_pcs.toml -j 4 --record on top_macro_leaf_eco3 (sources of c1975e6): SIGNOFF OPEN, 28 passed, rtl open (tool row); clock slew 47.8 ps TT, port skew 38.3 ps, IR VDD 0.87% VSS 1.07%, power 68.77 mW, wire 399,157 um, mutants 28/30 and 18/20; a first start was stopped to write the bump sources again, and a second failed slack only on the stale pending row and was stopped"
top_repaired_checks,2026-12-25,orust_pcs,checks,6.8,,,3.1,,,,,"the steps of make signoff after the top sign-off, on top_macro_leaf_eco3: floorplan lane PASS, top FAIL on the outline only, bad-input PASS; views and read-back PASS; gray, slvt, scan (with the new enable trace), four-state PASS; idle power FAIL (no ICGx4 model), PASS 7.8% after commit 918c08f; flat timing PASS (func setup +6.8, hold +3.1 ps); clock tree PASS (87.9 ps SS, 59.9 ps FF); bump sources FAIL, PASS after commit 87b056c"
top_grt_input_margin,2026-12-25,orust_pcs,grt,8.4,,0.0,,0,,,,"global route stage with 25 ps more hold margin on the core_clk control inputs (the grt.tcl change of commit d858d45, not in main), on the kept tree-stage database in a separate folder, 8 threads: the extra pass found 5 endpoints and added 2 hold buffers in well under a minute (1,236 from the main pass, as before); trn_flush hold at FF on global-route parasitics +48.5 ps against +13.6 ps kept; setup +8.4 ps against +9.4 ps; not routed"
tree_clock_paths,2026-12-25,orust_pcs,cts,,,,,,,,,"clock_paths.tcl (runs/top_tree_sensitivity) on the tree-stage databases of top_macro_leaf and top_rtl_names, 1 thread: datapath gate at (101.2, 93.2) and (101.2, 163.1) um; 21 and 675 balance buffers; latest sink of top_rtl_names a flit store macro on a leaf copy 74 um from its parent buffer (stage of 94.4 ps)"
tree_outliers_north,2026-12-25,orust_pcs,cts,8.4,120.1,0.0,5.4,,,,,"kept scan-stage database with the datapath gate's 20 loads south of the partitions moved north, then the tree stage of commit bc60a9b, 8 threads: gate moved by the tree builder to (101.2, 160.9) um; core_clk sinks 469.0 to 554.3 ps at SS (kept 455.2 to 539.2), skew 85.3 ps, 34 balance buffers; latest sink on a leaf buffer 88 um from its branch buffer (106.8 ps stage)"
tree_gate_hold,2026-12-25,orust_pcs,cts,10.9,120.1,0.0,8.2,,,,,"kept scan-stage database, tree stage holding the datapath gate at the centre of the partitions' core_clk pins (104.1, 91.0) um, 8 threads: core_clk sinks 457.9 to 542.3 ps at SS, skew 84.4 ps, 21 balance buffers (kept 455.2 to 539.2, 21)"
tree_outliers_north_gate_hold,2026-12-25,orust_pcs,cts,7.6,120.1,0.0,5.7,,,,,"database of tree_outliers_north with the tree stage of tree_gate_hold, 8 threads: core_clk sinks 495.3 to 580.0 ps at SS, skew 84.6 ps, 73 balance buffers; the same latest sink and 88 um leaf connection as tree_outliers_north (106.7 ps stage): holding the gate does not help"
release_make_signoff,2026-12-25,both,signoff,28.0,121.5,0.0,6.2,0,0,37927,,"make signoff in a fresh clone of bc60a9b with an empty build folder, 23:13 to 04:11 (4 h 58 min): lane SIGNOFF PASS (28 passed), top SIGNOFF OPEN (29 passed, rtl open on its tool: row); top route 15,043/1,991/1,239/12/4/4/0 (1 h 32 min), routed repair 1 hold buffer and full route 15,063/1,972/1,315/30/2/2/0 (1 h 16 min); every own check passes but the top floorplan check's outline (listed); figures of the top"
release_lane,2026-12-25,orust_lane,signoff,27.9,,0.0,9.1,,0,3854,,"signoff run signoff/orust_lane.toml -j 4 --release on release_make_signoff's partition: SIGNOFF PASS, 28 passed"
release_top,2026-12-25,orust_pcs,signoff,28.0,,0.0,6.2,,0,37927,,"signoff run signoff/orust_pcs.toml -j 4 --release on release_make_signoff's top: SIGNOFF FAIL, 29 passed, failed: rtl (100 of 8,713 registers, 2 outputs, 7 partition inputs; 40 and 28 registers without a partner); not signed off"
flat_clock_pair,2026-12-26,both,flat,6.8,,0.0,3.1,,,,,"flat timing with the clock-pair bounds of commit 5dd54fc on the routed netlists and SPEF of run top_macro_leaf_eco3, sta on 1 thread: func setup +6.8 ps and shift setup +126.6 ps at SS, func hold +3.1 ps and shift hold +13.5 ps at FF"
flat_per_register,2026-12-26,both,flat,6.8,,0.0,3.1,,,,,"flat timing with the partition's own exceptions applied by register under each lane (22 per lane and mode), same files as flat_clock_pair: the same slacks in all four cases, and no crossing left timed against its clock pair"
flat_per_register_release,2026-12-26,both,flat,23.7,,0.0,3.1,,,,,"as flat_per_register on the routed files of run release_make_signoff: func setup +23.7 ps, shift setup +119.9 ps, func hold +3.1 ps, shift hold +13.5 ps"
flat_per_register_bad,2026-12-26,both,flat,-519.3,,,,,,,,"as flat_per_register with both flush-request exceptions removed from the partition's SDC: FAIL in both modes, 4 crossings without an exception (func setup also -519.3 ps); as intended"
handoff_sdc_numbers,2026-12-26,both,views,,,,,,,,,"hand-off SDC written with numbers (handoff_sdc.tcl) against the project's SDC on the working build's routed databases, every level, mode and corner in OpenROAD: worst setup and hold equal, largest port difference 0.002 ps"
handoff_sdc_views,2026-12-26,both,views,,,,,,,,,"make views views-readback with the numeric hand-off SDC, 2 threads: 12 SDC sessions, 3 min 22 s for the partition and 15 min 29 s for the top; read-back PASS at both levels"
bench_misframe,2026-12-26,orust_pcs,bench,,,,,,,,,"signoff --only bench with the errors run's new stage (electrical idle without EIOS cuts a chunk short): PASS, 20 of 20 items; errors run 85 flits checked"
mutants_misframe,2026-12-26,orust_pcs,mutants,,,,,,,,,"signoff --only mutants -j 2: 28 of 30 and 19 of 20 (18 of 20 in release_top); mutant 99 (the misframe check) caught by test=errors; survivors 15 and 22 (power only) and 107"
ci_misframe,2026-12-26,orust_pcs,bench,,,,,,,,,"signoff --only lock,design,bench: design 14 of 14, bench 20 of 20, 8 core cycles a flit; lock not run in that folder"
cov_misframe,2026-12-26,orust_pcs,coverage,,,,,,,,,"signoff --only coverage: lines 99.8% (1,075 of 1,077), branches 99.1% (445 of 449)"
gate_errors_misframe,2026-12-26,orust_pcs,gatesim,,,,,,,,,"errors run alone on release_top's synthesized and final netlists outside sign-off: PASS from 3 random start states and from all ones"
tree_plan_median,2026-12-26,orust_pcs,cts,,,,,,,,,"tree stage on the new placement (south strip kept free) with the datapath gate held at its loads' median while the fence was up (pushed to 147.1 130.4 um) and branch repeaters placed before legalization: core_clk 479.3 to 580.1 ps at SS, skew 100.8 ps; branch points legalized to the fence's edge"
tree_plan_band,2026-12-26,orust_pcs,cts,,,,,,,,,"tree stage on the release's own scan-stage database with the datapath gate held in the band under the fence: core_clk 481.8 to 576.9 ps at SS, skew 95.1 ps"
tree_head_newplace,2026-12-26,orust_pcs,cts,5.5,,0.0,,,,,,"tree stage of commit 5dd54fc on the new placement: core_clk 450.3 to 558.4 ps at SS (skew 108.1 ps, over the limit), 280.0 to 352.7 ps at FF"
tree_plan,2026-12-26,orust_pcs,cts,6.4,,0.0,2.9,,,,,"planned tree stage (fence down for the tree, datapath gate held at its loads' median, branch repeaters after legalization) on the new placement of the release netlist: core_clk 455.0 to 539.6 ps at SS (skew 84.7 ps), 267.5 to 325.3 ps at FF (skew 57.8 ps); 8 repeaters"
tree_plan_names,2026-12-26,orust_pcs,cts,5.9,,0.0,7.9,,,,,"as tree_plan on a new placement of the netlist with every flop named (that of run top_rtl_names): core_clk 445.0 to 530.6 ps at SS (skew 85.6 ps), 263.2 to 315.5 ps at FF (skew 52.3 ps)"
tree_plan_release_place,2026-12-26,orust_pcs,cts,8.8,,0.0,8.2,,,,,"as tree_plan on the release's own scan-stage database (20 registers in the south strip): core_clk 448.9 to 534.3 ps at SS (skew 85.4 ps), 265.6 to 322.4 ps at FF (skew 56.9 ps)"
tree_plan_grt,2026-12-26,orust_pcs,grt,16.7,117.9,0.0,6.2,0,,,,"global route of tree_plan's database with the 25 ps input hold margin: 0 overflow, 196 design-rule buffers, 1,091 hold buffers and 3 more from the input pass; setup +16.7 ps at SS, hold +6.2 ps at FF on global-route parasitics"
lane_spares,2026-12-26,orust_lane,final,24.9,,0.0,9.5,0,0,,13885,"partition rebuilt to GDS with spare cells (18 clusters at 14 um, 211 cells, 29.3 um2; 36 scan flops in chains 0 and 1): utilization 58.2% at the scan stage, floorplan check 13 of 13, scan, SLVT 4.1% and Gray checks pass (worst bit 133.3 ps, spread 41.0 ps), PIPE hold at the pin +8.1 ps"
lane_spares_signoff,2026-12-26,orust_lane,signoff,24.9,,0.0,9.5,,0,3854,,"signoff run signoff/orust_lane.toml -j 3 --record on lane_spares: SIGNOFF PASS, 26 passed (lock not run in that folder); shift setup +37.5 ps, power 5.74 mW, IR 0.38%, TT clock slew 24.8 ps; no allow or inserted entry needed"
top_spares_place,2026-12-26,orust_pcs,place,15.4,,0.0,,,,,,"top placement stage with spare cells (34 clusters at 20 um, 378 cells, 47.9 um2), before the south strip keep-out: utilization with taps 53.1% (52.7% without); floorplan check fails on the outline alone"
repeat_place,2026-12-26,orust_pcs,place,8.1,118.4,0.0,36.7,,,,,"release 3_pdn.odb, instrumented place.tcl of commit 5dd54fc, 3 runs (c beside repeat_cts c): every step equal up to optimize_mirroring, which differs (6 and 3 bytes); outputs equal the working build's, the release's and top_repeat_place's 4_place.odb"
repeat_cts,2026-12-26,orust_pcs,cts,11.0,120.1,0.0,8.2,,,,,"release 4_1_scan.odb, instrumented cts.tcl of commit 5dd54fc, 3 runs: every step equal up to optimize_mirroring (one thread), run b differs by 3 bytes, run c equals the release's 4_2_cts.odb"
mirror_heap_case,2026-12-26,orust_pcs,place,,,,,,,,,"optimize_mirroring on one thread on one database, memory layout changed before read_db (runs/top_mirroring_repeat/mirror_case.tcl): 4 placements and 7 trees from one input, candidate order follows net addresses"
repeat_place_fix,2026-12-26,orust_pcs,place,9.0,118.4,0.0,37.9,,,,,"place.tcl of commit 5dd54fc without optimize_mirroring, 4 runs (c, d loaded): 4_place.odb and reports equal"
repeat_scan_fix,2026-12-26,orust_pcs,scan,,,,,,,,,"scan stage twice on repeat_place_fix a, folder names of two lengths: equal; 14 cells placed differently from the release's scan database"
repeat_cts_fix,2026-12-26,orust_pcs,cts,9.9,120.1,0.0,10.0,,,27620,,"cts.tcl of commit 5dd54fc without optimize_mirroring, 3 runs (c loaded): 4_2_cts.odb and reports equal; core_clk sinks 457.6 to 542.4 ps, skew 84.7 ps"
repeat_grt_fix,2026-12-26,orust_pcs,grt,10.5,118.2,0.0,7.0,0,,27763,,"grt.tcl of commit 5dd54fc on repeat_cts_fix a, 3 runs (c loaded): 5_1_grt.odb and reports equal; first route 473,854 um (release 468,630)"
tree_plan_route,2026-12-26,orust_pcs,route,,,,,,,,,"detailed route of tree_plan_grt's database, stopped by hand in its first iteration to free memory and threads for run spares_make_signoff; no figure"
eco_incremental_repro,2026-12-26,orust_pcs,eco,,,,,,,,,"routed repair's incremental route on a copy of the working build's routed top with its one hold buffer, 4 threads: 2 nets to route, DRT-1231 on u_flit_output.g_entry[4].entry_q[128] SE at 20 to 30% of the first iteration (22 min 26 s, 13.4 GB)"
eco_incremental_split,2026-12-26,orust_pcs,eco,,,,,,,,,"as eco_incremental_repro with the 14 nets whose kept wires are cut inside their own pins routed too (16 nets): 0 violations at 10% of the first iteration; stopped at 12.3 GB for the memory limit of that trial"
eco_incremental_stage,2026-12-26,orust_pcs,eco,,,,,,,,,"new eco.tcl on the whole top, 4 threads: 17 nets (1 hold buffer, 14 cut nets); 0 violations at 10%; stopped at 13.6 GB for the memory limit of that trial"
eco_incremental_crop_repro,2026-12-26,orust_pcs,eco,,,,,,,,,"north-east corner of the routed top cut to 1,277 cells, 90 nets routed: the same DRT-1231 on the same SE pin (28 s)"
eco_incremental_crop_split,2026-12-26,orust_pcs,eco,,,,,,,,,"as eco_incremental_crop_repro with the cut nets routed too (92 nets): 207, 12, 18, 0 violations over 4 iterations, every multi-pin net wired, 96 nets' wires changed (2 min 47 s)"
lane_nomirror,2026-12-26,orust_lane,final,29.8,,0.0,9.0,0,0,,,"partition with spares rebuilt from placement without optimize_mirroring (commit 16518d7), make lane-backend lane-pipe-pin: utilization 58.2% at the scan stage, floorplan check 13 of 13, PIPE hold at the pin +5.9 ps at FF (+8.1 ps in lane_spares)"
lane_nomirror_signoff,2026-12-26,orust_lane,signoff,29.8,,0.0,9.0,,0,3854,,"signoff run signoff/orust_lane.toml -j 3 --record on lane_nomirror: SIGNOFF PASS, 27 passed; power 5.74 mW, wire 69,809 um; figures recorded in runs/signoff.csv"
tree_plan_spares,2026-12-26,orust_pcs,cts,7.3,,0.0,,,,,,"tree stage of run spares_make_signoff (placement with 378 spare cells, 30 spare flops on datapath_clk): datapath gate held at 110.7 130.9 um with 2,810 loads, 7 repeaters; core_clk 454.4 to 538.3 ps at SS (skew 83.9 ps), 267.2 to 324.8 ps at FF (skew 57.6 ps)"
spares_make_signoff,2026-12-26,both,eco,13.7,120.2,0.0,7.2,0,0,,42298,"make signoff of commit 2f618f2 in a working folder with the partition of lane_spares (routed repair of commit 7400554), 12 threads on a shared machine: top placement 53.0% with taps, scan stage 53.1% (floorplan check passes but the outline); global route 0 overflow, setup -3.2 ps on flit_ready; detailed route 14,624/2,026/1,425/86/6/4/4/0 in 2 h 21 min; extracted before the repair setup +13.7 ps SS, hold +7.2 ps FF; routed repair changed nothing (0 nets, 3 min); final core_clk sinks 416.7 to 504.3 ps at SS (skew 87.6 ps); 42,298 top cells; sign-off and own checks still running when recorded"
tree_fix_trial,2026-12-26,orust_pcs,cts,,,,,,,,,"tree stage on spares_make_signoff's scan database with a 40 um repeater reach (28 repeaters) and balance buffers of more than 8 registers as BUFx8: latest sink 564.6 ps at SS in the balance rounds against 541.3 ps with the committed stage; not adopted"
spares_make_signoff_top,2026-12-26,orust_pcs,signoff,4.2,,0.0,6.7,,0,37927,,"top sign-off in the make chain of spares_make_signoff: SIGNOFF FAIL, 26 passed; failed clocks (core_clk port skew 56.5 ps against 47.05 ps, TT clock slew 71.7 ps on 10 pins), equiv (12 spare flops undecided), record (wire 390,310 um against the recorded 399,160 um); rtl open on its tool: row; power 69.10 mW; slack, IR, DRC, LVS, routing, gatesim pass; partition SIGNOFF PASS, 28 passed"
eq_spare_clock,2026-12-26,orust_pcs,signoff,,,,,,,,,"runs/top_clock_findings/spare_clock.tcl on a copy of the routed top of spares_make_signoff: the 12 undecided spare flops moved onto clknet_leaf_44_datapath_clk_regs; signoff run --only equiv in a scratch checkout: 6 of 7 items passed in 40 s, all registers proved, the seventh being the pending row orust_pcs:equiv with nothing to cover"
u10test,2026-12-26,orust_pcs,cts,5.1,,0.0,10.0,,,,,"tree stage of commit e42de64 (free-running registers pulled in, 85 ps balance) on the scan-stage database of spares_make_signoff: 2 delay buffers taken out (free-running latest 541.3 to 496.0 ps, mean 467.7 ps); core_clk 438.1 to 523.0 ps at SS, mean 468.1 ps (480.3 ps in spares_make_signoff), flit output port registers 55 ps after the mean; balance window changed to 70 ps"
clock_fix_build,2026-12-26,orust_pcs,grt,11.0,115.3,0.0,11.3,0,,,,"make top-gds of commit 8cb062b in a working folder with the partition of lane_nomirror (its placement stage ran again and repeated lane_nomirror's database byte for byte); tree stage: 3 delay buffers taken out (free-running 550.9 to 482.6 ps, mean 470.5 ps), balance 166 and 35 leaf nets, core_clk 462.5 to 532.5 ps at SS (skew 70.0 ps), setup +6.2 ps SS, hold +10.0 ps FF; global route 0 overflow, setup +11.0 ps SS, hold +11.3 ps FF (global-route parasitics); 55 spare flops on datapath_clk (53) and core_clk (2)"
clock_fix_build_route,2026-12-26,orust_pcs,route,24.9,118.9,0.0,-3.2,,0,,,"detailed route of clock_fix_build: 14,474/1,913/1,248/85/7/7/0 violations in 7 iterations, 1 h 59 min on 12 threads, 393,895 um; extracted before the routed repair setup +24.9 ps SS and hold -3.2 ps FF on the SI pin that scan_in[1] reaches first (flow's own report)"
clock_fix_build_eco,2026-12-26,orust_pcs,eco,,,,,,,,,"routed repair of clock_fix_build: 1 hold buffer added, 1 cell resized, 5 nets touched; incremental route of 12 nets (7 cut inside their own pins) counted 586 violations after its first iteration (M1 spacing 183, M2 spacing 339, shorts 20) and about 560 through its second; stopped after 34 min as not converging, so the make chain did not finish"
clock_fix_route_clocks,2026-12-26,orust_pcs,signoff,,,,,,,,,"signoff run --only clocks,equiv on clock_fix_build's detailed-route database put through the final stage in a scratch folder: clocks 16 of 16 (port skew 34.5 ps SS, clock pin slew 40.7 ps TT), equiv 6 of 6 (8,773 registers proved)"
clock_fix_route_signoff,2026-12-26,orust_pcs,signoff,24.9,,0.0,-6.6,,0,37927,,"signoff run -j 8 on the same scratch layout (no routed repair): SIGNOFF FAIL, 27 passed; failed slack (hold -6.6 ps FF on scan_in[1] to the first SI of its chain, 1 endpoint, both modes), levels and record (no partition sign-off report in the scratch checkout: partition power from Liberty only, 46.16 mW); rtl passed; clocks, equiv, IR 0.99%/1.10%, DRC, LVS, gatesim, mutants 28/30 and 19/20, coverage pass; wire 393,900 um"
clock_fix_route_levels,2026-12-26,orust_pcs,signoff,,,,,,,,,"signoff run --only levels,power on the scratch layout of clock_fix_route_signoff with the partition's sign-off report of lane_nomirror_signoff (same partition GDS byte for byte): levels 1 of 1, power 8 of 8, 69.11 mW"
eco_incremental_top,2026-12-26,orust_pcs,eco,,,,,,,,,"routed repair stage of clock_fix_build in a scratch folder on 6 threads, incremental route cut to two iterations to write its violations: 586 then 529 (M1 183, M2 340, M3 5, M4 1); 438 of the 529 between VDD/VSS rails and clock nets with the tree builder's non-default rules (CTS_NDR_*), in the correction table's region; stopped when it fell back to the full route"
grt_scan_margin_first,2026-12-26,orust_pcs,grt,,,,,,,,,"global route stage with scan_in[0..7] added to the input hold margin, names written with escaped brackets, on clock_fix_build's tree-stage database: the stage's port count guard stopped it (3 ports found for 11 names)"
grt_scan_margin,2026-12-26,orust_pcs,grt,,,,,,,,,"global route stage of the committed form on clock_fix_build's tree-stage database: 1,294 hold buffers in the 15 ps pass as before; the 25 ps input pass found 8 endpoints, worst the SI that scan_in[1] reaches first at -9.4 ps against the shifted input delay, and inserted 1 hold buffer; stage reports setup +11.0 ps SS and hold +11.3 ps FF, as in clock_fix_build"
eco_ndr_kept,2026-12-26,orust_pcs,eco,24.9,,0.0,8.2,,0,,,"routed repair stage on clock_fix_build's detailed-route database in a scratch folder on 7 threads, with the 186 nets that keep their wires giving up the tree builder's non-default rule for the incremental route (end iteration 4, rules not yet restored): 1 hold buffer, 1 resize, 12 nets to route; violations 65, 8, 1, 0 after iterations 0 to 3, 34 min 01 s for the route (iterations 0 and 1 about 14 min each, over the whole die); 38 min for the stage; flow report after it setup +24.9 ps SS, hold +8.2 ps FF; the stage counted 196 nets routed again, but 184 of them were clock nets whose wire length as the database reports it changed with the rule taken off (same wire count), so the committed form restores the rules before it compares"
eco_ndr_kept_restore,2026-12-26,orust_pcs,eco,24.9,,0.0,8.2,,0,,,"as eco_ndr_kept with the rules restored after the route and end iteration 8: violations 65, 8, 1, 0 again, route 37 min 24 s on 7 threads beside other runs, stage 42 min; the stage again counted 196 nets routed again by wire length. DEF of the database before and after: the 184 clock nets' wires have the same points and vias and lost only their rule marks (written TAPER), the rules' widths being the layers' own; with TAPER ignored exactly 12 nets differ, the 12 that the stage routed. The committed form compares the decoded wires without rule marks, which on the same two databases finds those 12 (17 s a database)"
eco_ndr_kept_signoff,2026-12-27,orust_pcs,signoff,24.9,,0.0,6.0,,0,,,"final stage (its layout picture failed for want of the offscreen display setting, after every file was written) and GDS stream by hand on eco_ndr_kept_restore's database in a scratch checkout of 921f5ec, then signoff run --only slack,routing,drc,lvs,clocks,equiv,electrical,parasitics -j 3: SIGNOFF PARTIAL, all 8 pass; setup +24.9 ps SS, hold +6.0 ps FF (func and shift), 0 router and 0 DRC violations, core_clk skew 61.8 ps, port skew 38.3 ps, clock slew 40.7 ps at TT, 393,899 um"
route2_repeat,2026-12-26,orust_pcs,route,,,,,,,,,"second detailed route of the top from the global-route database of grt_scan_margin (equal byte for byte to rel11_make_signoff's), route.tcl of 73797cc on 12 threads, niced, beside other runs: iterations 0 and 1 counted 14,266 and 2,088 violations as rel11_make_signoff's route did; ended by the kernel's out-of-memory killer at 23:12 in its third iteration (20.4 GB), once rel11_make_signoff's own route ran beside it"
rel11_make_signoff,2026-12-27,orust_pcs,signoff,18.7,,0.0,8.0,0,0,6729.2,38014,"make signoff in a fresh clone with an empty build folder, started 21:47 on 73797cc and brought to 921f5ec before the routed repair stage (later commits change only eco.tcl and records); partition stages and views equal byte for byte to lane_nomirror's, top synthesis to tree stage equal to clock_fix_build's and global route to grt_scan_margin's; detailed route 0 violations after 7 iterations, 3 h 11 min 56 s on 12 threads, 393,920 um; routed repair changed nothing (setup +18.1 ps SS, hold +8.0 ps FF before it, 4 min); lane sign-off SIGNOFF PASS 27 passed; top sign-off SIGNOFF PASS 30 passed (rtl passed, the command noting that nothing failed under its pending row); setup +18.7 ps func and +187.7 ps shift at SS, hold +8.0 ps FF, skew 60.8 ps, port skew 37.6 ps, clock slew 39.4 ps TT, IR 1.11%, power 69.11 mW, mutants 28/30 and 19/20; top floorplan check fails on the outline alone"
rel11_lane_release_nolock,2026-12-26,orust_lane,signoff,29.8,,0.0,9.0,,0,2188.9,13277,"signoff run signoff/orust_lane.toml -j 4 --release on rel11_make_signoff's partition without the project's shared folder beside the clone: SIGNOFF PASS, 27 passed, lock not applicable (nothing to compare); run again as rel11_lane_release"
rel11_lane_release,2026-12-26,orust_lane,signoff,29.8,,0.0,9.0,,0,2188.9,13277,"signoff run signoff/orust_lane.toml -j 4 --release on rel11_make_signoff's partition: SIGNOFF PASS, 28 passed (lock 2 of 2); power 5.74 mW, 69,809 um"
rel11_top_record,2026-12-27,orust_pcs,signoff,18.7,,0.0,8.0,,0,6729.2,38014,"signoff run signoff/orust_pcs.toml -j 4 --record on rel11_make_signoff's top, beside the make chain's own sign-off: SIGNOFF PASS, 29 passed (record not applicable: its 14 figures written to runs/signoff.csv); rtl passed"
rel11_check_scan_rerun,2026-12-27,orust_pcs,check,,,,,,,,,"make check-scan run again in rel11_make_signoff's clone at 03:33, beside the top's release run and a CI run, after the chain's check-scan timed out (top shift simulation over its 900 s limit under load): PASS at both levels, 3 chains in the partition and 21 at the top shift as predicted, every SE reaches scan_en (2,769 and 8,775 scan flops), 17 min 55 s"
rel11_top_release,2026-12-27,orust_pcs,signoff,18.7,,0.0,8.0,,0,6729.2,38014,"signoff run signoff/orust_pcs.toml -j 4 --release on rel11_make_signoff's top, clone at 933d3ee: SIGNOFF PASS, 30 passed (lock 2 of 2, record 16 of 16, rtl 7 of 7); setup +18.7 ps SS, hold +8.0 ps FF, power 69.11 mW, mutants 28/30 and 19/20 (survivors 15, 22, 107)"
fault_tests_frozen,2026-12-27,both,bench,,,,,,,,,"the new fault runs (misread_x1/x2/x4, width_start_x1/x2, core_reset_x1/x2, reset_eios, reset_wake, reset_wake_x1, reset_inactive, marker_reset, marker_flush) and the partition bench's idle_stray, underflow_quiet, underflow_idle, drift and link_up on the frozen RTL of 4f5e2c7: each fails (runs/rx_path_repair.rst)"
repair_bench,2026-12-27,orust_pcs,bench,,,,,,,,,"signoff run --only design,bench,coverage on the merged repair: design 14 of 14, bench 20 of 20, coverage 3 of 3 with every run of the four benches BENCH PASS, lines 99.8%, branches 99.1%, 5.2 s of simulation for the design's twelve runs"
repair_lane_bench,2026-12-27,orust_lane,bench,,,,,,,,,"make lane-bench on commit 9f40f08: every partition run PASS at EB_DEPTH 20, 24 and 28, depths 16, 19 and 29 stop elaboration"
base_lane,2026-12-27,orust_lane,final,,,,,,,,,"make lane-backend of commit 2dec908 (frozen RTL) in a fresh clone: old PIPE pin step setup +300.2/hold +34.5 ps at SS, +421.7/+5.9 ps at FF (placement estimates, release 1.1's figures again); repaired step on the routed extraction +278.0/+53.4 ps at SS, +401.9/+24.7 ps at FF"
base_top_grt,2026-12-27,orust_pcs,grt,,,,,,,,,"make top-grt of commit 2dec908 in the same clone (3 cores, niced); repaired flat check on it with estimated top wires and the routed partition: 19,913 registers timed in both modes, 0 unclocked, 0 unconstrained; func setup +17.0 ps, shift setup +172.7 ps at SS, hold +7.1 ps at FF; the old check clocked 1,489 registers in shift and left 35,234 endpoints unconstrained"
ci_repair,2026-12-27,both,ci,,,,,,,,,"bash .ci/run in a clean clone of 4c29af3, empty HOME: passed in 31 min; top mutants 27 of 30 (survivors 15, 22, 28) and 17 of 20 (107, 108, 110); make lane-bench, own checks on bad inputs 50 passed"
rel12_lane,2026-12-27,orust_lane,final,146.6,28.2,0.0,10.2,,,2215,,"make lane-backend of commit 9f40f08 (repaired RTL) in a fresh clone, the lane SDC's read pointer crossing fixed by hand as committed in 13fe41f (placement had stopped on read_pointer[5], which the repaired RTL no longer merges): flow's final report, hold at FF; PIPE pin step +271.6/+58.5 ps at SS, +397.8/+26.6 ps at FF (run rel12_lane_pipe_pin)"
rel12_lane_signoff,2026-12-27,orust_lane,signoff,26.6,,0.0,10.7,,0,2192.4,13372,"signoff run signoff/orust_lane.toml -j 4 on rel12_lane: SIGNOFF FAIL, 26 passed; electrical: 21 scan enable pins of the storage entries at 328.5 ps of slew at FF (limit 320 ps), nets of 60 to 84 loads; mutants 25 of 30 (bar 26) with the design's own bench, survivors 9, 18, 22, 29, 30; power 5.76 mW"
rel12_top_grt,2026-12-27,orust_pcs,grt,16.6,119.5,0.0,12.6,0,,,,"make top-grt of commit 4c29af3 in the same clone on rel12_lane: tree core_clk 461.9 to 531.9 ps at SS (skew 70.0 ps); global route 0 overflow, setup +16.6 ps at SS, hold +12.6 ps at FF, 4 hold buffers; superseded by the partition's scan enable change"
lane_mut_extra,2026-12-27,orust_lane,signoff,,,,,,,,,"signoff run signoff/orust_lane.toml --only design,mutants with the top's reset, framing and deskew benches added: PASS, but 25 of 30 (83.3%) by the design's own bench alone, which binds at a release; survivor 18 caught by core_reset_x2"
rel12_lane2,2026-12-27,orust_lane,final,147.0,24.3,0.0,9.5,,,2106,,"lane from placement with scan enable nets split into groups of at most 24 loads (138 groups), commit 24e07d3: FF slew violations gone; PIPE pin step FAIL on STA-1652, buffer and net of each group had one name and the SPEF name map held it twice; stopped with the top's global route and sign-off started on it"
rel12_lane3,2026-12-27,orust_lane,final,147.0,24.3,0.0,9.5,,,2106,,"lane from placement with the group buffers and nets named apart (commit 03be38d): flow's final report as rel12_lane2, no slew violation at FF; utilization 58.7% at the scan stage (floorplan check 13 passed); PIPE pin step PASS, setup +268.1 ps and hold +56.6 ps at SS, setup +396.0 ps and hold +24.9 ps at FF"
underflow_mut,2026-12-27,orust_pcs,signoff,,,,,,,,,"signoff run signoff/orust_pcs.toml --only mutants with the run underflow_lane: 28 of 30 and 17 of 20, mutant 28 (a lane whose sts_underflow never rises) caught by underflow_lane; survivors 15, 22, 107, 108, 110"
lanemut_mut,2026-12-27,orust_lane,signoff,,,,,,,,,"signoff run signoff/orust_lane.toml --only mutants with the training run extended (an EIOS passing in flush followed by chunks and a TS1 set, a width change while TS1 sets run): 27 of 30 (90.0%) and 17 of 20 (85.0%) by the design's own bench, mutants 18, 30 and 92 caught by test=training; survivors 9, 22, 29, 96, 102, 105"
rel12_lane3_signoff,2026-12-27,orust_lane,signoff,22.7,,0.0,9.5,,0,2206.4,13372,"signoff run signoff/orust_lane.toml -j 4 on rel12_lane3 (clone at 03be38d): SIGNOFF PASS, 28 passed; power 5.77 mW, IR drop 0.39%, clock skew 38.8 ps, TT clock slew 31.1 ps, 71,165 um; mutants pass with the extra benches, 25 of 30 by the design's own bench before the training run's extension"
rel12_top_grt3,2026-12-27,orust_pcs,grt,20.3,122.2,0.0,14.1,0,,,,"make top-grt in the same clone at 03be38d on rel12_lane3 (top synthesis of 4c29af3, equal in content): tree core_clk 453.2 to 523.1 ps at SS (skew 69.9 ps), setup +7.6 ps after the tree; global route 0 overflow, 460,551 um, 1,566 and 19 hold buffers, setup +20.3 ps at SS, hold +14.1 ps at FF"
survivors_cov,2026-12-27,orust_pcs,bench,,,,,,,,,"signoff --only design,bench,coverage -j 3 with the skp run's lane 0 latest in its slow phase and the new flush_skp run: 14 of 14, 20 of 20, 3 of 3, every run of the four benches BENCH PASS, lines 99.8%, branches 99.1% (runs/mutants_survivors.rst)"
survivors_lane_mut,2026-12-27,orust_lane,mutants,,,,,,,,,"signoff --only mutants -j 3: 27 of 30 and 18 of 20, 102 caught by flush_skp; survivors 9, 22, 29, 96 and 105 (one entry's SKP compare, not caught)"
survivors_top_mut,2026-12-27,orust_pcs,mutants,,,,,,,,,"signoff --only mutants -j 3: 28 of 30 and 18 of 20 (one more proved equivalent), all by the design's own bench; 110 caught by test=training; survivors 15, 22, 107 and 108 (unobservable)"

run,date,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
top_place_standin,2026-12-21,era_top,3_place,51.5,0,36.5,,,4930,27325,draft RTL with 40 top chains on a stand-in slice abstract; estimate
top_synth_first,2026-12-21,era_top,synth,-19.1,-142.2,,,,3585,19015,first synthesis of the committed top RTL (79d8a45); own cells without slices and SRAMs; 32 top chains are too few
top_place_prelim,2026-12-21,era_top,3_place,-155.6,-1676,26.1,,,4988,28127,first slice views (26 slice chains) and a package copy with 40 top chains; -23.1 ps without the slice scan ports; estimate
slice_synth_depth8,2026-12-21,era_slice,synth,-7,,,,,9166.5,12776,DESC_DEPTH 8; estimate before scan
slice_synth_depth16,2026-12-21,era_slice,synth,-8,,,,,9418.0,13809,DESC_DEPTH 16; estimate before scan
slice_synth_depth32,2026-12-21,era_slice,synth,-11,,,,,9920.3,15908,DESC_DEPTH 32 taken; estimate before scan
slice_place_1a,2026-12-21,era_slice,3_place,1.2,0,19.8,,,10967,19273,scan_en timed at 560 ps; SRAM views typical; estimate
slice_place_1b,2026-12-21,era_slice,3_place,100.7,0,19.7,5,,10887,18236,scan_en held by case analysis; 26 chains of 232 at most; overflow from a trial global route; estimate
slice_cts_1,2026-12-21,era_slice,4_cts,28.7,0,9.3,,,11219,21670,hold at FF; insertion 301-319 ps; 3018 hold buffers; SRAM views typical; estimate
slice_route_1,2026-12-21,era_slice,6_final,112.9,0,3.8,0,0,11311,22523,hold at FF; cells without taps and fill; SRAM views typical; estimate
top_place_tree_views,2026-12-21,era_top,3_place,103.5,0,30.9,,,5011,28756,slice clock tree views (26 slice chains) and a package copy with 36 top chains; scan ports with a second cycle outside shift; estimate
slice_route_2,2026-12-21,era_slice,6_final,67.9,0,9.5,0,0,11528,25186,hold margin 20 ps; hold and setup slack from sign-off at FF and SS is 9.5 and 72.3; estimate
top_place_routed_views,2026-12-21,era_top,3_place,108.5,0,18.7,,,4990,28310,committed RTL f2b8b16 (40 top chains) on the routed slice views; estimate
slice_place_2,2026-12-21,era_slice,3_place,-32.8,-32.8,19.8,,,10893,18368,descriptor staging RTL; one endpoint on the low queue read; estimate
ci_1_slice,2026-12-21,era_slice,3_place,91.0,0,19.9,,,10986,22542,clean-checkout CI run at 03ab186; 20434 cells synthesized; 26 chains of 233 at most; ideal clocks; SRAM views typical; estimate
ci_1_top,2026-12-21,era_top,3_place,44.7,0,20.8,,,94802,28123,clean-checkout CI run at 03ab186 on slice views from the CI placement; 19273 own cells synthesized; 40 chains of 209 at most; area includes the slices; estimate
slice_route_3,2026-12-21,era_slice,6_final,101.0,0,20.1,0,0,11634,,RTL b5ce7f1 through routing (make slice-final at cf49e43); setup and hold at SS on extracted wires with the built tree; insertion 223-300 ps; hold at FF not timed here; estimate
top_route_1,2026-12-21,era_top,6_final,-39.9,-739.9,-7.8,0,0,,,first routed top at RTL e586116 on the routed slice; setup and hold from sign-off (timing checks only) at SS and FF; lane inputs over-padded for hold at global route; estimate
top_route_1_eco,2026-12-21,era_top,6_final,14.4,0,6.2,0,0,,,the same top after the ECO on extracted wires; slack from the layout tool's extraction; sign-off timing checks passed (signoff_top_p1b); estimate
flat_timing_2_a,2026-12-21,era_top,6_final,-6.6,-505.6,16.2,,,,,"flat timing of build A (slice RTL e586116, budgets v1); worst lane arrival 737.3 ps; insertion 571.0 ps; skew 58.1 ps SS 73.0 ps FF; estimate"
flat_timing_2_b,2026-12-21,era_top,6_final,-6.2,-32.4,21.1,,,,,"flat timing of build B (descriptor trim RTL, draft budgets v2, six-stage trunk); insertion 579.0 ps; skew 59.1 ps SS 64.2 ps FF; estimate"
signoff_1_slice,2026-12-21,era_slice,6_final,42.5,0,13.4,0,0,4113.1,27625,whole sign-off run SIGNOFF PASS on RTL 19df4ea and again on a50a55d (same netlist); budgets v2; hold at FF; IR 0.32%; power 28.85 mW; estimate
top_power_grid_1,2026-12-21,era_top,6_final,,,,,,,,trials of the point-feed grid on the database of run signoff_1: drop from 6.38/10.49% (old grid fed at points) to 1.34/1.17% (VDD/VSS) with 2 um M8 and M9 straps every 8 um and cut slice pins; estimate
signoff_2_grid,2026-12-21,era_top,6_final,22.7,0,13.8,0,0,6306.9,45161,first build on the point-feed grid (ba4cde3): whole sign-off SIGNOFF PASS; IR 1.33% VDD 1.12% VSS; flat insertion 598.8 ps over the 595 ps limit; estimate
signoff_2,2026-12-21,era_top,6_final,18.1,0,13.6,0,0,6358.9,45183,whole sign-off SIGNOFF PASS at 25f1937 with the wide slice trunk; IR 1.33% VDD 1.12% VSS; power 149.2 mW; flat insertion 579.7 ps and skew 42.4 ps SS 50.9 ps FF; estimate
signoff_3,2026-12-22,era_top,6_final,38.4,0,13.6,0,0,6107.1,41871,whole sign-off SIGNOFF PASS at a795651 after the ECO took out 3322 hold cells; IR 1.33% VDD 1.12% VSS; power 148.7 mW; flat setup +26.8 ps at SS; lane cover -34.9 ps; estimate
signoff_4,2026-12-22,era_top,6_final,38.3,0,12.7,0,0,5970.5,40261,whole sign-off SIGNOFF PASS at 933567a after the ECO took out 4931 hold cells judged at FF; IR 1.33% VDD 1.12% VSS; power 148.5 mW; flat setup +25.2 ps at SS; lane cover -7.2 ps; estimate
flat_timing_3,2026-12-22,era_top,6_final,25.2,0,11.6,,,,,"flat timing of 8fded9d (design of signoff_4) with early covers against the slice alone: worst -43.8 ps SS (u_slice1 desc_data[37]) and -11.1 ps FF (u_slice2 cell_data[125]), all at outputs; clock offset slices - top +10.9 ps SS +28.0 ps FF; lane cover -7.2 ps; estimate"
handoff_1,2026-12-22,era_top,6_final,,,,,,,,make handoff on a routed build of 32e8914: 22 views in 50 s with no layout stage rerun; constraints per mode written as plain SDC; make handoff-bad refuses a file of the wrong mode
top_clock_2,2026-12-22,era_top,6_final,,,,,,,,"clock trials A to R judged by flat timing: default-width trunk and the top led out 120 um and back (build R) put the levels within 1.2 ps at SS and 0.4 ps at FF, insertion 591.2 ps; estimate"
signoff_5,2026-12-22,era_top,6_final,,,-38.4,,,,,"whole sign-off of 55a26ed (wide trunk) stopped after the slack check failed lane hold at FF and TT; era_slice SIGNOFF PASS; estimate"
top_port_eco_1,2026-12-22,era_top,6_final,24.9,0,3.7,,,,,"routed ECO with early pads (897 ports, 1133 cells) and late chains (8 inputs) from five rounds of flat timing; all four flat runs pass; estimate"
release_1_0,2026-12-22,era_top,6_final,30.1,0,9.4,0,0,6883.8,47840,"make signoff of 3c6a7b9 from a fresh clone: SIGNOFF PASS at both levels, flat timing pass in both modes at SS and FF, insertion 590.3 ps, IR 1.51% and 1.41%, power 150.3 mW; 41 min 52 s; estimate"
hold_classes_1,2026-12-22,era_slice,6_final,,,,,,,27625,"layout figures of a rebuild of release 1.0: 4816 hold cells (1637 SI alone, 691 D, 1519 logic, 164 macro, 805 mixed) fail the target of 2400; kinds 20248 function, 252 clock, 2287 repair, 22 tie"
hold_classes_1,2026-12-22,era_top,6_final,,,,,,,47840,"layout figures of a rebuild of release 1.0: 7456 hold cells (5006 SI alone, 979 D, 1179 logic, 275 macro or slice pin, 17 mixed) fail the target of 3700; kinds 26345 function, 435 clock, 12252 repair, 1176 port ECO, 176 tie"
hold_recovery_1,2026-12-22,era_top,6_final,39.5,0,4.0,0,,,41795,"scan order by clock leaf, slice SRAMs clocked 60 ps ahead, top wire stages 100 um and no aim-off, port ECO lists made again: 1414 slice and 2866 top hold cells; flat pass; insertion 587.8 ps; flat figures; estimate"
top_port_eco_2,2026-12-22,era_top,6_final,39.5,0,4.0,0,,,41795,"port ECO lists from empty in three rounds: 886 ports with 1176 pads (87 block outputs), 3 sweep inputs chained with 15 cells; flat pass"
release_1_1,2026-12-22,era_top,6_final,50.0,0,13.9,0,0,,41795,"make signoff of 8592b12 from a fresh clone, 92 min 2 s: SIGNOFF PASS era_slice, era_top FAIL on the RTL check's time-out under the load of two DRC runs, then make signoff-top alone on the same layouts, 44 min 37 s: SIGNOFF PASS; every project check passing; power 149.1 mW; IR 1.34% and 1.13%; 34 hand-off views equal to handoff_3's; layout and figures as the candidate build of 9491b3a; estimate"
handoff_3,2026-12-22,era_top,6_final,,,,,,,,"make handoff on a build of the tree of 8592b12: 34 views, constraints for each mode at SS, TT and FF, shift-mode views, SPEF extracted as sign-off does; make handoff-timing equals sign-off's setup and hold at every level, mode and corner within 0.01 ps; make handoff-timing-bad fails both bad inputs"
eco_1,2026-12-23,era_slice,6_final,23.1,0,11.9,0,0,3829.4,24278,"descriptor level ECO on release 1.1's routed slice, third try: 69 cells added, 15 removed, 0 moved, 139 nets routed again; SIGNOFF PASS with --record; tries 1 (-374.1 ps, patch placed among its own cells) and 2 (equiv failed on a widened cast) did not pass"
eco_1,2026-12-23,era_top,6_final,50.1,0,13.9,0,0,6551.7,41805,"identifier ECO on release 1.1's routed top: 10 cells added, 0 removed, 0 moved, placement and clock tree kept, 29 nets routed again, patched slice views; SIGNOFF PASS with --record; power 149.17 mW"
release_1_2,2026-12-23,era_top,6_final,50.1,0,13.9,0,0,6551.7,41805,"make signoff of ee19b13 from a fresh clone, 95 min 28 s, exit 0: release 1.1's layouts rebuilt, the ECO made, SIGNOFF PASS era_slice and era_top with --release against the committed record; every project check passing; flat +39.6 ps SS, +3.3 ps FF; power 149.17 mW; 34 hand-off views, shift views read back; estimate"
base_1_3,2026-12-23,era_slice+era_top,6_final,42.1,0,14.8,,0,,23952,new base with spare cells; sign-off PASS at both levels with --record; block setup 45.6 hold 13.4
eco_2,2026-12-23,era_slice+era_top,6_final,41.2,0,14.8,,0,,,"metal-only revision on the base of run base_1_3: 31 spare cells and 70 nets at the slice, identifier bit 0 on its tie-high cell (2 nets) at the top; frozen 18 of 18 at both levels; slice SIGNOFF PASS with --record (setup +41.2, hold +14.8 ps, 28.555 mW); block figures recorded (setup +45.6, hold +13.4 ps, 149.128 mW), its run failing only the check of the slice's run after the RTL patch's checker fix"
release_1_3,2026-12-23,era_slice+era_top,6_final,41.2,0,14.8,,0,,23662,"make signoff of 9ffbfd3 from a fresh clone, 92 min 29 s, exit 2: base rebuilt with the same bytes as base_1_3, metal-only revision made, SIGNOFF PASS era_slice and era_top with --release against the record; block setup +45.6 hold +13.4 ps; flat +38.5 ps SS, +15.1 ps FF, insertion 519.0 ps; failed: layout figures (top spare reach 75.6 um of 72), flat early cover lane_credit -1.6 ps FF, top shift view at FF +62.9 ps of 57.3; 34 hand-off views, timing within 0.1 ps"
rtl_trim_top,2026-12-24,era_slice+era_top,rtl,,,,,,,,"lane throughput under two-cell packets of both priorities, four open a lane: slowest lane 0.881-0.992 (release 1.3), 0.972-0.991 (intake two-cell turn), 1.000 with the top's trim term at DESC_DEPTH 32, 16 and 8; synthesis +18 cells, +2 registers a slice"
top_port_eco_4,2026-12-24,era_top,6_final,43.8,0,5.2,,,,,"port ECO lists from empty for the new base, four rounds; scan inputs of u_slice3 needed chains from the block's scan pins (1,236 ps against 1,170); flat timing passes, skew between midpoints 98.9 ps SS; superseded by the identifier change"
top_port_eco_5,2026-12-24,era_top,6_final,43.8,0,4.0,,,,,"port ECO lists from empty for the base with identifier 32'h4552_4104, four rounds (round 0 had flat hold -1.79 ps at FF on egress_data outputs, which the new slack check failed): 1,154 ports padded with 1,679 cells, nine inputs chained; flat timing passes, insertion 519.5 ps, skew 97.4 ps SS"
release_1_4,2026-12-24,era_slice+era_top,6_final,48.7,0,15.8,,0,,24718,"make signoff of 2b2693c from a fresh clone, 48 min 34 s, exit 0: SIGNOFF PASS era_slice (29) and era_top (30) with --release against the record; block setup +63.1 hold +14.1 ps; flat +43.8 ps SS, +4.0 ps FF, insertion 519.5 ps, skew 97.4/53.4 ps; every project check passes; GDS equal to the development build"
rtl_trim_close,2026-12-24,era_slice+era_top,rtl,,,,,,,,"top's trim term on a backlog of cells on egress plus 8 per descriptor over both queues, at a packet's last cell, and walk queue of 14: load cases at seeds 1-10 keep every lane at 1.000, egress 0.754-0.800 in the long loads (release 1.4: 0.713-0.793, lanes down to 0.960); synthesis slice 20,773 cells, top 27,165"
top_port_eco_6,2026-12-24,era_top,6_final,12.7,0,3.3,,,,,"port ECO lists from empty for the first base of the new trim rule, three rounds after the clock balance aimed the slices 15 ps late (aimed level, skew 108.8 ps); flat passes with skew 82.4 ps; superseded by the walk queue of 14"
top_port_eco_7,2026-12-24,era_top,6_final,29.6,0,,,,,,"port ECO rounds on the base with the walk queue of 14: aimed 15 and 25 ps late the routed slices came 24.4 and 21.5 ps before the top (skew 107.6, 105.5 ps); aimed 30 ps late 14.7 ps after it, and lane1_data[97] kept 26.9 ps of late cover, under 30; superseded"
top_port_eco_8,2026-12-24,era_top,6_final,41.2,0,4.4,,,,,"port ECO lists from empty with the slice SRAMs clocked 40 ps ahead and the slices aimed 25 ps late: two rounds, 1,069 ports with 1,400 pads, two chained scan inputs; flat passes, insertion 516.9 ps, skew 64.1/35.9 ps, slices 2.4 ps after the top"
release_1_5,2026-12-24,era_slice+era_top,6_final,54.5,0,14.3,,0,,25080,"make signoff of 6033be3 from a fresh clone, 46 min 17 s, exit 2: SIGNOFF PASS era_slice (29) and era_top (30) with --release against the record; block setup +46.7 hold +14.7 ps; flat +41.2 ps SS, +4.4 ps FF, insertion 516.9 ps, skew 64.1/35.9 ps; every project check passes but handoff-shift-views (era_top_shift_fast scan_out[134] +68.4 ps against 56.6); GDS equal to the development build"
egress_sixty,2026-12-24,era_slice+era_top,rtl,,,,,,,,"cases load_sixty and load_single_sixty (60-cell packets on every lane; one-cell lane beside three 60-cell lanes) fail on release 1.5: make listed-misses 5 of 10 and 10 of 10 draws; make trim-variants over seeds 1-20: release 0.735-0.754 (13 below 0.75) and 0.648-0.726 (20 below), best for load_sixty 0.7502-0.7542 (0 below) with load_single_sixty 0.695-0.742 (20 below); of 18 rules none meets both with every lane at 1.000; design unchanged"
rtl_fetch_ahead,2026-12-25,era_top,rtl,,,,,,,27242,"egress fetches ahead into a second queue of the eight-entry egress buffer (FETCH_CREDITS 2, FETCH_LIMIT 2), trim rule unchanged: load_sixty 0.7555-0.7714 in 20 of 20 draws (was 13 below 0.75), load cases 0.756-0.949 at depths 32/16/8, load_single_sixty 0.6502-0.7314 (20 below, listed miss); case fetch_ahead 235/310/295 cycles (315/332 without); top synthesis 27,242 cells; variants in runs/rtl_fetch_ahead_variants.csv"
top_port_eco_9,2026-12-25,era_top,6_final,26.6,0,2.3,,,,,"port ECO lists from empty for the first base with fetch ahead, one round: 610 ports, 774 pads; flat passes, insertion 513.0 ps, skew 54.5 ps SS; superseded by the fetch limit"
top_port_eco_10,2026-12-25,era_top,6_final,31.1,0,4.3,,,,,"port ECO lists from empty for the base with the fetch limit, six rounds: 911 ports with 1,304 pads, four chained u_slice0 inputs; routed ECO sets 16 lane port buffers back below their slice pins (114-126 um away after global route); flat passes, insertion 508.8 ps, skew 56.1/33.6 ps, slices 8.9 ps after the top"
release_1_6,2026-12-25,era_slice+era_top,6_final,54.5,0,13.2,,0,,25080,"make signoff of 5313403 from a fresh clone, 48 min 14 s, exit 2: SIGNOFF PASS era_slice (29) and era_top (30) with --release against the record; block setup +40.8 hold +13.2 ps; flat +31.1 ps SS, +4.3 ps FF, insertion 508.8 ps, skew 56.1/33.6 ps; every project check passes but handoff-shift-views (era_top_shift_fast scan_out[123] +72.1 ps against 56.5); GDS equal to the development build, slice GDS equal to release 1.5's"

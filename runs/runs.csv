run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,record
slice_place_plan_growth,rce_slice,placed,0.0998,0.0,0.0235,gpl 0.0998,not routed,2320.8,runs/rce_slice_first_place.rst
slice_place_outline,rce_slice,placed,0.0895,0.0,0.0235,gpl 0.0991; grt probe 6 tracks,not routed,2324.8,runs/rce_slice_first_place.rst
slice_place_depth36_trial,rce_slice,placed,0.0709,0.0,0.0235,gpl <0.1,not routed,2678.1,runs/rce_slice_match_depth.rst
slice_early_1,rce_slice,placed (early sign-off),,,,,,,runs/rce_slice_early.rst
slice_grid_m5_2p7,rce_slice,placed,0.0895,0.0,0.0235,gpl 0.0991; grt probe 4 tracks,not routed,2324.8,runs/rce_slice_grid.rst
slice_early_ports_scratch,rce_slice,placed (early sign-off; scratch config with port entries),,,,,,,runs/rce_slice_early.rst
slice_early_2,rce_slice,placed (early sign-off),,,,,,,runs/rce_slice_early.rst
top_place_chain_end_in_slice,rce_top,placed,-0.1476,-1.5144,0.0221,,not routed,,runs/rce_top_first_place.rst
top_place_spine_chain_ends,rce_top,placed,0.0303,0.0,0.0223,gpl 0.0998,not routed,2014,runs/rce_top_first_place.rst
slice_equivalence_x,rce_slice,placed (equivalence no answer 421 s),,,,,,,runs/rce_slice_equivalence_x.rst
slice_place_depth36_2305,rce_slice,placed,0.0602,0.0,0.0235,gpl <0.1; grt probe 4 tracks,not routed,2747.8,runs/rce_slice_outline_fixed.rst
slice_place_depth36_2311,rce_slice,placed,0.1026,0.0,0.0236,gpl <0.1; grt probe 2 tracks,not routed,2720.6,runs/rce_slice_outline_fixed.rst
top_place_slice_111x104,rce_top,placed,0.0303,0.0,0.0234,gpl 0.0999,not routed,2022,runs/rce_top_first_place.rst
slice_route_first,rce_slice,detailed route (first; peer pin access),0.0955,0.0,-0.0001,0,604,2942.6,runs/rce_slice_route.rst
slice_route_pins_off_track,rce_slice,final (ECO rerouted 1 net),0.0516,0.0,0.0032,0,0,2942.6,runs/rce_slice_route.rst
slice_signoff_1,rce_slice,final (whole sign-off: shift hold -15.5 ps SS; 6 ports without buffer),0.0570,0.0,-0.0155,0,0,2942.6,runs/rce_slice_route.rst
slice_route_final,rce_slice,final (port buffers; shift hold pass; V4/M5 keep-outs at peer pins),0.1483,0.0,0.0124,0,0,2993.2,runs/rce_slice_route.rst
top_route_standin,rce_top,final (stand-in slice views),0.0303,0.0,0.0277,grt 0 edges short (41 tracks over adjusted capacity),0,2230,runs/rce_top_htree_route.rst
top_route_slice_views_margin10,rce_top,final (slice views 00:10; hold margins 5 and 2 ps at cts and grt; flow session SS+FF),0.1528,0.0,0.0112,grt 0 edges short,0,2873,runs/rce_top_htree_route.rst
top_route_slice_views_2203hold,rce_top,final (SS/FF worst; 2203 hold buffers),0.1228,0.0,0.0106,grt 0 edges short,0,2838,runs/rce_top_htree_route.rst
top_route_final_0100,rce_top,final + flat timing (SS setup 114.3 ps; FF hold 3.0 ps; flat SS +116.5/+24.3 FF +332.6/+2.9),0.1143,0.0,0.0030,grt 0 edges short (87 tracks over adjusted capacity on 85 edges),0,2801,runs/rce_top_htree_route.rst
slice_mutants_1,rce_slice,mutants (48 caught or hung of 50 not proved; 2 survivors),,,,,,,runs/rce_slice_mutants.rst
top_mutants_1,rce_top,"mutants (all draw 24 of 30 caught, 80% against 85%; 12 survivors)",,,,,,,runs/rce_top_mutants.rst
top_grid_ir_0300,rce_top,final (M7 centre pair over each slice; M8/M9 2 um on 6.4 um; IR VDD 1.63% VSS 1.73%; 1698 hold buffers),0.0962,0.0,0.0029,grt 0 edges short (114 tracks over adjusted capacity on 112 edges),0,2876,runs/rce_top_ir.rst
top_flat_0332,rce_top,flat timing and clock check on the 02:46 layout (func SS +131.9/+12.6 FF +333.8/+2.9; clk insertion 551.1 ps skew 77.9 ps; clk_axi insertion 534.3 ps; taps 1.9 ps),0.1319,0.0,0.0029,,,,runs/rce_top_ir.rst
slice_macro_power_views,rce_slice,final of 00:39 (sign-off power and IR with register-file views at the specified power; IR 0.35%/0.34%),0.1465,0.0,0.0118,,0,2992.0,runs/rce_slice_resize.rst
slice_core_109728,rce_slice,final (core 109.728 um; utilization 51.7%; whole sign-off 27 of 28 checks),0.1379,0.0,0.0118,0,0,2993.0,runs/rce_slice_resize.rst
top_lockups_gate_copies,rce_top,final of 04:52 (32 lockup latches; 6 gate copies; flat SS +111.9 FF hold +2.4; clk skew 72.5 ps),0.0781,0.0,0.0024,grt 0 edges short,0,2878.4,runs/rce_top_lockups_gates.rst
slice_budgets_core_110592,rce_slice,final + whole sign-off PASS (budgets 465/0 in 710/-35 out; core 110.592 um; 51.7%),0.1354,0.0,0.0114,grt 3 edges short before repair,0,3035.9,runs/rce_slice_resize.rst
top_budget_views,rce_top,final (slice budget views; flat SS +91.7 FF hold +2.4; 2472 slice pins within budget; clk skew 54.5 ps),0.0841,0.0,0.0024,grt 0 edges short (17 tracks over adjusted capacity),0,2894.7,runs/rce_top_signoff.rst
slice_age_gating_outline,rce_slice,final + whole sign-off (age matrix gated 96.0%; die 114.048 x 103.68 um; record renewed),0.0746,0.0,0.0120,,0,3055.0,runs/rce_slice_age_gating.rst
top_clk_axi_roots_chains,rce_top,final (clk_axi roots split: clk_axi skew 36.0 ps SS; 16 chains of 2405; flat SS +68.3 FF hold +2.6),0.0893,0.0,0.0026,,0,,runs/rce_top_clk_axi_skew.rst
release_1_0,both,make release on a clean clone of 6b2abec: SIGNOFF PASS at both levels under --release; own checks pass (mutant proofs after a26ba6e),0.0746 slice / 0.1120 top,0.0,0.0120 slice / 0.0017 top,,0,3055.0 slice / 2820.6 top,runs/release_1_0.rst
spine_gating_synthesis,rce_top,synthesis (scratch runs of the 1.0 RTL; divider output read as clk: 2737 bits behind 236 gates),,,,,,43967.5,runs/rce_top_gating_cause.rst
slice_gates64_core95040,rce_slice,final + whole sign-off PASS (88 gates; core 110.592 x 95.04 um; 51.63%; power 13.20 mW; record renewed),0.1475,0.0,0.0116,,0,2787.0,runs/rce_slice_clock_gates.rst
top_gates64,rce_top,final (137 gates of up to 64 registers; clk skew 104.9 ps SS; flat FF hold +1.6 ps),0.0836,0.0,0.0017,,0,,runs/rce_top_clock_gates.rst
top_gates16_hold_margin6,rce_top,final (236 gates; hold margin 6 ps; hold buffers 7.63%; clk skew 61.3 ps),0.0672,0.0,0.0137,,0,2796.0,runs/rce_top_clock_gates.rst
top_gates_at_registers,rce_top,final + whole sign-off PASS (gates at their registers; margin 3 ps; clk skew 46.8 clk_axi 31.1 ps; power 112.07 mW; record renewed),0.1172,0.0,0.0112,,0,2817.3,runs/rce_top_clock_gates.rst
release_1_1,both,make release on a clean clone of 9c0756b: SIGNOFF PASS at both levels under --release; own checks pass (four-state self-test after 768c3ea),0.1475 slice / 0.1172 top,0.0,0.0116 slice / 0.0112 top,,0,2787.0 slice / 2817.3 top,runs/release_1_1.rst
eco1_trial_hold_padding,rce_top_eco1,ECO stage trial: base hold repair as it stands padded 257 ends of the unchanged design with 218 buffers (flow's figures),0.1005,0.0,0.0119,,0,,runs/rce_top_eco1.rst
eco1_register_name,rce_top_eco1,final + sign-off parasitics FAIL: the new register's unescaped name left its 5 nets without parasitics,0.1172,0.0,0.0109,,0,2818.6,runs/rce_top_eco1.rst
eco1_chain_behind,rce_top_eco1,final + sign-off slack: new register behind ar_prot[1] on its chain; hold 10.9 ps on the new hop,0.1172,0.0,0.0109,,0,2818.6,runs/rce_top_eco1.rst
eco1_chain_ahead,rce_top_eco1,final + whole sign-off PASS with --record (register ahead of ar_prot[1]; 13 cells added; 34 nets rerouted; 112.07 mW),0.1172,0.0,0.0112,,0,2818.6,runs/rce_top_eco1.rst
release_1_2,all three,"make release on a clean clone of 42f08b8 with default threads: SIGNOFF PASS at rce_slice, rce_top and rce_top_eco1 under --release; own checks pass; base DEF and GDS equal to release 1.1",0.1475 slice / 0.1172 top / 0.1172 eco,0.0,0.0116 slice / 0.0112 top / 0.0112 eco,,0,2787.0 slice / 2817.3 top / 2818.6 eco,runs/release_1_2.rst
grade_period_only,rce_slice_1ghz,final (CLOCK_PERIOD 1000 alone; flow figures),0.0297,0.0,0.0047,,0,2796.6,runs/speed_grade_1ghz.rst
grade_period_only_top,rce_top_1ghz,final (CLOCK_PERIOD 1000 alone; flow figures),0.0290,0.0,0.0033,,0,,runs/speed_grade_1ghz.rst
grade_spares_limit,rce_top_1ghz,final (spares; transition limit set; trees as in release 1.2; axi_clk at 113.9 ps; flow figures with the scan enable free),-0.0125,,0.0109,,0,,runs/speed_grade_1ghz.rst
grade_slice_budgets,rce_slice_1ghz,final (budgets 490/10/650/-20; spares; flow figures),0.0522,0.0,0.0131,,0,2814.8,runs/speed_grade_1ghz.rst
grade_slice_signoff,rce_slice_1ghz,sign-off: every check passed but record (no row yet); equiv with the spare netlist,0.0560,0.0,0.0122,,0,2809.4,runs/speed_grade_1ghz.rst
grade_top_hold13,rce_top_1ghz,final (hold margin 13 ps padding every end near it; hold buffers 10.25%),,,,,0,,runs/speed_grade_1ghz.rst
grade_top_hold12,rce_top_1ghz,final + sign-off: every check passed but levels (slice report); hold 9.3 ps at a scan input port; hold buffers 5.14%,0.0612,0.0,0.0093,,0,2705.2,runs/speed_grade_1ghz.rst
grade_top_hold15,rce_top_1ghz,final + sign-off slack only: hold 10.6 ps on a clk_axi-to-clk scan hop; hold buffers 5.57%,0.0612,0.0,0.0106,,0,2717.4,runs/speed_grade_1ghz.rst
release_1_3,both grade levels,"make release on a clean clone of 16e9340 from an empty build folder (2 h 34 min): SIGNOFF PASS at rce_slice_1ghz and rce_top_1ghz under --release; every own check passes on the grade; release 1.2 DEF and GDS equal to their checksums",0.0570 slice / 0.0698 top,0.0,0.0132 slice / 0.0115 top,,0,2816.3 slice / 2796.0 top,runs/release_1_3.rst
grade_top_roots_bufx12f,rce_top_1ghz,"final, scratch build with the gate-root sizing skipped (BUFx12f roots); sign-off --only power,slack: spine 7.213 mW against 6.895 mW sized",0.0641,0.0,0.0104,,,,runs/speed_grade_1ghz.rst
eco2_trial_flop1,rce_top_1ghz_eco2,"final, trial: owed grant on spare_c02_flop_1; flat hold -7.0 ps on its scan hop from a gated clk_axi branch",0.0575,0.0,-0.0070,,0,2796.0,runs/rce_top_1ghz_eco2.rst
eco2_trial_flop0,rce_top_1ghz_eco2,"final, trial: owed grant on spare_c02_flop_0, clear through the read grant's AND4; flat hold +8.7 ps on its scan hop, owed data path +47.5 ps",0.0475,0.0,0.0087,,0,2796.0,runs/rce_top_1ghz_eco2.rst
eco2_final,rce_top_1ghz_eco2,"final + sign-off (logic, timing, layout, decks; function; record): 13 spares used, 31 nets rerouted of 31, no cell added, moved, resized or removed; only M2-M7 and V1-V6 changed",0.0692,0.0,0.0134,,0,2796.0,runs/rce_top_1ghz_eco2.rst
release_1_4_first,rce_slice_1ghz and rce_top_1ghz_eco2,"make release on a clean clone of 03accb3 (1 h 46 min): SIGNOFF PASS at both under --release, goals met (31 nets of 31); release 1.3 and 1.2 layouts equal to their checksums; every own check passed but eco2-paths (recipe outside the grade's settings), which passed after 6cd7dcc in the same build",0.0570 slice / 0.0692 top,0.0,0.0132 slice / 0.0134 top,,0,2816.3 slice / 2796.0 top,runs/release_1_4.rst
release_1_4,rce_slice_1ghz and rce_top_1ghz_eco2,"make release on a clean clone of 58a7b95 (1 h 48 min): SIGNOFF PASS at both under --release, goals met (31 nets of 31); every own check on the ECO'd top passed; release 1.3 and 1.2 layouts equal to their checksums",0.0570 slice / 0.0692 top,0.0,0.0132 slice / 0.0134 top,,0,2816.3 slice / 2796.0 top,runs/release_1_4.rst
eco3g_trial_nand2_c02,rce_top_1ghz_eco3,"route, trials 1 and 2 (first divider change): NAND2 of the command port's registers on spare_c02_nand2_0; one M3 short at its pins with either input on pin B",,,,,1,,runs/rce_top_eco3.rst
eco3g_trial_slew,rce_top_1ghz_eco3,"final + partial sign-off, trial 3: spare_c02_nand2_0 passed over; electrical failed, 349 ps slew at SS on the command port registers' nets (limit 320 ps)",0.0692,0.0,0.0134,,0,2796.0,runs/rce_top_eco3.rst
eco3g_trial_eol,rce_top_1ghz_eco3,"route, trial 4: NAND2 by the command port, AO21 spare_c01_ao21_1; three end-of-line faults on M2 at its pins",,,,,3,,runs/rce_top_eco3.rst
eco3g_trial_hold,rce_top_1ghz_eco3,"final + partial sign-off, trial 5: clean, 17 nets; top alone hold +13.38 ps against release 1.4's +13.43 ps (coupling on a scan hop's capture leaf), repaired with spare_c01_buf_1",0.0692,0.0,0.0134,,0,2796.0,runs/rce_top_eco3.rst
eco3g_first_divider,rce_top_1ghz_eco3,"final + partial sign-off and record, first divider change (clear at the end of a joint reset): 5 spares, 20 nets, hold +13.54 ps; replaced after review row X1",0.0692,0.0,0.0135,,0,2796.0,runs/rce_top_eco3.rst
eco3_first_divider,rce_top_eco3,"final + partial sign-off, first divider change: 6 cells added (OA21, AND3, four slew buffers), 13 nets",0.1166,0.0,0.0112,,0,2819.0,runs/rce_top_eco3.rst
eco3g_final,rce_top_1ghz_eco3,"final + sign-off under the release bars (working build of 0b033c8, 64 min): SIGNOFF PASS, 31 passed; 4 spares used and one gate input moved, 16 nets rerouted of 16, no cell added, moved, resized or removed; only M2-M7 and V1-V6 changed",0.0692,0.0,0.0135,,0,2796.0,runs/rce_top_eco3.rst
eco3_final,rce_top_eco3,"final + sign-off under the release bars (working build of 0b033c8, 60 min): SIGNOFF PASS, 31 passed; 5 cells added (AND3 and four slew buffers), one gate input moved, 11 nets rerouted of 11 (one untouched net moved by the router)",0.1166,0.0,0.0112,,0,2819.0,runs/rce_top_eco3.rst
release_1_4_1_stopped,rce_slice and rce_top_eco3,"make release on a clean clone of a07d1ad outside the project's usual parent folder, stopped during its second sign-off run: the lock check had no locked copy to compare there and was not applicable",,,,,,,runs/release_1_4_1.rst
release_1_4_1,"rce_slice, rce_top_eco3, rce_slice_1ghz and rce_top_1ghz_eco3","make release on a clean clone of 0319bf0 (4 h 2 min): SIGNOFF PASS at all four under --release, goals met (11 nets of 11 at 900 MHz, 16 of 16 at 1 GHz); releases 1.2, 1.3 and 1.4 layouts equal to their checksums; ECO'd tops byte-identical to the recorded build; every own check on both ECO'd tops passed",0.1475 slice / 0.1166 top / 0.0570 slice 1 GHz / 0.0692 top 1 GHz,0.0,0.0116 / 0.0112 / 0.0132 / 0.0135,,0,2787.0 slice / 2819.0 top / 2816.3 slice 1 GHz / 2796.0 top 1 GHz,runs/release_1_4_1.rst

run,record,stage,rtl,cells,cell_area_um2,utilization_pct,wns_ps,tns_ps,hold_ps,overflow,drc
r01,r01_first_synthesis.rst,synth,3332882+edits,85641,11816,56.5,-567.7,-497634,,,
r02,r02_stitch_on_handshake.rst,global place (stopped),3332882+edits,,,,,,,,
r03,r03_first_placement.rst,detailed place,3332882+edits,96880,14218,59.6,-652.5,-2351564,,,
r04,r04_flow_ci_checks.rst,global place,601334b,100455,14564,60.0,-522.8,-1254815,,,
r05,r05_pass_stages.rst,global place,ff9f5e1,79512,11763,56.5,-551.3,-352782,,,
r06,r06_placed_timing.rst,detailed place,ff9f5e1,82012,12140,56.9,-284.4,-167201,,,
r07,r07_clean_checkout_ci.rst,global place,53f42bb,79889,11822,56.5,-539.2,-402235,,,
r08,r08_siphash_placement.rst,detailed place,bb5b2c6,84011,12088,,-181.0,-69681,,,
r09,r08_siphash_placement.rst,detailed place,57343be,83750,,,-172.3,-62041,,,
r10,r10_first_clock_tree.rst,clock tree,bb5b2c6,,,,-284.7,-116843,7.2,,
r11,r10_first_clock_tree.rst,global route (stopped),bb5b2c6,,,,,,,17384,
r12,r12_freeze_outline.rst,detailed place,e05c0ac,76188,,,-133.9,-46110,,,
r13,r12_freeze_outline.rst,detailed place,1ba345d,79876,12635,57.6,-90.5,-4641,,,
r14,r14_release_run.rst,clock tree (setup and hold) and global route (overflow),1ba345d,79876,,,-107.5,-5788,-25.9,0,
r15,r15_trial_key_compare.rst,detailed place,4fb027b (trial branch),,,,-77.1,-2807,,,
r16,r16_first_signoff.rst,routed GDS and whole sign-off run (SIGNOFF FAIL),1ba345d,79865,13477,54.2,-746.7,-84230,-17.4,0,205
r17,r16_first_signoff.rst,global route with repair (experiment from r14's tree database),1ba345d,,,,-144.1,,,,
r18,r18_grid_trial.rst,power-grid trials on r14's placed database (drop analysis only),1ba345d,,,,,,,,
r19,r19_key_store_join.rst,"detailed place; cells at synthesis, area and utilization at global placement (variant ks2; ks -55.4 ps and ksr -57.4 ps on the stage-one fault)",45d44ab,79737,12480,52.7,-28.5,-341,,,
r20,r21_release_run.rst,global place (stopped in the clock-tree step: congestion estimate 581),45d44ab,,,,-45.6,-842,,,
r21,r21_release_run.rst,detailed place,45d44ab,,,,-20.8,-161,,,
r21,r21_release_run.rst,clock tree (placement parasitics),45d44ab,,,,-37.6,,-7.6,,
r21,r21_release_run.rst,global route (stopped after 15 extra iterations; not converged),45d44ab,,,,,,,2519,
r22,r22_pin_spread_trial.rst,detailed place (variant pins: pass_in and pass_out spread; trial branch),45d44ab,,,,-125.4,,,,
r22,r22_pin_spread_trial.rst,detailed place (variant head: the committed flow of fb6c5e4),45d44ab,,,,-80.6,-1286,,,
r23,r22_pin_spread_trial.rst,detailed place (variant slot; area and utilization at global placement),0c4b459,81549,12765,53.1,-8.3,-32,,,
r24,r24_ir_breakdown.rst,static drop by layer from r16's sign-off solution and top-mesh trials on r23's placed database and a placement of 2332ad5 (drop analysis only),1ba345d and 0c4b459,,,,,,,,
r28,r28_clock_distribution.rst,clock tree without repair on the placement of r27 (trials ck3 stock and ck7 trunk; placement parasitics; core skew 120.2/113.3 ps stock and 44.7/46.4 ps trunk at SS/FF),2332ad5 RTL and placement; hooks of the next commit,,,,-66.8,,-54.7,,
r25,r25_spread_pins.rst,placement repair (release run; stopped: 2824 crossing buffers),48fd8a4,,,,,,,,
r26,r25_spread_pins.rst,detailed place (release run; stopped: crossing buffers without supplies); global-route probe without tree,e56c9e9,89713,,,-13.0,-51,,0,
r27,r27_release_run.rst,sign-off after detailed routing (release run; ECO stopped at RSZ-3009; SIGNOFF FAIL; one router marker; DRC and LVS pass; drop 1.72%),2332ad5,100610,13902,54.7,-67.0,-8413,-22.2,0,1
r29,r27_release_run.rst,tree step of the designed clock distribution (trial; tap means within 9.5 ps at SS; 6600 hold buffers; global route stopped twice by the memory guard),950343f,97900,,,-35.2,,-15.4,0,
r30,r27_release_run.rst,ECO of 8d70bf2 on a copy of r27 routed database (trial; slack figures are the repairer estimates before rerouting; stopped at 10% of the rerouting pass),8d70bf2 on r27,,,,-27.1,,5.0,,
r31,r31_release_run.rst,release run of 8d70bf2 (global route without overflow after 10 extra iterations; setup -16.7 ps and hold +10.1 ps after the bounded repair; stopped in detailed-routing pass 9 with 120 markers on the clock trunk's double-width wires),8d70bf2,97993,,,-16.7,-310.4,10.1,0,120
r32,r31_release_run.rst,release run of c7b3f75 (bucket-bank gap; clock trunk at double spacing only); stopped in placement repair (RSZ-3006: scan chain 12 ended on stage_one[245] and its long net has a dont-touch crossing buffer as load),c7b3f75,,,,,,,,
r33,r31_release_run.rst,release run of 75ae34c (r32 with each stage-one scan branch buffered); tree step done (tap means within 14.8 ps at SS; skew 46.1 ps SS and 36.1 ps FF on placement parasitics; about 7000 hold buffers); global route without overflow after 19 extra iterations (142 edges after 5; 23 after 10; 3 after 15; in the key-store channels at x 160 to 200 um) and -202.7 ps before its repair; -172.7 ps after the bounded setup repair (worst u_table_update.match_early[3]); in hold repair when recorded,75ae34c,,,,-17.7,-67.3,-4.5,0,
r34,r31_release_run.rst,placement repair and detailed placement of c928930 on r33 global-placement database (trial; crossing inverters beside stage two; 143 slew nets and 371 buffers against r33's 629 and 1555),c928930 on r33,,,,-0.8,,,,
r35,r31_release_run.rst,release run of c928930 (crossing inverters beside stage two); tree step (tap means within 15.8 ps at SS; skew 45.0 ps SS and 34.4 ps FF on placement parasitics; 7115 hold buffers); global route without overflow after 12 extra iterations; -23.1 ps after the bounded setup repair; hold +7.6 ps at FF after 1094 hold buffers; detailed routing ended with 0 markers after 3 h 48 min,c928930,,,,-23.1,-738.8,7.6,0,0
r35e,r31_release_run.rst,ECO stage of release run r35 (extracted routed layout before the ECO: setup -78.2 ps at SS at u_table_update.match_early[1]; hold -10.7 ps at FF; 260 slew pins over 320 ps; 195 of them at crossing inverters whose crossings run on M3 in the north band; ECO estimate -10.6 ps before rerouting; rerouting when recorded),c928930,,,,-78.2,,-10.7,,
r35s,r35_signoff.rst,sign-off of release run r35 (release 1.0; ECO stage of 856d435 stopped in its detailed routing at 1.4 million markers; routed layout signed off unrepaired: SIGNOFF FAIL; open routing slack clocks electrical; own checks pass),c928930,100352,13850.8,54.7,-78.2,-3796,-10.7,0,1
r36,r36_crossing_layers.rst,global-route stage of the flow with the crossing nets routed globally as clock nets (M4 to M7) on r35's tree database (trial; crossing guides on M3 2.1 M against 38.0 M dbu; 28 crossing loads over 320 ps on global-route parasitics against 200; 12 extra iterations; -23.1 ps after the bounded setup repair; hold +9.5 ps at FF),c928930 + grt_pre,,,,-23.1,,9.5,0,
r37,r36_crossing_layers.rst,tree step with a 30 um leaf-cluster diameter on r35's placement (trial; not taken; stage-two clock-pin slew 35.3 ps against 47.2 ps on placement parasitics at TT; worst clock-pin slew of the block 54.7 ps against 49.6 ps),c928930 + diameter,,,,,,,,
r38,r38_release_run.rst,global route of release run r38 (crossings routed globally as clock nets; 12 extra iterations; -23.1 ps after the bounded setup repair; hold repair stopped at its 1% bound after 1093 buffers; detailed routing in progress),99586cd,,,,-23.1,,,0,
r39,r39_eco_trial.rst,ECO repair step on r35's routed layout (trial; 5 clock leaves split; 78 hold buffers; setup repaired at all 292 endpoints to +2.8 ps in the repairer's view with split and new nets taken as wires of no length; routing only the changed nets ran out of memory in three ways; not routed),c928930 + ECO,,,,2.8,,,,
r39b,r39_eco_trial.rst,ECO repair step after its review on r35's routed layout (trial; margins 10 ps; 5 leaves split onto BUFx12 halves; 428 + 1 hold buffers; setup at all 373 endpoints to +8.4 ps in the repairer's view; 1885 nets touched; placement check passed; not routed),c928930 + ECO,,,,8.4,,,,
r40,r40_release_run.rst,global route of release run r40 with the clock nets and crossings on M6 and M7 (commit 1729792; overflow not removed after 30 extra iterations; GRT-0273 took the trunk's non-default rule off; stopped after 55 minutes; reverted by d1fc3b7),1729792,,,,,,,not removed,
r40g,r40_release_run.rst,global route of d1fc3b7's flow on r40's tree database (six threads; 12 extra iterations; -23.1 ps after the bounded setup repair; hold +9.5 ps at FF on the estimate; 28 crossing loads over 320 ps on the estimate; adopted by r40 for its detailed routing),d1fc3b7,,,,-23.1,,9.5,0,
r41,r40_release_run.rst,placement of r40's floorplan with the middle of each key-store channel blocked to cells (trial; channel 1 from 6831 cells to 1193; placement repair ended at -88.4 ps against -0.8; stopped in its tree step for memory beside r40's detailed routing; not taken),d1fc3b7 + channel blockage,,,,-88.4,,,,
r40r,r40_release_run.rst,detailed route of release run r40 (global route of d1fc3b7; 0 markers after 3 h 11 min on eight threads at a peak of 41.9 GB; 1012132 um; ECO extraction before repair: setup -58.1 ps at SS on the key-store join; hold -5.6 ps at FF; 262 pins over the slew limit at SS; 194 of them crossing loads whose coupling capacitance decides the miss),d1fc3b7,,,,-58.1,,-5.6,,0
r42,r40_release_run.rst,global route of d1fc3b7's flow on r40's tree database with the crossing nets at double spacing before the global route (trial; 11 extra iterations; usage 22.0% against 18.9%; -23.7 ps after the bounded setup repair; hold +2.3 ps at FF; crossings moved from M7 to M5; not taken: the rule is given after the global route in cf6a51d),d1fc3b7 + NDR,,,,-23.7,,2.3,0,
r40e1,r40_release_run.rst,ECO full reroute of r40's repaired database with the crossing nets at double spacing on M2 to M7 (first pass at 60% after 77 min with 15948 markers against 29 min and 11546 in r40's own routing; stopped; rule dropped),cf6a51d,,,,,,,,
r40e2,r40_release_run.rst,ECO full reroute of r40's repaired database with the crossing nets at double spacing on M5 to M7 (first pass not at 20% after 21 min; stopped; rule dropped in d4aac75),d3f6f64,,,,,,,,
r40x,r40_release_run.rst,ECO full reroute of r40 without the spacing rule (d4aac75; 0 markers after 3 h 6 min on eight threads at 41.7 GB; extracted: setup -117.6 ps at SS on u_table_update.previous_early; hold -6.9 ps at FF; register clock pins 59.4 ps at SS; 228 pins over the slew limit at SS; 193 of them crossing loads),d4aac75,,,,-117.6,,-6.9,,0
r44,r40_release_run.rst,ECO repair of 274c176 (dont-use list set) alone on r40's filled database before its ECO (trial; the same five leaf splits; 12 slew buffers; 540 BUFx2 hold buffers against 497 HB4xp67; 408 setup endpoints to +9.976 ps in the repairer's view; 254 resized; no dont-use cell; not routed),274c176,,,,,,,,
r45,r45_sram_clock_pads.rst,cts (3835287; core skew over every sink 65.7 ps at SS and 42.2 ps at FF on placement parasitics; flip-flops alone 45.2 ps; TNS -66.9 ps after the tree's setup repair),3835287,,,,,-66.9,,,
r46,r45_sram_clock_pads.rst,cts (trial; a BUFx2 ahead of the clock buffer of each SRAM over 30 ps before the flip-flop mean; six pads; core skew 57.7 ps at SS and 34.4 ps at FF on placement parasitics; 4372 hold buffers at the loads against 4053),3835287 + cts_post,,,,,-66.8,,,
r47,r47_release_run.rst,release run of 6a6f992 (scrubber share and offer stage; narrower decision hold; ten SRAM clock pads); global route without overflow; -21.1 ps after the bounded setup repair; detailed routing ended with 0 markers after 1 h 24 min; extracted before the ECO: setup -46.1 ps at SS on the key-store join; hold -5.3 ps at SS and -4.8 ps at FF; 236 pins over the slew limit at SS; core skew over every sink 72.0 ps at SS and 56.6 ps at FF; ECO reroute stopped in its second pass,6a6f992,83141,10547,,-46.1,,-5.3,0,0
r48,mutant_proofs.rst,signoff run --only lock design bench coverage mutants on 90aa778 (all pass; bench 17 of 17; coverage 99.855% of lines and 98.643% of branches; mutants 29 of 30 and 18 of 20),90aa778,,,,,,,,
r50,r50_trial_cts.rst,cts (trial of eba9f91: renewal that gives way and delete hand-over; without the lent bank slot; 83160 cells and 43476.7 um2; eight SRAM clock pads; after the tree's repair -26.2 ps setup at SS and -17.6 ps hold at FF on placement parasitics; 3099 hold buffers at the bound),eba9f91,83160,,,-26.2,,-17.6,,
r52,mutant_proofs.rst,signoff run --only lock design bench coverage mutants on cb8a63b (all pass; bench 17 of 17; coverage 99.862% of lines and 98.624% of branches; mutants 29 of 30 and 19 of 20; survivors upper_share and relocation_wait; make mutant-proofs 3 of 4 settled and fails on advance_even_reset; make mutant-proofs-bad fails on both as it must),cb8a63b,,,,,,,,
r51,r51_release_run.rst,"release run of cb8a63b (every RTL mend on main); global route without overflow; -21.6 ps after the bounded setup repair; detailed routing 0 markers after 1 h 38 min; stopped at the start of its ECO; sign-off on the routed layout: SIGNOFF FAIL (routing failed only on its stale pending row; slack, clocks and electrical open); setup -58.2 ps at SS; hold -4.7 ps at TT and -10.3 ps at FF; 243 slew pins; clock slew 66.0 ps at TT; core skew over every sink 64.7 ps at SS and 49.2 ps at FF",cb8a63b,84765,14220.3,55.1,-58.2,-2172,-10.3,0,0
r53,r51_release_run.rst,"signoff run --only routing slack clocks electrical on r51's build with the pending rows rewritten for r51 (routing passes; slack, clocks and electrical open under their rows); then make signoff-own in r51's build: SLVT 30.31%, skew 64.7/49.2 ps, scan shift and gate-level BIST pass, clock-tree cell drop 1.768% on VDD against 1.67% (fail), four-state could not build (Icarus: reclaim_go used before its declaration); the -bad cases fail as they must",cb8a63b,,,,-58.2,,-10.3,,
r55,r55_walk_spread_writes.rst,"make bench-slots SLOTS_TEST=walk_under_spread_writes and walk_under_writes at SLOTS 4 and 8 on 012915f (spread form: RECLAIMS 0 of 600 one walk after the age step, fails at both sizes; one-flow form: 600 reclaimed, passes)",cb8a63b,,,,,,,,
r54,r54_release_run.rst,"release run of main with the slew margin at global route and the clock-cell move (9d81bd9; RTL of cb8a63b): clkbuf_leaf_57_lookup_clk moved 15 um south; global route without overflow, -232.5 ps after the slew repair with its margin, -29.0 ps after the bounded setup repair; detailed routing 32,113 markers after its first pass (1 h 3 min); stopped in the second pass, no sign-off",cb8a63b,84776,,,-29.0,-1446.7,10.1,0,
r56,r56_bist_early_stop.rst,"make bench, make bench-bist-hold-bad and signoff run --only lock design bench coverage mutants on 5ec1470 (bench: 12 runs pass in 21.08 s, the bist run stops BIST 40 and 140 cycles after RUNBIST by a core and a TAP reset and runs it again; the copy without the bucket-enable clear fails every stop with result 000d; sign-off groups all pass, bench 17 of 17, mutants 29 of 30 and 19 of 20)",cb8a63b,,,,,,,,

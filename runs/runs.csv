run,date,rtl,stage_reached,wns_ns,tns_ns,hold_ns,overflow,drc,std_area_um2,record
r01,2026-12-22,65368ae,synthesis,-2.34,,,,,450364,r01_first_synthesis.rst
r02,2026-12-22,draft,placement,-0.28,-0.93,0.05,,,446585,r02_r04_placement.rst
r03,2026-12-22,draft,placement,-2.13,-447.79,0.05,302136,,,r02_r04_placement.rst
r04,2026-12-22,65368ae,global route (stopped),-6.14,-893.10,0.11,21484,,450364,r02_r04_placement.rst
r05,2026-12-22,a2d84a1,global route (stopped),-2.54,-250.80,0.12,19760,,456000,r05_gain_copy_weight_stage.rst
r06,2026-12-23,a2d84a1,global route,-1.28,-158.67,0.15,552,,456000,r06_strip_widths_trial.rst
r07,2026-12-23,a2d84a1,global route,-1.20,-56.09,0.03,1599,,450400,r07_r13_slab_floorplan.rst
r08,2026-12-23,a2d84a1,global route,,,,1422,,450400,r07_r13_slab_floorplan.rst
r09,2026-12-23,a2d84a1,global route,,,,1869,,450400,r07_r13_slab_floorplan.rst
r10,2026-12-23,a2d84a1,global route (stopped),,,,2808,,450400,r07_r13_slab_floorplan.rst
r11,2026-12-23,draft,global route,,,,4809,,,r07_r13_slab_floorplan.rst
r12,2026-12-23,draft,global route,,,,3585,,,r07_r13_slab_floorplan.rst
r13,2026-12-23,1752d0d,detailed route (trial),-2.60,-241.76,0.06,2748,0,453200,r07_r13_slab_floorplan.rst
r14,2026-12-23,1752d0d,detailed route (trial),-0.39,-5.09,0.05,765,0,453200,r14_local_reset_release.rst
r15,2026-12-23,1752d0d,GDS and whole sign-off,-0.39,-5.09,0.05,410,0,453200,r15_first_full_pass.rst
r16,2026-12-23,draft,GDS,,,,4752,0,458100,r16_r29_tree_and_limits.rst
r17,2026-12-23,draft,GDS,,,,1080,0,458100,r16_r29_tree_and_limits.rst
r18,2026-12-23,1752d0d,GDS,,,,119,0,453200,r16_r29_tree_and_limits.rst
r19,2026-12-23,f70c770,GDS,,,,1948,0,458100,r16_r29_tree_and_limits.rst
r20,2026-12-23,f70c770,GDS,,,,1995,0,458100,r16_r29_tree_and_limits.rst
r21,2026-12-23,f70c770,GDS,,,,1995,0,458100,r16_r29_tree_and_limits.rst
r22,2026-12-23,f70c770,GDS,-0.19,-0.65,0.06,188,0,458100,r16_r29_tree_and_limits.rst
r23,2026-12-23,f70c770,GDS,,,,125,0,458100,r16_r29_tree_and_limits.rst
r24,2026-12-23,f70c770,GDS,-0.19,-0.58,0.05,187,0,458100,r16_r29_tree_and_limits.rst
r25,2026-12-23,f70c770,GDS,,,,160,0,458100,r16_r29_tree_and_limits.rst
r26,2026-12-23,f70c770,GDS,,,,110,0,458100,r16_r29_tree_and_limits.rst
r27,2026-12-23,f70c770,GDS,,,,185,0,458100,r16_r29_tree_and_limits.rst
r28,2026-12-23,f70c770,GDS,,,,252,0,458100,r16_r29_tree_and_limits.rst
r29,2026-12-23,f70c770,GDS and whole sign-off,-0.22,-0.78,0.05,221,0,458100,r16_r29_tree_and_limits.rst
r30,2026-12-23,f70c770,global route,,,,199,,458100,r30_r46_crossing_and_antennas.rst
r31,2026-12-23,f70c770,global route,,,,164,,458100,r30_r46_crossing_and_antennas.rst
r32,2026-12-23,f70c770,global route (four threads),,,,444,,458100,r30_r46_crossing_and_antennas.rst
r33,2026-12-23,f70c770,global route (four threads),,,,368,,458100,r30_r46_crossing_and_antennas.rst
r34,2026-12-23,f70c770,global route,,,,370,,458100,r30_r46_crossing_and_antennas.rst
r35,2026-12-23,f70c770,global route,,,,330,,458100,r30_r46_crossing_and_antennas.rst
r36,2026-12-23,f70c770,global route,,,,564,,458100,r30_r46_crossing_and_antennas.rst
r37,2026-12-23,f70c770,global route,,,,133,,458100,r30_r46_crossing_and_antennas.rst
r38,2026-12-23,f70c770,global route,,,,80,,458100,r30_r46_crossing_and_antennas.rst
r39,2026-12-23,f70c770,global route,,,,191,,458100,r30_r46_crossing_and_antennas.rst
r40,2026-12-23,f70c770,GDS and sign-off slack electrical antenna routing placement,-0.10,-0.66,0.06,51,0,458100,r30_r46_crossing_and_antennas.rst
r41,2026-12-23,f70c770,global route,,,,59,,458100,r30_r46_crossing_and_antennas.rst
r42,2026-12-23,f70c770,GDS (clock tree trial on r40),,,,,,458100,r30_r46_crossing_and_antennas.rst
r43,2026-12-23,f70c770,GDS (clock tree trial on r40),,,,,,458100,r30_r46_crossing_and_antennas.rst
r44,2026-12-23,f70c770,GDS (clock tree trial on r40),,,,,,458100,r30_r46_crossing_and_antennas.rst
r45,2026-12-23,f70c770,GDS (clock tree trial on r40),,,,45,,458100,r30_r46_crossing_and_antennas.rst
r46,2026-12-23,f70c770,GDS and whole sign-off,-0.22,-0.78,0.05,218,,458100,r30_r46_crossing_and_antennas.rst
r46-release,2026-12-23,f70c770,whole sign-off under the release bars (first run FAIL on mutants; second and third SIGNOFF PASS),0.551,0.00,0.111,218,0,458100,r46_release.rst
r47,2026-12-23,f70c770,GDS (r40's floorplan again),0.10,0.00,0.13,51,0,458100,r47_clock_spread.rst
r48,2026-12-23,f70c770,GDS and sign-off slack electrical antenna routing clocks (FAIL: electrical slew),0.359,0.00,0.133,47,0,458100,r47_clock_spread.rst
r49,2026-12-23,f70c770,GDS (routed repair slew margin 35%: no change),0.28,0.00,0.14,47,0,458100,r47_clock_spread.rst
r50,2026-12-23,f70c770,GDS and sign-off slack electrical antenna routing clocks,0.358,0.00,0.140,47,0,458100,r47_clock_spread.rst
eco1-r46,2026-12-23,f70c770+eco1,ECO layout on r46 and whole release sign-off (SIGNOFF PASS),0.463,0.00,0.111,,0,,eco1_layout.rst
eco2-r46,2026-12-23,f70c770+eco2,ECO layout on eco1 and whole release sign-off (SIGNOFF PASS),0.442,0.00,0.107,,0,,eco1_layout.rst
r51-eco1,2026-12-23,f70c770+eco1,ECO layout on rebuilt r50 and sign-off slack frozen (trial),0.281,0.00,0.140,,0,,r51_eco_on_r50.rst
r51-eco2,2026-12-23,f70c770+eco2,ECO layout on r51-eco1 and sign-off slack frozen (trial),0.159,0.00,0.071,,0,,r51_eco_on_r50.rst
r51-base,2026-12-24,f70c770,whole sign-off of rebuilt r50 under the release bars in a work tree (SIGNOFF PASS),0.358,0.00,0.140,47,0,458100,r51_eco_on_r50.rst
r52a,2026-12-24,eco3 draft,ECO layout on eco2: 285 cells against the goal of 150 (dropped),0.063,0.00,0.368,,,,r52_eco3.rst
r52b,2026-12-24,eco3 kept module,ECO patch stopped: register flop kind changed,,,,,,,r52_eco3.rst
r52c,2026-12-24,eco3 kept module,ECO layout 131 cells; sign-off equiv failed on 10 bits (sign-off setup 0.110),0.074,0.00,0.368,,0,,r52_eco3.rst
r52d,2026-12-24,eco3 early compare,ECO layout 140 cells; setup missed after repair,-0.227,-0.53,0.368,,0,,r52_eco3.rst
r52e,2026-12-24,5dc2373,ECO layout 125 cells; sign-off equiv failed on read_offset[0],0.007,0.00,0.368,,0,,r52_eco3.rst
r52f,2026-12-24,5dc2373,ECO layout with every reused pair proved; sign-off setup -0.080 (run stopped),0.038,0.00,0.368,,0,,r52_eco3.rst
r52g,2026-12-24,5dc2373,ECO layout with 0.15 ns setup margin; sign-off setup -0.059,0.151,0.00,0.368,,0,,r52_eco3.rst
r52-eco3,2026-12-24,2fdea0e+eco3,ECO layout on eco2 and whole release sign-off (SIGNOFF PASS),0.186,0.00,0.108,,0,,r52_eco3.rst
r53-base,2026-12-24,18fcec0,release 1.1 run: base rebuilt (DEF equal to r46) and whole release sign-off (SIGNOFF PASS),0.551,0.00,0.111,218,0,458100,r53_release11.rst
r53-eco1,2026-12-24,18fcec0+eco1,release 1.1 run: eco1 rebuilt (DEF equal to 1.0) and whole release sign-off (SIGNOFF PASS),0.463,0.00,0.111,,0,,r53_release11.rst
r53-eco2,2026-12-24,18fcec0+eco2,release 1.1 run: eco2 layout rebuilt (DEF equal to 1.0); sign-off not reached,,,,,,,r53_release11.rst
r53-eco3,2026-12-24,18fcec0+eco3,release 1.1 run: eco3 layout rebuilt (DEF equal to r52); sign-off not reached,,,,,,,r53_release11.rst
r54-base,2026-12-24,289119b,release 1.1 run: base rebuilt (DEF equal to r46) and whole release sign-off (SIGNOFF PASS),0.551,0.00,0.111,218,0,458100,r54_release11.rst
r54-eco1,2026-12-24,289119b+eco1,release 1.1 run: eco1 rebuilt (DEF equal to 1.0) and whole release sign-off (SIGNOFF PASS),0.463,0.00,0.111,,0,,r54_release11.rst
r54-eco2,2026-12-24,289119b+eco2,release 1.1 run: eco2 rebuilt (DEF equal to 1.0) and whole release sign-off (SIGNOFF PASS),0.442,0.00,0.107,,0,,r54_release11.rst
r54-eco3,2026-12-24,289119b+eco3,release 1.1 run: eco3 rebuilt (DEF equal to r52) and whole release sign-off (SIGNOFF PASS),0.186,0.00,0.108,,0,,r54_release11.rst
r55-eco4,2026-12-24,e4de088+eco4,eco4 layout on eco3 timed on sign-off's extraction and whole release sign-off (SIGNOFF PASS),0.010,0.00,0.080,,0,,r55_eco4_eco5.rst
r55-eco5,2026-12-24,e4de088+eco5,eco5 layout on the base timed on sign-off's extraction and whole release sign-off (SIGNOFF PASS),0.376,0.00,0.082,,0,,r55_eco4_eco5.rst
r55-measure,2026-12-24,289119b,base whole release sign-off measured for memory and threads (SIGNOFF PASS; 18.9 GB tree peak),0.551,0.00,0.111,,0,,r55_eco4_eco5.rst
r55-graph,2026-12-25,6cb36a8+eco5,make signoff graph for eco5 alone: layout in place and whole release sign-off (SIGNOFF PASS; 62 min),0.376,0.00,0.082,,0,,r55_eco4_eco5.rst
r55-eco4-gated,2026-12-24,uncommitted trial of eco4 (last pass gated),eco4 trial layout with the reviewed gated change: 176 cells added against 150; stopped before the finish; layout timer only,0.335,0.00,0.132,,,,r55_eco4_eco5.rst
r55-eco4-flowrc,2026-12-24,e4de088+eco4,eco4 layout timed on the flow's extraction with 0.35 ns in hand; sign-off slack run only; superseded,0.172,0.00,0.079,,,,r55_eco4_eco5.rst
r55-eco5-flowrc,2026-12-24,e4de088+eco5,eco5 layout timed on the flow's extraction; sign-off slack run only; superseded,0.376,0.00,0.082,,,,r55_eco4_eco5.rst
r56-rebuild,2026-12-25,7ae5e51,base flow and views (385 s) and the ECO layouts of eco1 to eco5 in their chain rebuilt in an empty build folder; start databases of the ECO trials; no sign-off,,,,,,,r56_eco6_eco7.rst
r56-eco6-trial0,2026-12-25,uncommitted first form+eco6,ECO layout on eco4 whose patch missed the STATUS sink (98 cells); stopped during the layout,,,,,,,r56_eco6_eco7.rst
r56-eco7-trial0,2026-12-25,uncommitted first form+eco7,ECO layout on eco5 whose patch missed the STATUS sink (110 cells); stopped during the layout,,,,,,,r56_eco6_eco7.rst
r56-eco6-trial1,2026-12-25,uncommitted first form+eco6,ECO layout on eco4 with the first form of the change (spare read tests the owed knot; empty-interval read waits on it); repair left -2.248 ns into pair; stopped,-2.248,-5.82,0.080,,,,r56_eco6_eco7.rst
r56-eco7-trial1,2026-12-25,uncommitted first form+eco7,ECO layout on eco5 with the first form of the change; repair left -1.462 ns; stopped,-1.462,-27.28,0.081,,,,r56_eco6_eco7.rst
r56-eco6-trial2,2026-12-25,a5a8548+eco6,ECO layout on eco4 with the final change: 160 cells added against 150; not signed off,-0.002,-0.002,0.080,,,,r56_eco6_eco7.rst
r56-eco7-trial2,2026-12-25,a5a8548+eco7,ECO layout on eco5 with the final change: 160 cells added against 150; not signed off,-0.277,-4.12,0.081,,,,r56_eco6_eco7.rst
r56-eco6-new1,2026-12-25,a5a8548+eco6,new layout by the base's flow; sign-off slack run only; superseded,0.336,0.00,0.119,,,,r56_eco6_eco7.rst
r56-eco7-new1,2026-12-25,a5a8548+eco7,new layout by the base's flow; the placement had inverted two evaluator inputs (power check and equivalence fail); superseded,0.404,0.00,0.119,,,,r56_eco6_eco7.rst
r56-eco6-threads,2026-12-25,a5a8548+eco6,new layout with 6 threads in another build folder; DEF byte-identical to r56-eco6-new1,,,,,,,r56_eco6_eco7.rst
r56-eco7-threads,2026-12-25,a5a8548+eco7,new layout with 6 threads in another build folder; DEF byte-identical to r56-eco7-new1,,,,,,,r56_eco6_eco7.rst
r56-eco6-new2,2026-12-25,a5a8548+eco6,new layout with the placement's netlist edits off; clk spread 0.400 ns; superseded,0.329,0.00,0.127,,,,r56_eco6_eco7.rst
r56-eco7-new2,2026-12-25,a5a8548+eco7,new layout with the placement's netlist edits off; clk spread 0.413 ns; superseded,0.291,0.00,0.106,,,,r56_eco6_eco7.rst
r56-eco6-clocktrial,2026-12-25,a5a8548+eco6,routed clock trees evened out in a copy of r56-eco6-new2 (route stage again); clk spread 0.348 ns; the same settings then made r56-eco6,,,,,,,r56_eco6_eco7.rst
r56-eco7-clocktrial,2026-12-25,a5a8548+eco7,routed clock trees evened out in a copy of r56-eco7-new2 (route stage again); clk spread 0.168 ns; the same settings then made r56-eco7,,,,,,,r56_eco6_eco7.rst
r56-eco6,2026-12-25,a365e87+eco6,new layout with the routed clock trees evened out; make signoff on a clean clone: SIGNOFF PASS; own checks fail the clk spread target (0.348 ns),0.330,0.00,0.118,509,0,,r56_eco6_eco7.rst
r56-eco7,2026-12-25,a365e87+eco7,new layout with the routed clock trees evened out; make signoff on a clean clone: SIGNOFF PASS and every own check passing,0.298,0.00,0.077,250,0,,r56_eco6_eco7.rst
r57-eco6-rebuild,2026-12-26,5a8d158+eco6,new layout rebuilt on a new machine; clk spread 0.348 ns (SRAM clock pins 3.956 to 4.304 ns); superseded,0.330,0.00,0.118,509,0,,r57_sram_clock_pins.rst
r57-eco7-rebuild,2026-12-26,5a8d158+eco7,new layout rebuilt on a new machine (6 threads); clk spread 0.168 ns; DEF byte-identical to r57-eco7,0.298,0.00,0.077,250,0,,r57_sram_clock_pins.rst
r57-eco6-step1,2026-12-26,5a8d158+eco6+step,first version of the SRAM clock pins step (slew bound: the registers' worst alone); six buffers resized; clk spread 0.215 ns; superseded,0.330,0.00,0.118,509,0,,r57_sram_clock_pins.rst
r57-eco6-step2,2026-12-26,5a8d158+eco6+step,the step with the slew bound of each pin's own slew or the registers' worst; four buffers resized; clk spread 0.215 ns; sign-off slack run only; the same layout as r57-eco6,0.330,0.00,0.118,509,0,,r57_sram_clock_pins.rst
r57-eco7-8threads,2026-12-26,5a8d158+eco7+step,eco7 with the step at 8 threads; no change made; DEF byte-identical to r57-eco7-rebuild,,,,250,0,,r57_sram_clock_pins.rst
r57-eco6,2026-12-26,ee1b960+eco6,SRAM clock pins brought within the routed spread (four buffers resized); make signoff on a clean clone: SIGNOFF PASS and every own check passing; clk spread 0.215 ns,0.330,0.00,0.118,509,0,,r57_sram_clock_pins.rst
r57-eco7,2026-12-26,ee1b960+eco7,the SRAM clock pins step changes nothing; make signoff on a clean clone: SIGNOFF PASS and every own check passing; clk spread 0.168 ns,0.298,0.00,0.077,250,0,,r57_sram_clock_pins.rst

run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,utilization_pct
01_synth,2026-12-20,a917913+,synthesis,,,,,,975732,
02_place,2026-12-20,a917913+,detailed placement,-4.67,-291.03,-0.53,,,1078971,50.4
03_place,2026-12-20,50ee670+,detailed placement,-0.95,-40.70,-0.58,,,1047273,49.6
04_place,2026-12-20,87cbb30,detailed placement,-0.24,-2.00,-0.60,,,1044278,49.5
05_ci,2026-12-20,87cbb30,global placement,,,,,,1067990,50.1
06_fence,2026-12-20,87cbb30,global placement (stopped),,,,,,,
07_ci,2026-12-20,87cbb30,global placement,,,,,,1043610,49.5
08_ci,2026-12-20,87cbb30,global placement,,,,,,1043610,49.5
09_place,2026-12-20,f9b6ea2,global placement (stopped by hand),,,,,,,
10_place,2026-12-20,f9b6ea2,detailed placement,-1.45,-69.96,-0.58,,,1050826,49.7
11_place,2026-12-20,f9b6ea2,detailed placement,-0.96,-41.82,-0.59,,,1047152,49.6
12_place,2026-12-20,f9b6ea2,detailed placement,-0.83,-30.29,-0.50,,,1047600,49.6
13_synth,2026-12-20,c7b4b4e,synthesis,,,,,,959008,
14_ci,2026-12-20,c7b4b4e,global placement,,,,,,1044116,49.5
14_place,2026-12-20,c7b4b4e,detailed placement,-0.48,-13.42,-0.61,,,1045183,49.6
15_place,2026-12-20,5057d90,detailed placement,-0.37,-7.83,-0.67,,,1045002,50.0
09_cts,2026-12-20,16dc8af+,global route,-4.25,-241.27,-1.25,0,,1166356,52
16_scan,2026-12-20,025fdce+,detailed placement,-0.43,-9.39,-0.53,,,1209205,53.5
17_groute,2026-12-20,025fdce+,global route + repair,-3.53,-295.64,-1.15,0,,,53
18_cts,2026-12-20,f44c7a5+,global route (trees only),-1.08,-127.03,-0.39,,,,
19_place,2026-12-20,f44c7a5,global route + repair,-2.40,-127.28,-5.74,0,,1207897,49.7
20_synth,2026-12-20,51bc0bc+,synthesis,,,,,,974658,
21_route,2026-12-20,f44c7a5+,detailed route + sign-off without decks,-2.02,-46.01,-1.36,0,0,1327400,52.4
22_signoff,2026-12-20,8d39483,GDS + sign-off in full,-1.03,-83.17,-2.66,0,1075,1341502,52.7
23_trees,2026-12-20,4187a50,detailed route + sign-off timing group,-1.28,-113.5,-0.40,0,,1338457,53
24_eco,2026-12-20,5aa5bec+ae531bf,GDS + ECO + sign-off in full,0.036,0,-0.49,0,0,1357191,53.0
25_trees,2026-12-20,6b0d21e,detailed route + sign-off timing group,-0.75,-3.53,-0.045,0,,,
26_clean,2026-12-20,b14038d,make signoff from a clean checkout: GDS + sign-off in full,-0.017,-0.021,0.044,0,0,1358287,53.07
28_clock_rc,2026-12-20,bd46503 (side branch),GDS; sign-off stopped early,-0.007,-0.007,0.048,0,0,1362148,53.15
27_leaves,2026-12-20,f18fe34,GDS + ECO + sign-off in full,0.240,0,-0.0002,0,0,1362604,53.16
29_two_rounds,2026-12-21,4589a90 + ECO of ac98c2c and 8136f95,GDS; sign-off stopped early,0.218,0,0.043,0,0,,
30_second_round,2026-12-21,0944a97 on run 27's routed database,GDS + sign-off to mutants (stopped),0.240,0,0.006,0,0,,
31_clock_trim,2026-12-21,ee61a42 on run 29's first ECO round,GDS + sign-off in full,0.129,0,0.011,0,0,1358107,53.06
32_third_round,2026-12-21,00bfebc on run 31's database,GDS + sign-off in full (SIGNOFF PASS),0.128,0,0.011,0,0,1358151,53.06
33_clean_signoff,2026-12-21,0f4f7f5,make signoff from a clean checkout (SIGNOFF PASS),0.128,0,0.011,0,0,1358146,53.06
34_fence_eco,2026-12-21,a44811f with run 33's stages to routing,make signoff from the ECO rounds on (SIGNOFF PASS),0.153,0,0.011,0,0,1358102,53.06
35_clean_fence,2026-12-21,2df420c,make signoff from a clean checkout (SIGNOFF PASS),0.124,0,0.012,0,0,1357692,53.05
36_macro_antennas,2026-12-21,88b710a and e9154f3 with run 35's stages to 5_2_repair,make signoff with diodes at the SRAM inputs (SIGNOFF FAIL: one clock pin at 175.9 ps),0.202,0,0.013,0,0,1374027,53.42
37_leaf_drivers,2026-12-22,a406c68 with run 35's stages to 4_place,make signoff with leaf drivers moved and SRAM-input diodes (SIGNOFF FAIL: hold -0.019 ns at two SRAM data inputs; own core skew 0.618 ns),0.162,0,-0.019,0,0,1375186,53.44
38_hold_margin,2026-12-22,509d2cc with run 37's stages to the second ECO round,third ECO round with hold repaired to 0.08 ns (stopped: GRT-0116 congestion in the incremental global route),,,,,,,
39_early_flops,2026-12-22,509d2cc and a trim of early core flops from the second ECO round,stopped by hand in the second ECO round after run 38,,,,,,,
40_last_round,2026-12-22,2ab4730 with run 37's stages to the second ECO round,make signoff from the third ECO round on (SIGNOFF PASS; every own check passes),0.162,0,0.018,0,0,1375596,53.45
41_clean_rerun,2026-12-22,0e74048 (flow of 2ab4730) from an empty build,make signoff from a clean checkout (SIGNOFF PASS; every own check passes; stages byte-identical to run 40),0.162,0,0.018,0,0,1375596,53.45
42_kext_flow,2026-12-22,f9cab4e from an empty build,make signoff (SIGNOFF FAIL: setup -0.196 ns at one engine peak register behind a 32-cell rebuffer chain from the second ECO round; route stage rerun after GRT-0183; own antenna check: one gate at 202.2),-0.196,-0.196,0.047,0,0,1382388,53.60
43_chain_removal,2026-12-22,0ffdbf7 from an empty build,make signoff (SIGNOFF PASS; own checks fail: tck insertion 3.565 ns at the slow corner; IR 2.15% at 1.25 x the vectorless shift load; antenna: one gate at 200.5),0.055,0,0.005,0,0,1376743,53.48
44_tck_grid,2026-12-22,9028d71 from an empty build,make signoff (SIGNOFF PASS; own checks pass but the stricter antenna check: one gate at 200.5),0.205,0,0.005,0,0,1376560,53.47
45_antenna_diodes,2026-12-23,4b070a3 from an empty build,make signoff (SIGNOFF PASS; every own check passes),0.206,0,0.007,0,0,1376700,53.48
46_shift_vcd,2026-12-23,d6c6704 from an empty build,stopped by hand in detailed routing once commit 11e9b96 changed the RTL (a disabled channel starts its window row again); superseded by run 47,,,,,,,
47_window_disable,2026-12-23,bcb51e6 from an empty build (bench of 9c6e3ac taken in before the sign-off run),make signoff (SIGNOFF PASS; every own check passes),0.161,0,0.041,0,0,1377454,53.49
48_clean_rerun,2026-12-23,0480d3a from an empty build,make signoff (SIGNOFF PASS; every own check passes; databases from synthesis to 6_final byte-identical to run 47),0.161,0,0.041,0,0,1377454,53.49
49_ingress_resync,2026-12-23,"flow from an empty build of f6506d0 to the clock tree stage, then a82f66a (same synthesized netlist) to GDS; make signoff at d759f90 on that build, no stage rerun",make signoff (SIGNOFF PASS with the faults check judging seven faults; every own check passes),0.224,0,0.002,0,0,1373622,53.41
50_clean_rebuild,2026-12-23,da3a21d from an empty build,make signoff (SIGNOFF PASS; every own check passes; 6_final.v and 6_final.def byte-identical to run 49),0.224,0,0.002,0,0,1373622,53.41
51_tdo_three_state,2026-12-23,"e6b31c2 from an empty build to the second ECO round, then d75ef4a from the first ECO round on",make signoff (SIGNOFF FAIL: parasitics of one net, hold -0.050 ns in shift and -0.023 ns in func, tck port spread 1.225 ns),0.134,0,-0.050,0,0,1444335,54.99
53_main_rebuild,2026-12-23,c474bba from an empty build,make signoff (SIGNOFF PASS; pads four-state BSDL and pin map checks pass; later own checks not finished when recorded; 6_final.v and 6_final.def byte-identical to run 50),0.224,0,0.002,0,0,1373622,53.41
54_mends_trial,2026-12-24,68fbd38 from an empty build,detailed routing (stopped when later RTL mends landed),0.30,0,,,,,
55_peak_split,2026-12-24,392060b from an empty build,second ECO round (stopped: setup not converging on tb_wr_data to peak),-1.365,-39.986,0.099,,,,
56_mends,2026-12-24,"5f1be2e from an empty build; make signoff again at 75bdfa5 in the same build, no stage redone",make signoff (first at 5f1be2e: SIGNOFF FAIL on gatesim of one bench case reading undefined memory contents; second at 75bdfa5: SIGNOFF PASS; every own check passes),0.182,0,0.023,0,0,1384237,53.65
57_ring,2026-12-25,309086f from an empty build,make signoff (SIGNOFF FAIL on slack alone: hold -0.024 ns in shift at the fast corner on 3 endpoints; every own check passes, the clock check on the extraction of the shift-hold trial),0.173,0,-0.024,0,0,1383847,53.64
58_shift_hold,2026-12-25,"aca3157 on a copy of run 57's build: the new stage 7_shift_hold and the stages after it",make signoff (SIGNOFF PASS; every own check passes),0.173,0,0.049,0,0,1384042,53.64

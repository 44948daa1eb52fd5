run,level,stage reached,WNS ns,TNS ns,worst hold ns,overflow,DRC count,cell area um2,note
synth_slice_64,slice,synthesis,,,,,,,CONTEXTS 64: 9867 cells; about half the planned 22000
synth_slice_128,slice,synthesis,0.005,,,,,2155,CONTEXTS 128: 12065 cells and 5365 registers; setup by the synthesis estimate
synth_csitx,csitx,synthesis,,,,,,,spine 10913 cells with the slices as black boxes
slice_as_found,slice,final,0.022,0.000,0.013,0,0,,insertion 250 to 291 ps at SS; 2882 hold buffers at the tree and 316 at global route
slice_s2,slice,cts,0.029,0.000,0.007,,,,chains reordered by leaf and 5 ps hold margin: 307 hold buffers; tree unchanged at 265 to 296 ps
slice_s1,slice,cts,0.034,0.000,0.007,,,,low-Vt tree buffers: insertion 198 to 237 ps at SS
slice_s4,slice,cts,0.040,0.000,0.007,,,,skew limit of 20 ps: insertion 30 ps later for the same skew; dropped
slice_s3,slice,final,0.051,0.000,0.0075,0,0,5604,low-Vt buffers and ICGx4 gates: insertion 171 to 198 ps at SS; 409 hold buffers
slice_final,slice,final,0.051,0.000,0.010,0,0,5598,make final-slice with the s3 settings on the current netlist: insertion 164 to 195 ps at SS; 455 hold buffers; views from this run
csitx_base1,csitx,global route,,,,1956,,,GRT-0116 in the upper channel (116% at its mouth)
csitx_t1,csitx,global route,,,,1776,,,placement density 0.70: still GRT-0116
csitx_t2,csitx,global route,,,,1426,,,placement density 0.80: still GRT-0116
csitx_t3,csitx,global route,-0.206,,,1913920,,,inclusive region for the band's units: placement broke; dropped
csitx_t5,csitx,global route,,,,1956,,,layer adjustment 0: no change; the router sets its own capacity
csitx_t7,csitx,global route,,,,4540,,,soft blockage over the upper channel: worse; dropped
csitx_t8,csitx,global route,,,,12496,,,soft blockage over the whole upper channel: worse; dropped
csitx_t6,csitx,route,,,,1956,0,,global route allowed to end with overflow: detailed routing clean
csitx_base2,csitx,final,-0.082,-2.098,0.0084,3855,0,46741,flat: 44 ends from u_config_cdc to the four rate controllers miss setup after routing; insertion 322 ps and core skew 43 ps across both levels
csitx_t9,csitx,final,0.045,0.000,0.0092,3773,0,,setup margin 100 ps at the top: flat func setup +45 ps; insertion 319 ps; core skew 39 ps
csitx_final,csitx,final,0.045,0.000,0.0096,3185,0,46740,make final-csitx with the 100 ps margin on the current spine RTL: flat passes func and shift at SS and FF; slice pins 139 to 143 ps; every flop and SRAM 289 to 328 ps; core skew 39 ps; 272 hold buffers
slice_rebudget,slice,final,0.063,0.000,0.009,0,0,,after the one rebudget (143 ps latency, 60 to 70% port budgets): flat setup +62.9 ps; 326 + 130 hold buffers
csitx_rebudget,csitx,final,0.063,0.000,0.009,,0,,after the rebudget and the chain-end fix: flat insertion 328.8 ps, core skew 46.2 ps
eco_1_slice,slice,eco,0.063,0.000,0.009,,0,,nothing to repair
eco_1_csitx,csitx,eco,0.199,0.000,0.0116,,0,,17 slew violations cleared: 38 buffers, 25 resized, 67 nets rerouted
top_ir_before,csitx,signoff,,,,,0,,"static drop VDD 4.81% (33.6 mV at u_slice0) and VSS 1.86% against the top's 2.0%: no bottom VDD bump row, one source point a bump, M7 crossings of the slices' M6 pins 10.8 um apart"
top_ir_after,csitx,eco,,,,,0,,"staggered bump array (40 um a rail, 16 um pads as ten points each), M8 at 10 um a net, M7 at 5.4 um a net over the slices: drop VDD 0.65% (4.55 mV) and VSS 0.88% (6.15 mV); power 90.0 mW; routing and grid pass"
signoff_slice_2,slice,sign-off,0.075,0.000,0.0086,0,0,2790,SIGNOFF PASS with 28 checks; IR drop 0.53%; power 21.4 mW
signoff_csitx_2,csitx,sign-off,0.249,0.000,0.0085,,0,2918,SIGNOFF PASS with 29 checks; IR drop 0.88%; power 90.0 mW; flat setup +62.9 ps
top_route_A,csitx,global route,,,,13937,,,"region for the lower fetch units' registers between the rows; worst gcell 164%; dropped"
top_route_D,csitx,global route,,,,36409,,,"regions holding whole units; placer sets regions apart, wire length 1.4 times; dropped"
top_route_F,csitx,global route,,,,2818,,,"segment port at the north end of the spine-facing edge; worst gcell 122%; dropped"
top_route_I,csitx,global route,,,,473,,,"segment port on the slice's north edge; worst gcell 110%"
top_route_N,csitx,global route,,,,0,,,"I with the upper row mirrored about x: all segment ports face the channel between the rows; channel 10.008 um, corrected"
top_route_P1,csitx,global route,,,,2,,,"N with channels at most 10 um, density 0.65; edges over the adjusted capacity keep free tracks"
top_route_V,csitx,global route,,,,2183,,,"segment port back on the spine-facing edge with the upper row mirrored; merge stays up the channel; dropped"
top_29b0054,csitx,eco,0.1995,0.000,0.0052,0,0,2726,"clock pins at the slices' north end: 0 overflow at the first and last global route; slice pins reached at 112.6 to 112.9 ps; flat setup +29.3 ps"
signoff_slice_3,slice,sign-off,0.0475,0.000,0.0084,0,0,2771,SIGNOFF PASS with 28 checks; IR drop 0.39%; power 21.4 mW
signoff_csitx_3,csitx,sign-off,0.2077,0.000,0.0038,0,0,2726,SIGNOFF PASS with 29 checks; IR drop 0.88%; power 89.6 mW; flat setup +29.3 ps
release_slice,slice,sign-off,0.0475,0.000,0.0084,0,0,2771,"--release at 0bebda3: SIGNOFF PASS with 29 checks, record 16 of 16"
release_csitx,csitx,sign-off,0.2077,0.000,0.0038,0,0,2726,"--release at 0bebda3: SIGNOFF PASS with 30 checks, record 18 of 18"
make_signoff_2,both,sign-off,0.0293,0.000,0.0045,0,0,,"fresh clone of 0bebda3: 10 passed, 0 failed in 43.7 min; flat figures as the build"
eco_1_1,csitx,ECO,0.1678,0.000,0.0048,0,0,,"release 1.1 on the routed top of 1.0: 17 registers and 311 cells added, 129 removed, 36 repair buffers; flow timing"
record_csitx_1_1,csitx,sign-off,0.1797,0.000,0.0038,0,0,2750,"--record on the sources of 0eb71e4, which committed its figures: all checks but frozen (exception list), which then passed alone"
release_slice_1_1,slice,sign-off,0.0475,0.000,0.0084,0,0,2771,"--release, release 1.0's slice from make base: SIGNOFF PASS with 29 checks, record 16 of 16"
release_csitx_1_1,csitx,sign-off,0.1797,0.000,0.0038,0,0,2750,"--release at 0eb71e4: SIGNOFF PASS with 31 checks, record 18 of 18"
make_signoff_3,both,sign-off,0.0293,0.000,0.0041,0,0,,"fresh clone of 0eb71e4 (release 1.1): 13 passed, 0 failed in 48.8 min; figures as the README"
eco_1_2,csitx,ECO,0.1374,0.000,0.0048,0,0,,"release 1.2 on the routed top of 1.1: 6 registers and 268 cells added, 96 removed, 528 spare and tie cells, 38 repair cells; flow timing"
record_csitx_1_2,csitx,sign-off,0.1505,0.000,0.0038,0,0,2815,"--record on release 1.2's sources: SIGNOFF PASS with 30 checks, 16 figures written"
release_slice_1_2,slice,sign-off,0.0475,0.000,0.0084,0,0,2771,"--release for release 1.2, release 1.0's slice from make base: SIGNOFF PASS with 29 checks"
release_csitx_1_2,csitx,sign-off,0.1505,0.000,0.0038,0,0,2815,"--release for release 1.2: SIGNOFF PASS with 31 checks, record 18 of 18"
make_signoff_4,both,sign-off,0.0293,0.000,0.0041,0,0,,"fresh clone of 8e4aa14 (release 1.2): 16 passed, 0 failed in 58.4 min; figures as the README"
eco_slice_1_3,slice,ECO,0.0402,0.000,0.0123,0,0,,"release 1.3 on the routed slice of 1.0: 4 SRAM clock gates, 4 leaf buffers removed, 336 spare and tie cells, 239 hold cells; flow timing"
record_slice_1_3,slice,sign-off,0.0463,0.000,0.0112,0,0,2820,"--record on release 1.3's slice (test enables from an existing gate): SIGNOFF PASS with 29 checks, 14 figures written; power 12.855 mW"
record_csitx_1_3,csitx,sign-off,0.1505,0.000,0.0038,0,0,2815,"--record on release 1.3: SIGNOFF PASS with 29 checks, 16 figures written; power 55.445 mW with four slices of 12.855 mW"
release_slice_1_3,slice,sign-off,0.0463,0.000,0.0112,0,0,2820,"--release for release 1.3: SIGNOFF PASS with 30 checks, record 16 of 16"
release_csitx_1_3,csitx,sign-off,0.1505,0.000,0.0038,0,0,2815,"--release for release 1.3: SIGNOFF PASS with 30 checks, record 18 of 18; power 55.445 mW"
make_signoff_5,both,sign-off,0.0281,0.000,0.0041,0,0,,"fresh clone of b6f4de9 (release 1.3): 17 passed, 0 failed in 78.6 min; figures as the README"
compact_A_slice,slice,ECO,0.0327,0.000,0.0076,0,0,,"compact trial A: slice 66.96 x 134.19 um with the released SRAM arrangement; flow timing; scan_out[0] without a port buffer"
compact_A_csitx,csitx,ECO,0.1856,0.000,0.0083,9,0,,"compact trial A: band 31 um, 30 congestion rounds; 9 edges over at the first global route; flat setup -3.8 ps"
compact_B_csitx,csitx,global route,,,,44,,,"compact trial B: A with a 40% partial blockage 8 um each side of the crossing in the row channel; dropped"
compact_C_csitx,csitx,global route,,,,31,,,"compact trial C: A at placement density 0.70; dropped"
compact_D_csitx,csitx,global route,,,,2,,,"compact trial D: band 28 um, 60 rounds, scan-out port buffers; 3 edges at the end of the stage"
compact_E_csitx,csitx,detailed route,,,,0,0,,"compact trial E: D with one M6 pair centred in the row channel; 2 edges at the end of the stage"
compact_F_csitx,csitx,detailed route,,,,15,0,,"compact trial F: E with the slice's setup margin, hold floor and own constraints; 17 edges at the end of the stage"
compact_G_slice,slice,ECO,0.0626,0.000,0.0118,0,0,,"compact released slice: 40 ps setup margin, 9 ps hold floor, slice_compact.sdc; flow timing"
compact_G_csitx,csitx,ECO,0.2396,0.000,0.0057,4,0,,"compact released top: M7 reserve a tenth; 1 edge at the end of the stage; flat setup +62.2 ps, hold +7.3 ps func and +5.3 ps shift at fast"
compact_H_csitx,csitx,ECO,0.2043,0.000,0.0101,5,0,,"compact released top: reset bypasses rebuilt as AO22, 12 seg_step nets padded in the ECO stage; 3 edges at the end of the global-route stage; flat setup +62.2 ps, hold +10.1 ps at fast in both modes"
record_slice_compact,slice,sign-off,0.0703,0.000,0.0115,0,0,2831,"--record on the compact slice: SIGNOFF PASS with 28 checks, 14 figures written; power 12.823 mW, IR 0.47%"
record_csitx_compact,csitx,sign-off,0.2110,0.000,0.0098,0,0,2840,"--record on the compact top: 28 passed, levels failed (the slice's GDS had been merged again since its run), 16 figures written; IR 0.68%"
record_csitx_compact_2,csitx,sign-off,0.2110,0.000,0.0098,0,0,2840,"--record on the compact top after the slice's release run: SIGNOFF PASS with 29 checks, 16 figures written; power 55.300 mW with four slices of 12.823 mW, IR 0.74%"
release_slice_compact,slice,sign-off,0.0703,0.000,0.0115,0,0,2831,"--release for release 2.0: SIGNOFF PASS with 29 checks, record 16 of 16"
release_csitx_compact,csitx,sign-off,0.2110,0.000,0.0098,0,0,2840,"--release for release 2.0: SIGNOFF PASS with 30 checks, record 18 of 18, levels 1 of 1; power 55.300 mW"
make_signoff_compact,both,sign-off,0.0622,0.000,0.0101,5,0,,"fresh clone of 32ab6f1 (inputs of release 2.0): 16 passed, 1 failed (the top's stale power record at that commit) in 104.3 min; DEFs and figures as the README"
r21_slice_layout,slice,ECO,0.0704,0.000,0.0100,0,0,2962,"release 2.1 slice in the compact configuration, THREADS=8: first global route 559 edges over, 0 at the end, tightest gcell 90%; ECO rounds had nothing to repair; flat setup +70.4 ps, hold +28.2/+10.0 ps; routed utilization 68.0%"
record_slice_2_1,slice,sign-off,0.0758,0.000,0.0091,0,0,2962,"--record on release 2.1's slice: SIGNOFF PASS with 28 checks, 14 figures written; power 10.181 mW (goal 11.3), IR check passed"
record_csitx_2_1,csitx,sign-off,0.2110,0.000,0.0098,0,0,2840,"--record on release 2.1's top (release 2.0's routed top with the new slice's views): SIGNOFF PASS with 29 checks, 16 figures written; power 44.737 mW (goal 49.2)"
release_slice_2_1,slice,sign-off,0.0758,0.000,0.0091,0,0,2962,"--release for release 2.1: SIGNOFF PASS with 29 checks, record 16 of 16"
release_csitx_2_1,csitx,sign-off,0.2110,0.000,0.0098,0,0,2840,"--release for release 2.1: SIGNOFF PASS with 30 checks, record 18 of 18, levels 1 of 1; power 44.737 mW"
ci_release_2_1,all,CI,,,,,,,"fresh clone of 2a579b6 (release 2.1) with an empty environment and HOME: .ci/run, 20 passed, 0 failed, 886 s"
make_signoff_2_1,both,sign-off,0.0704,0.000,0.0100,0,0,,"fresh clone of 2a579b6 (release 2.1), make signoff-2-1 THREADS=6 SIGNOFF_ARGS=--release: 23 passed, 0 failed in 112.5 min; DEFs and GDS byte for byte the release build's; figures as the README"
bypass_place_2_2,csitx,placement,,,,,,,"release 2.2's top synthesized afresh and placed without the bypass rebuild: sign-off crossings 15 of 15; release 2.1's RTL the same way: 14 of 15, fails on rst_core_n"
flop_characterize_2_2,cells,characterization,,,,,,,"DFFASRHQNx1 and SDFHx1 in ngspice with the kit's models, 42 min at 6 threads: RESETN needs 106.1 ps at SS 100 C; tau 21.6 ps at SS 100 C, 36.4 ps at SS 0 C, 53.9 ps at SS -40 C"
mtbf_2_2,csitx,MTBF,,,,,,,"30 synchronizers on the routed top: block MTBF 8,060 years at SS 100 C, 2.7e-4 years at SS 0 C, 1.4e-7 years at SS -40 C (100 C timing)"
ratesum_proof_2_2,slice,proof,,,,,,,"running length sum against release 2.0's by k-induction (read lemma 180 s, ports 9 s), last step argued; planted copy fails in 14 s"
record_slice_2_2,slice,sign-off,0.0758,0.000,0.0091,0,0,2962,"--record on release 2.2's slice (release 2.1's routed slice): SIGNOFF PASS with 28 checks, 14 figures written; figures equal release 2.1's"
record_csitx_2_2,csitx,sign-off,0.2110,0.000,0.0098,0,0,2840,"--record on release 2.2's top (release 2.1's routed top): SIGNOFF PASS with 29 checks, 16 figures written; mutants 28 of 30 (27 in release 2.1)"
ci_release_2_2,all,CI,,,,,,,"fresh clone of bc9fc93 (release 2.2) with an empty environment and HOME: .ci/run, 25 passed, 0 failed, 850 s, beside a sign-off run"
make_signoff_2_2,both,sign-off,0.0704,0.000,0.0100,0,0,,"fresh clone of bc9fc93 (release 2.2), make signoff-2-2 THREADS=6 SIGNOFF_ARGS=--release: 32 passed, 0 failed in 86.2 min; DEFs and GDS byte for byte the release build's; figures as the README"
ci_release_2_2_records,all,CI,,,,,,,"fresh clone of 86efabb (inputs of release 2.2) with an empty environment and HOME: .ci/run, 25 passed, 0 failed, 487 s, beside a sign-off run"
eco_2_3,csitx,ECO,,,,0,0,,"release 2.3's functional ECO on release 2.1's routed top: 54 registers, 275 cells added, 108 removed, 701 nets routed with no violation; setup +188.6 ps slow, hold +11.1 ps fast in the ECO stage, nothing to repair; LEF equals release 2.1's; netlist proved equal to release 2.3's RTL in 4.7 s without hints (exit 2 after 351 s with hints)"
bench_2_3,csitx,bench,,,,,,,"release 2.3's twelve runs in the sign-off command: 17 of 17 items; on release 2.2's RTL exactly frames+commit_handshake and regs+dropped_lines fail (15 of 17)"
flat_2_3,both,flat timing,0.0704,0.000,0.0100,,,,"release 2.3: setup +70.4 ps, hold func/shift +34.2/+10.0 ps; insertion clk_core 344.8/214.8, clk_ppi 87.9/53.3, clk_reg 94.0/55.2 ps (slow/fast); skew 25.9/18.2 ps"
mtbf_2_3,csitx,MTBF,,,,,,,"30 synchronizers on release 2.3's routed top: block MTBF 8,084 years at SS 100 C, 2.7e-4 years at SS 0 C, 1.4e-7 years at SS -40 C (100 C timing)"
record_slice_2_3,slice,sign-off,0.0758,0.000,0.0091,0,0,2962,"--record on release 2.3's slice (release 2.1's routed slice): SIGNOFF PASS with 28 checks, 14 figures written; figures equal release 2.2's; mutants 28 of 30 and 19 of 20"
record_csitx_2_3,csitx,sign-off,0.1922,0.000,0.0100,0,0,2849,"--record on release 2.3's top (the ECO of release 2.1's routed top): SIGNOFF PASS with 29 checks, 16 figures written; mutants 28 of 30 and 19 of 20; power 44.739 mW"
ci_release_2_3_sources,all,CI,,,,,,,"fresh clone of 401c5c4 (release 2.3's sources and targets) with an empty environment and HOME: .ci/run, 25 passed, 0 failed, 529 s, beside a sign-off run"
make_signoff_2_3,both,sign-off,0.0704,0.000,0.0100,0,0,,"fresh clone of f582c3d (release 2.3), make signoff-2-3 THREADS=6 SIGNOFF_ARGS=--release: 25 passed, 0 failed in 90.7 min; SIGNOFF PASS slice_2_3 (28) and csitx_2_3 (29); top DEF and GDS byte for byte the release build's; figures as the README"
ci_release_2_3_records,all,CI,,,,,,,"fresh clone of ed15650 (release 2.3 with its records) with an empty environment and HOME: .ci/run, 25 passed, 0 failed, 540 s"

run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
lanes_4,tianguis_ndp,synthesis,0.005,0,,,,11164.8,NUM_LANES 4: 65785 cells over both levels; chosen
lanes_8,tianguis_ndp,synthesis,0.001,0,,,,12773.1,NUM_LANES 8: 74486 cells over both levels
lanes_16,tianguis_ndp,synthesis,-0.007,,,,,16004.5,NUM_LANES 16: 92586 cells over both levels
place_1,ndp_rdlane,detail_place,0.354,0,-0.000,0.097,,1114,ideal clocks; hold by scan_in[1]; early sign-off PARTIAL
place_1,tianguis_ndp,detail_place,0.109,0,0.009,0.100,,16726,NUM_LANES 4; ideal clocks; early sign-off PARTIAL
route_1,ndp_rdlane,timing_repair,0.326,0,-0.060,,,1148,capture region of 6 rows full: 407 hold buffers and no room for more; ECO legalization failed
route_2,ndp_rdlane,fill,0.334,0,0.014,0,0,1160,capture region 12 rows and delay cells for hold; fill stopped on missing SLVT fillers
route_3,ndp_rdlane,gds,0.334,0,0.014,0,0,1160,first GDS; figures at global route; routed figures were not annotated with the extraction
route_3,tianguis_ndp,gds,0.102,0,0.010,0,0,,figures at global route; 16043 tracks over at the first route and 0 at the end; lane views without wires
route_4,ndp_rdlane,gds,0.349,0,0.012,0,0,1160,extraction annotated; port buffers; scan port budgets at the mean arrival
route_4,tianguis_ndp,gds,0.057,0,0.005,0,0,,routed lane views; rclk reaches the lane pins 75 to 89 ps after the top's pins at SS
route_5,tianguis_ndp,gds,0.037,0,0.009,0,0,,SLVT clock multiplexers and no root buffer ahead of them: rclk at the lane pins 34 to 42 ps at SS
route_6,tianguis_ndp,detail_route,0.040,0,0.009,0,697,,new RTL; 697 violations left on M4 at the pin edge of the mirrored psum slices 3 and 7
route_7,tianguis_ndp,gds,0.063,0,0.008,0,0,17478,SRAM pin stubs midway between M5 tracks; routed clean
signoff_1,ndp_rdlane,signoff,,,,,,,route_3: failed structure crossings electrical sdc slack bench gatesim mutants record
signoff_3,ndp_rdlane,signoff,0.359,0,0.011,0,0,1150,route_4: 24 passed; failed gatesim mutants record
signoff_1,tianguis_ndp,signoff,-1.280,,-0.028,0,0,10325,route_7: 22 passed; failed crossings slack clocks sdc ir mutants levels record
route_8,tianguis_ndp,gds,0.153,0,0.010,0,0,17501,new RTL; shift-mode reset and lane input constraints; SRAM leaf buffers; M5 straps 1.8 um apart
signoff_only,tianguis_ndp,signoff,0.159,0,0.010,0,0,,route_8 slack clocks sdc ir electrical routing: all pass but electrical (clock gate test enable slew); IR 1.77%
route_9,ndp_rdlane,gds,0.350,0,0.012,0,0,1165,new RTL; GDS written without time stamps
signoff_5,ndp_rdlane,signoff,0.360,0,0.012,0,0,1155,route_9: SIGNOFF PASS; recorded
route_9,tianguis_ndp,gds,0.052,0,0.009,0,0,17448,new RTL; test_mode lifted from case analysis in repair
signoff_2,tianguis_ndp,signoff,0.065,,-0.011,0,0,10295,route_9: 24 passed; failed crossings (configuration) electrical slack (shift hold at scan_out[6]) levels; mutants open; recorded
route_10,tianguis_ndp,gds,0.077,0,0.011,0,0,,new RTL; repair keeps 10% of slew limits; shift-mode delay cells on scan_out[4] and scan_out[6]
signoff_6,ndp_rdlane,signoff,0.360,0,0.012,0,0,1155,route_9 lane on the RTL of route_10: SIGNOFF PASS
signoff_only,tianguis_ndp,signoff,,,,,,,route_10 slack electrical crossings: slack and crossings pass; electrical fails on the clock gates' test enable (31 pins, 0.439 ns)
route_11,tianguis_ndp,gds,0.164,0,0.008,0,0,10546,RTL at freeze; test-enable tree repaired after global route with its hold lifted
signoff_7,tianguis_ndp,signoff,0.164,0,0.008,0,0,10546,route_11 whole run: 24 passed; electrical's items all pass but the check failed on a pending row with nothing under it; bench and gatesim fail only on the refresh-window guard run (random seed 9) so coverage and mutants cannot judge; recorded
route_12,ndp_rdlane,gds,0.350,0,0.012,0,0,1155,lane rebuilt with the fixed outline; DEF and netlist identical to route_9
route_12,tianguis_ndp,gds,0.105,0,0.011,185,0,10571,refresh-guard RTL (71147a8); global route left 185 edges one track over, detailed route clean
signoff_8,tianguis_ndp,signoff,0.118,0,0.011,,0,10571,route_12 whole run: 28 passed; levels failed only because the lane's own run was not yet in place (passes in --only levels after signoff_9); recorded
signoff_9,ndp_rdlane,signoff,0.360,0,0.012,,0,1155,route_12 lane: SIGNOFF PASS; recorded
place_13,tianguis_ndp,placement,,,,,,,third psum column mirrored: floorplan check fails the second column (5743 against 4878 um); runs/psum_columns.rst
release_0,tianguis_ndp,route,,,,,6,,make signoff at c2cf6db stopped in detailed routing: 6 M4 violations at the pins of two psum macros moved 10 um against the straps; runs/psum_columns.rst
route_14,tianguis_ndp,gds,0.107,0,0.011,,0,,psum columns moved 10.8 um (e731d84): routed clean, floorplan check 59 items; runs/psum_columns.rst
bench_chain_1,tianguis_ndp,bench,,,,,,,first chained run list: 7 of 17 bench items fail on bench state left by the test before; verification plan, section Runs
bench_chain_2,tianguis_ndp,bench,,,,,,,chains start after a bench reset: refresh_guard then refresh_skip and the directed chain still fail, split and reordered; 12 runs pass
release_1,ndp_rdlane,signoff,0.360,0,0.012,0,0,1155,make signoff from a clean checkout of e731d84: SIGNOFF PASS; lane layout identical to route_9
release_1,tianguis_ndp,signoff,0.115,0,0.011,107,0,10627,make signoff from a clean checkout of e731d84: SIGNOFF PASS, every own check passes; global route left 107 edges one track over, detailed route clean; recorded
release_2,ndp_rdlane,signoff,0.360,0,0.012,0,0,1155,make signoff from a clean checkout of b6e239b: SIGNOFF PASS; mutants 100% / 95% with capture_mode
release_2,tianguis_ndp,signoff,0.115,0,0.011,107,0,10627,make signoff from a clean checkout of b6e239b: SIGNOFF PASS, every own check passes; layout identical to release_1
unit_counts_1,tianguis_ndp,synthesis,,,,,,,make unit-counts on the RTL of 83ddda4 (the release RTL): 60657 cells and 13978 flip-flops with the units kept; table in the specification
views_1,tianguis_ndp,views,,,,,,,views of release_2 retimed in sta with sign-off's extraction: top's slow Liberty within 0.4 ps of release_2's flat figures (was -50.8 ps); runs/liberty_views.rst
route_15,tianguis_ndp,signoff,0.059,0,0.005,,,,top rebuilt on the retimed lane views with the lane's derate set to 1.0: sign-off sdc fails (derate under 5% on ndp_rdlane); taken back
route_16,tianguis_ndp,signoff,0.144,0,0.007,,,,top rebuilt on the retimed lane views: sign-off slack passes; flat shift-mode hold at FF -3.3 ps at snp_cmd[7]
route_17,tianguis_ndp,signoff,0.144,0,0.016,,,,ECO stage run again in shift mode with 15 ps of hold margin (4178 nets rerouted): flat shift FF hold +8.1 ps
libcheck_1,both,handoff,,,,,,,new Liberty check on the release 1.0 package: all six level and corner comparisons fail (top SS +50.8 ps at res_data[3])
libcheck_2,both,handoff,,,,,,,new check on route_17: top passes at every corner; lane setup 45.4 ps optimistic (the sweep left data inputs at 0 ps)
route_18,tianguis_ndp,signoff,0.149,0,0.015,,,,top rebuilt after the sweep fix (a09522c): flat hold +14.1 ps; layout equal to release_3
libcheck_3,both,handoff,,,,,,,check on route_18: lane outputs read at the net's whole capacitance 15.8 ps optimistic, lane insertion +2.4 ps
libcheck_4,both,handoff,,,,,,,check with the top timed on the lane's Liberty for lane outputs and clock pins: top passes at SS TT FF within 0.4 ps; lane 29 earliest outputs up to 7.5 ps late at SS; pending
bench_chk_1,tianguis_ndp,bench,,,,,,,sign-off bench on the new chain start: host1n then cancel fails (host could not close its rows); random traffic stopped first
bench_chk_2,tianguis_ndp,bench,,,,,,,sign-off bench after that fix: 18 of 18 items pass in Verilator
record_3,tianguis_ndp,signoff,0.149,0,0.015,0,0,10684,signoff --record of the top on a clean checkout of e2e65be: SIGNOFF PASS 29 passed; runs/signoff.csv renewed
release_3,ndp_rdlane,signoff,0.360,0,0.012,0,0,1155,make signoff SIGNOFF_FLAGS=--release from a clean checkout of 31a7513: SIGNOFF PASS 28 passed with the release bars; lane layout that of release_2
release_3,tianguis_ndp,signoff,0.149,0,0.015,0,0,10684,make signoff SIGNOFF_FLAGS=--release from a clean checkout of 31a7513: SIGNOFF PASS 30 passed with the release bars, every own check passes (4 of 4), 45 minutes; runs/release_3.rst
function_eco_1,tianguis_ndp,function_eco,0.140,0,0.016,0,0,,functional ECO on the routed top of release 1.1 (flow timing): 5 cells added with every other cell locked, 284 fillers taken out and the gaps filled, 13 nets routed again with 0 violations; the changed endpoints claim_q seq +225.3/+244.5 ps setup, +68.1/+63.3 ps hold; runs/function_eco.rst
eco_logic_1,tianguis_ndp,signoff,,,,,,,signoff --only logic on the ECO layout: equiv and rtl pass against the changed RTL; frozen failed only on an except entry (FILLER_*) that matched no change, which was then taken out
eco_equiv_1,tianguis_ndp,equivalence,,,,,,,the equivalence checker on the routed netlist after the ECO against the changed RTL: undecided after 12 minutes (no register relation found); not kept, sign-off's equiv and rtl stand
record_4,tianguis_ndp,signoff,0.149,0,0.015,0,0,10685,signoff --record of the top with the functional ECO on 0531187: 29 passed, frozen 5 cells added 0 removed 0 moved 13 nets; levels failed only because the lane's report predates the RTL change; runs/signoff.csv renewed
release_4_try1,tianguis_ndp,signoff,,,,,,,make signoff SIGNOFF_FLAGS=--release on acff0db: stopped after 4 minutes, but its sign-off went on in the background; top failed size/equiv/gatesim/record for a missing eco/synth.v (no rule built it; fixed in 3b8aaee)
release_4_try2,tianguis_ndp,signoff,,,,,,,make signoff SIGNOFF_FLAGS=--release on b07158d: lane SIGNOFF PASS; top SIGNOFF ERROR since the stray run had written into its sign-off folder
release_4,ndp_rdlane,signoff,0.360,0,0.012,0,0,1155,make signoff SIGNOFF_FLAGS=--release from a clean checkout of 3b8aaee: SIGNOFF PASS 28 passed with the release bars; final DEF the same file as release_3's
release_4,tianguis_ndp,signoff,0.149,0,0.015,0,0,10685,make signoff SIGNOFF_FLAGS=--release from a clean checkout of 3b8aaee: SIGNOFF PASS 31 passed with the release bars (frozen: 5 cells added 0 moved 13 nets), own checks 4 of 4, 34 minutes; release base DEF equals release_3's; runs/release_4.rst
libcheck_5,tianguis_ndp,handoff,,,,,,,make -j3 handoff-libcheck on the release_4 package: top PASS at SS/TT/FF (+0.3/+0.2/+0.1 ps, insertion 0.0); lane FAIL 29/22/11 arcs (+7.5/+4.6/+3.2 ps), as in release_3; 17 minutes
bench_eco_1,tianguis_ndp,bench,,,,,,,changed RTL in the simulator: sweep_refresh passes at seeds 1 to 10 and 23, both chains pass; bench-bad 4 of 4 bad inputs fail (sweep_refresh on the release RTL ends BENCH FAIL); runs/function_eco.rst
equiv_release_1,tianguis_ndp,equivalence,,,,,,,make equiv: stitched netlist against the release RTL (patch taken back) proved equivalent in 4 minutes
refactor_1,both,layout,,,,,,,shared routing procedures (flow/reroute.tcl): stages 11 12 15 of both levels ran again; every database byte-identical
refactor_2,both,layout,,,,,,,kit views read through flow/kit.tcl: both levels from the floorplan and the lane views ran again; every database and view byte-identical; flat timing func fast passes; the Liberty check's fast-corner figure files on the release_3 package identical
ci_acff0db,both,ci,,,,,,,bash .ci/run in a clean clone with an empty HOME on acff0db: 10 of 10 steps pass, 11 minutes
ci_cdd6d55,both,ci,,,,,,,bash .ci/run in a clean clone with an empty HOME on cdd6d55: 10 of 10 steps pass, 8 minutes
refactor_3,tianguis_ndp,layout,,,,,,,clean-up b5078fd: stage 15 byte-identical, bench-bad 4 of 4 fail, Liberty comparison logs on the release_4 package identical, handoff-libcheck-bad fails every bad input
ci_316b0f5,both,ci,,,,,,,bash .ci/run in a clean clone with an empty HOME on 316b0f5 (after the clean-up b5078fd): 10 of 10 steps pass, 9 minutes
tree_1,ndp_rdlane,clock_tree,,,,,,,gated storage; one BUFx24 root at the pin and each entry's gate at the centre of its leaves (ICGx4 then ICGx8DC): storage 121 to 128 ps at SS on placement wires; root net 27 ps of wire; runs/lane_tree.rst
tree_1b,ndp_rdlane,clock_tree,,,,,,,gates beside the root and 8 leaves of 20 each: storage 107 to 143 ps at SS on placement wires; taken back
tree_2,ndp_rdlane,gds,0.350,0,0.010,0,0,,one root with BUFx8 branches for capture and pointers: storage 116 to 121 and capture 123 to 126 ps at SS routed (lane alone); about 159 ps from the top's pin
tree_3,ndp_rdlane,gds,0.350,0,,0,0,,two BUFx24 roots: storage 108 to 113 ps at SS routed (lane alone); 145.4 ps from the top's pin in route_19
tree_4,ndp_rdlane,gds,0.350,0,,0,0,,BUFx16f roots and a BUFx8 pointer branch: storage 103 to 110 ps at SS routed (lane alone); chosen
tree_5,ndp_rdlane,gds,0.350,0,0.013,0,0,,capture leaves on a root without branch: capture 73 to 84 ps but 41 ps of skew and 43 hold cells on capture-to-storage inverters; taken back
tree_6a,ndp_rdlane,gds,0.350,0,0.010,0,0,,tree_4 with the 82 ps PHY minimum, chain stitched by place: 1116 hold cells on storage scan inputs; runs/lane_tree.rst
tree_6,ndp_rdlane,gds,0.350,0,0.008,0,0,956,chain stitched by subtree (2 hold cells on storage scan inputs) and PHY hold recovery in the ECO stage (217 cells taken out and 33 made smaller): 157 hold-delay cells on the PHY inputs; runs/phy_hold.rst
route_19,tianguis_ndp,gds,0.025,0,0.018,0,0,,top laid out anew on the tree_3 lane: rclk 145.4 and 144.4 ps at SS; core_clk worst setup 73 ps; PHY budget 92.1 ps at FF (lane 1)
route_20,tianguis_ndp,gds,0.055,0,0.018,0,0,,top on the tree_6 lane: rclk 139.1 and 141.0 ps at SS, skew 12.8 ps; shift-mode gap 136.0 / 111.8 / 99.2 ps; PHY budget 95.9 ps at FF
record_5,ndp_rdlane,signoff,0.358,0,0.007,0,0,956,make signoff SIGNOFF_FLAGS=--record on 98913fc: SIGNOFF PASS 27 passed; power 1.646 mW
record_5,tianguis_ndp,signoff,0.069,0,0.017,0,0,10704,make signoff SIGNOFF_FLAGS=--record on 98913fc: SIGNOFF FAIL electrical: hold10477/Y (HB1 on two psum macros' write address) 382.7 ps of slew against 320
route_21,tianguis_ndp,eco,0.055,0,0.008,,,,ECO stage with electrical repair after its hold repair (scratch copy of route_20): the HB1 resized, slew clean, func hold 10.1 to 8.4 ps before the shift-mode pass
ci_624f675,both,ci,,,,,,,bash .ci/run in a clean clone with an empty HOME on 624f675: 11 of 11 steps pass, 8.7 minutes
record_6,ndp_rdlane,signoff,0.358,0,0.007,0,0,956,make signoff SIGNOFF_FLAGS=--record on c478be4: SIGNOFF PASS 27 passed; power 1.646 mW; lane layout that of tree_6
record_6,tianguis_ndp,signoff,0.069,0,0.016,0,0,10704,make signoff SIGNOFF_FLAGS=--record on c478be4: SIGNOFF PASS 29 passed; own checks 4 of 4; rclk 140.1 / 141.6 ps at SS; runs/signoff.csv renewed
release_5_try1,ndp_rdlane,signoff,,,,,,,make signoff SIGNOFF_FLAGS=--release on 769d3c3 in a clone outside the folder of the locked files: lane SIGNOFF PASS 27 with lock not applicable; stopped and started again beside the checkout
release_5,ndp_rdlane,signoff,0.358,0,0.007,0,0,956,make signoff SIGNOFF_FLAGS="--release -j 8" from a clean checkout of 6500804: SIGNOFF PASS 28 passed with the release bars; layout and figures those of record_6
release_5,tianguis_ndp,signoff,0.069,0,0.016,0,0,10704,make signoff SIGNOFF_FLAGS="--release -j 8" from a clean checkout of 6500804: SIGNOFF PASS 30 passed with the release bars; own checks 4 of 4; 50 minutes; make handoff 13 minutes (manifest 6500804 tree clean)
libcheck_5,both,handoff,,,,,,,make handoff-libcheck on record_6's package with the check of 6500804: every PHY input of both lanes fails with no lane entry (the check took a clock pin with one load only)
libcheck_6,both,handoff,,,,,,,the same with the mended check (b66dd8a): top PASS at SS TT FF (worst +0.3 ps); read lane FAIL 46 / 30 / 12 arcs up to +6.9 / +4.2 / +2.9 ps (u_rdlane1/lw_data[67])
libcheck_7,both,handoff,,,,,,,make -j3 handoff-libcheck with the mended check on release_5's package: figures of libcheck_6 (top PASS, worst +0.3 ps; read lane FAIL 46 / 30 / 12 arcs, +6.9 / +4.2 / +2.9 ps); 13 minutes
refactor_4,ndp_rdlane,layout,,,,,,,clean-up 3d11272 (one shrink procedure for recovery and check): lane rebuilt from its ECO stage, final DEF byte-identical to release_5; phy-hold passes, phy-hold-bad fails on the same 21 inputs
ci_d673cd2,both,ci,,,,,,,bash .ci/run in a clean clone with an empty HOME on d673cd2: 11 of 11 steps pass, 8.0 minutes
ci_bb57e91,both,ci,,,,,,,bash .ci/run in a clean clone with an empty HOME on bb57e91: 11 of 11 steps pass, 8.7 minutes; the commits after it change only runs/phy_hold.rst and runs.csv
trial_1,tianguis_ndp,clock_tree,,,,,,,gated RTL with 182 gates: the tree builder alone with the wrapper's ICGx2; latest registers 261 to 318 ps at SS on placement wires
trial_2,tianguis_ndp,clock_tree,,,,,,,ICGx4DC gates: 27 gates of 8 to 24 registers left without a tree; a leaf added after the build put them at 304 to 312 ps
trial_3,tianguis_ndp,clock_tree,,,,,,,ICGx4DC gates with a leaf buffer before the build: 284 to 312 ps; no gate without a tree
trial_4,tianguis_ndp,clock_tree,,,,,,,ICGx8DC gates with a leaf buffer before the build: 272 to 295 ps; the flow's build
core_tree_1,tianguis_ndp,layout,,,,,,,257 gates in the tree, each SRAM on a leaf beside the register leaves: core_clk 290.2 / 34.2 ps at SS (185.7 / 23.1 at FF) on the flow's extraction
core_tree_3,tianguis_ndp,layout,0.139,0,0.010,0,0,,257 gates, scan by gate group (336 hops change branch against 7435 in location order), SRAM leaves up to 65 ps ahead: core_clk 292.3 / 76.7 ps at SS on the flow's extraction; gate enables PASS (worst +197.9 ps setup SS)
hold_base,tianguis_ndp,layout,,,,,,,gated RTL, scan by gate group, release 1.3's hold handling: 1354 hold-delay cells at the top
hold_1,tianguis_ndp,layout,,,,,,,shift margin on input ports only, recovery on the top's cells, SRAM clock schedule: 253 cells; top-hold FAIL 3
hold_2,tianguis_ndp,layout,,,,,,,hold_1 with the functional-mode session on the shift layout: 259 cells; top-hold PASS; core_clk skew 76.7 ps (10 ps kept for the SRAM leaves)
hold_3,tianguis_ndp,layout,0.081,0,0.005,0,0,,15 ps kept for the SRAM leaves: 299 cells, top-hold PASS; flat hold +10.9 ps func FF, +5.1 ps shift FF; core_clk skew 73.9 ps at SS (flow's extraction)
record_7,both,signoff,0.145,0,0.005,0,0,10670,make signoff SIGNOFF_FLAGS="--record -j 8" on 1bc279b: SIGNOFF PASS at both levels (27 and 29); own checks 3 of 4: top-hold FAIL 2 of 356 cells spare on sign-off's extraction (snoop inputs hold11331 and hold11349)
record_8,both,signoff,0.145,0,0.005,0,0,10668,make signoff SIGNOFF_FLAGS="--record -j 8" on 950d5dd: SIGNOFF PASS at both levels (27 and 29); own checks 4 of 4; 315 hold-delay cells at the top; 66 minutes
ci_950d5dd,both,ci,,,,,,,bash .ci/run in a clean clone with an empty HOME on 950d5dd: 12 of 12 steps pass, 13.2 minutes (beside a sign-off run)
release_6,ndp_rdlane,signoff,0.358,0,0.007,0,0,956,make signoff SIGNOFF_FLAGS="--release -j 8" CPUS=8-14 from a clean checkout of 47fb6ab: SIGNOFF PASS 28 passed with the release bars; the layout of release_5 and record_8 (same DEF)
release_6,tianguis_ndp,signoff,0.145,0,0.005,0,0,10668,make signoff SIGNOFF_FLAGS="--release -j 8" CPUS=8-14 from a clean checkout of 47fb6ab: SIGNOFF PASS 30 passed with the release bars; own checks 4 of 4; 67 minutes; layout and figures those of record_8
ci_c2aa81f,both,ci,,,,,,,bash .ci/run in a clean clone with an empty HOME on c2aa81f: 12 of 12 steps pass, 10.0 minutes
handoff_6,both,handoff,,,,,,,make handoff on release_6's build in the same clone: 13 minutes; every package check passes; manifest 47fb6ab with 2 tracked files changed (the top's two layout pictures that make signoff redraws, committed after with the same bytes in cb3d473)
libcheck_8,both,handoff,,,,,,,make -j3 handoff-libcheck on release_6's package: top PASS at SS TT FF (worst +0.3 ps); read lane FAIL 37 / 32 / 21 arcs up to +8.0 / +5.0 / +3.4 ps (u_rdlane1/lw_data[59]); 14 minutes
shift_gap_6,both,measurement,,,,,,,make shift-gap on record_8's layout with sign-off's extraction: 144.7 / 116.0 / 101.3 ps at SS TT FF (lane 0 134.9, lane 1 154.6 at SS); the lane's SDC keeps route_20's 136 / 112 / 99
ci_3c179f0,both,ci,,,,,,,bash .ci/run in a clean clone with an empty HOME on 3c179f0: 12 of 12 steps pass, 9.5 minutes; the commits after it change only the README
gated_base,tianguis_ndp,layout,0.091,0,0.017,0,0,,the gated RTL on release 1.3's flow, location-order scan and release 1.3's hold handling: 5691 hold-delay cells at the top; the flow changes of 1bc279b follow from it
gating_duty_1,tianguis_ndp,simulation,,,,,,,the bench's workload run on the gated RTL with a monitor bound into each unit (not part of the project): duty of each new gate's enable (runs/gating.rst)
gating_trial_1,tianguis_ndp,clock_tree,,,,,,,the bank table snoop slot predictor and merge gates to the clock-tree stage: worst enable setup +208.1 ps at SS (snp_cmd[10] to the snoop word gate; +215.4 from the reset synchronizer in the bank table), hold +66.0 ps at FF
gating_trial_2,tianguis_ndp,clock_tree,,,,,,,the psum issue regs and opq gates to the clock-tree stage: worst enable setup +263.4 ps at SS (opq window gate), hold +69.4 ps at FF; design setup +55.8 ps against +50.7 for release 1.3 at the same stage
power_trace_1,tianguis_ndp,measurement,,,,,,,make power-trace on release_5: cells 16.493 mW of 75.185; SRAM rows 37.899 and added macro power 17.500 (counted twice); 9.076 mW at register clock pins; no enable term misses its budget (least +110.0 ps)
power_trace_2,tianguis_ndp,measurement,,,,,,,make power-trace on record_8 (= release_6): cells 10.035 mW of 68.732; register clock pins 2.876 mW; 0.220 clock-pin toggles per core_clk toggle
hold_classes_1,tianguis_ndp,measurement,,,,,,,make hold-classes on release_5: 5411 hold-delay cells, 3946 on scan hops that change gate branch (runs/hold_trace.rst)
hold_classes_2,tianguis_ndp,measurement,,,,,,,make hold-classes on record_8 (= release_6) beside release_5: 315 cells, 4 on scan hops that change gate branch, 191 on SRAM inputs, 97 on snp_cmd
unit_gating_1,tianguis_ndp,unit,,,,,,,make unit-gating on the gated RTL: 16 of 16 runs pass; unit-gating-bad fails (psum adder gate without s1_valid: 18752 of 20000 checks fail)
gate_mutants_1,tianguis_ndp,unit,,,,,,,make gate-mutants GATE_MUTANT_RUNS="1 5 6 12": 134 mutants, 80 caught by the unit comparison, 71 by the locked bench, 40 survive both
gate_mutants_2,tianguis_ndp,unit,,,,,,,make gate-mutants on the 40 survivors with every unit bench of the unit: 14 caught (the register bench's new reset check catches 4), 25 survive all, 1 without a verdict (m64)
equiv_gates_1,tianguis_ndp,equivalence,,,,,,,make equiv-gates: the stitched top against release 1.3's RTL with the gates read as enables, resets held 8 cycles: undecided after 1657 s, 8144 registers without a partner
equiv_gates_units_1,tianguis_ndp,equivalence,,,,,,,make equiv-gates-units: 6 of 8 units proved (6 to 18 s each); bank table (892 s) and issue (485 s) undecided
survivors_1,tianguis_ndp,unit,,,,,,,unit tests for record_8's mutant survivors: 4 of 7 caught by new tests (regs STATUS with gates open, snoop refresh by rank and late sequence, datapath at 16 lanes); unit-survivors-bad 4 of 4 fail; 2 equivalent, 1 delays a legal ACT
parasitics_probe_1,tianguis_ndp,signoff,,,,,,,signoff run --only parasitics on the layout of 950d5dd, then make top-hold and flat timing on its extraction: top-hold PASS over 315 cells, flat shift hold +6.8 ps at FF
extraction_probe_1,tianguis_ndp,measurement,,,,,,,record_7's 356 hold-delay cells timed without each cell on the flow's and on sign-off's extraction: sign-off's leaves -4.4 to +0.6 ps (func) and -3.4 to +1.6 ps (shift) more room at the binding corner; hold11331 and hold11349 straddle the 15 ps shift margin from input ports; basis of the 2 ps allowance
ci_f3d57bf,both,ci,,,,,,,bash .ci/run in a clean clone with an empty HOME on f3d57bf (after the clean-up of the job files and the unit pass rule): 12 of 12 steps pass, 8.7 minutes
base_trial_1,tianguis_ndp,route,0.114,0,0.008,,0,,the metal revision field alone on release 1.4's flow: flow final setup +113.6 ps hold +7.7 ps; synthesis keeps the 16 ties and each bit's net
base_trial_2,both,route,0.063,0,0.007,,0,,spare groups at the stitch stage and decap before detailed routing with placeholder capacitances: 87 groups at the top (sampling by row object missed the east of lane 1); 15 in the lane
base_trial_3,both,route,0.063,0,0.007,,0,,decap at the ngspice capacitances: top 7189 cells 14.8 of 22.4 pF planned; lane 1358 cells 3.1 of 4.1 pF
base_trial_4,tianguis_ndp,eco,,,-0.006,,,,row sampling by row line: 97 groups; the ECO stage stopped: hold -6.1 ps after recovery (scan_in[0] to a spare flip-flop); a last hold repair added to the stage
base_trial_5,tianguis_ndp,route,0.057,0,0.009,,0,,the last hold repair took func hold to +10.4 ps over 1167 nets; 466 hold-delay cells (spare flip-flops between gate groups); a tie pair 3 rows apart
base_trial_6,both,route,0.095,0,0.007,,0,,one spare flip-flop a group and the spares a chain group of their own: 342 hops change branch, 358 hold-delay cells; decap 15.6 pF; PHY budget on the flow's extraction 92.4 ps (lane 0) and 93.9 ps (lane 1) above rclk
base_trial_7,tianguis_ndp,route,0.095,0,0.007,,0,,clock-gate decap zone 3 -> 1 um: decap 19.4 of 22.4 pF; make spares PASS (97 groups 1.87%) with a 3 um tie-pair rule; write-rule-dry PASS; spare-reach 80.7 ps worst over 8 samples
mutants_probe_1,tianguis_ndp,signoff,,,,,,,signoff run --only lock,design,bench,coverage,mutants on the RTL with the metal revision field: mutants 93.3% / 75%, the seven survivors of release 1.4
rehearsal_trial_1,tianguis_ndp,signoff,,,,,,,metal-only ECO rehearsal on base_trial_1's layout: frozen equiv rtl timing routing drc lvs pass (14 checks); needed a third edit for a tie clone that the flow's repair had made, since the revision nets were not yet dont_touch in the layout
record_9,both,signoff,0.085,0,0.001,,0,,make signoff --record: ndp_rdlane PASS; tianguis_ndp FAIL gatesim (12 synthesized-netlist runs from random start seed3: cmd_claim 1 one edge after power-up); own checks FAIL phy-budget (91.2 ps, 0.8 under 82 + 10) and spares (tie pair 3.13 um)
base_trial_8,tianguis_ndp,signoff,,,,,,,rst_n clears the outputs directly, on record_9's lane: signoff --only crossings rtl slack constrained exceptions sdc pass; gatesim's synthesized-netlist runs from seed3 pass (run stopped before its verdict)
record_10,both,signoff,0.150,0,0.006,,0,,make signoff --record on the reset clamp and the 80 ps lane budget: SIGNOFF PASS ndp_rdlane (27) and tianguis_ndp (29); own checks FAIL flat timing shift FF hold -1.8 ps (snp_cmd[51]; five snoop inputs under 0; 21.8 ps below the top alone); phy-budget PASS 92.0 ps (12.0 above 80); spares decaps write-rule-dry top-hold PASS
write_rule_dry_1,tianguis_ndp,measurement,,,,,,,make write-rule-dry on record_10: first FAIL (a reset root shared by the six registers taken for a select), then PASS 25 items: two spare AND2, 33.1 to 42.0 ps added against budgets of 494.8 ps or more
spare_reach_1,tianguis_ndp,measurement,,,,,,,make spare-reach on record_10: 7 samples, a spare NOR2 16 to 20 um from a register and from its load adds at most 78.2 ps at SS
rehearsal_1,tianguis_ndp,signoff,0.150,0,0.006,,0,,metal-only rehearsal on record_10's top (bit 0 to its TIEHI): stage 30.4 s; signoff frozen equiv rtl timing routing drc lvs 14 passed (33 min); 1 net rerouted, 0 cells changed; metal-eco-frozen-bad fails layer/M5 as it must
release_7,both,signoff,,,,,,,release run on b3fda34 (record_10's figures), stopped during the lane's sign-off when record_10's own flat timing check failed
ci_ad47b92,both,ci,,,,,,,bash .ci/run in a clean clone with an empty HOME on ad47b92: 12 of 12 steps pass (equiv of the stitched netlist with the spare cells included), 12.0 minutes beside two sign-off runs
record_11,both,signoff,0.150,0,0.006,,0,,make signoff --record with the 30 ps shift margin on input ports: SIGNOFF PASS ndp_rdlane (27) and tianguis_ndp (29); top 320 hold-delay cells, lane 167
rehearsal_2,tianguis_ndp,signoff,0.150,0,0.006,,0,,metal-only rehearsal on record_11's top: stage 18.2 s (routing 6.1 s, 69523 nets held); signoff 14 passed (33 min); GDS against the base: one M2 polygon and one VIA12 moved, V2 and up unchanged; metal-eco-frozen-bad fails layer/M5
release_8,both,signoff,0.150,0,0.006,,0,,make signoff --release -j 8 in a clean clone of e14b658: SIGNOFF PASS ndp_rdlane (28) and tianguis_ndp (30) with the release bars, own checks 4 of 4, 67 minutes; every figure and both final DEFs equal record_11's
handoff_8,both,handoff,,,,,,,make handoff in release_8's clone: 13.5 minutes; manifest e14b658, 4 tracked files changed (the layout pictures, committed after with the same bytes)
libcheck_10,both,handoff,,,,,,,make -j3 handoff-libcheck on release_8's package: top PASS at SS TT FF (+0.3/+0.2/+0.1 ps over 2804 arcs); lane FAIL 16/10/8 of 2360 arcs up to +8.0/+5.0/+3.4 ps (u_rdlane1/lw_data[74]), the pending row; 14.7 minutes
ci_d61b4ff,both,ci,,,,,,,bash .ci/run in a clean clone with an empty HOME on d61b4ff (the release's documents landed): 12 of 12 steps pass, 9.6 minutes
lookup_rebuild_1,both,route,,,,,,,both levels rebuilt from the stitch stage after the flow's two lookup procedures became one: every checkpoint from the stitch on hashes as before, final DEFs byte-identical to release_8's
ci_e61052c,both,ci,,,,,,,bash .ci/run in a clean clone with an empty HOME on e61052c (after the lookup merge and the new pending rows): 12 of 12 steps pass, 10.0 minutes
eco_trial_1,tianguis_ndp,metal_eco,,,,,,,write-rule edit list on release 1.5's top with the stage rerouting every changed net on M2-M3 (scratch): routed clean; sign-off equiv and rtl pass against the patched RTL; not usable: the long nets' M4 to M7 wiring went
eco_trial_2,tianguis_ndp,metal_eco,,,,,,,the same list with the stage keeping changed nets' wiring (scratch): first runs failed on a branch target beside a kept pin and a via onto a kept M2 pin; after the fixes routed clean in 24 s; sign-off frozen equiv lvs electrical slack routing pass; GDS changes M1 V1 M2 V2 M3 only
bench_trial_1,tianguis_ndp,function,,,,,,,sign-off design and bench of the edited top on the patched copy (scratch): 18 of 18 bench items pass in Verilator
rebuild_lane_views_1,tianguis_ndp,route,,,,,,,main build rebuilt from the floorplan after the top's settings took the lane's views from FLOW_BUILD: both levels' final DEF and GDS equal release_8's SHA-256
record_12,both,signoff,0.150175,0,0.006046,,0,10889.2,make signoff --record on acbe690: SIGNOFF PASS ndp_rdlane 27 and tianguis_ndp-metal_eco 30 (frozen among them); own checks 3 of 6 (path report, missing database, bad GDS streamed too deep); 75 minutes
own_12,both,checks,,,,,,,make own-checks on record_12's build after 178e69e: 6 of 6 groups pass
ci_178e69e,both,ci,,,,,,,bash .ci/run in a clean clone with an empty HOME on 178e69e: 14 of 14 steps pass (unit-eco and ci-function-metal_eco new), 14.5 minutes beside release_9
release_9,both,signoff,0.150175,0,0.006046,,0,10889.2,make signoff --release -j 8 in a clean clone of 178e69e: base equals release 1.5's hashes; SIGNOFF PASS ndp_rdlane 28 and tianguis_ndp-metal_eco 31; own checks 6 of 6; every figure and the edited DEF and GDS equal record_12's; 79 minutes
probe_writes_1,tianguis_ndp,function,,,,,,,a probe bound into release 1.5's register block over all twelve bench runs in the simulator and Verilator: none of 299 writes of the six guarded registers made while RELEASED was 0 (the chain runs: none of 25)
handoff_trial_1,tianguis_ndp,handoff,,,,,,,make handoff and handoff-libcheck from a trial edited top (scratch): top Liberty passes at SS TT FF as release 1.5's; with the defaults the package equals release_8's in all 24 files
guarded_rel15_1,tianguis_ndp,function,,,,,,,the patched bench's run of test released (with guarded_writes) on release 1.5's RTL in the simulator and Verilator: BENCH FAIL (118 errors); the other eleven runs fail only on the metal revision (0 for 1)
handoff_9,both,handoff,,,,,,,make handoff in release_9's clone: 16.7 minutes; manifest 178e69e, tree clean, the top's parts from the edited layout (metal_eco/final.def named with its digest)
libcheck_11,both,handoff,,,,,,,make -j3 handoff-libcheck on release_9's package: top PASS at SS TT FF (+0.3/+0.2/+0.1 ps over 2804 arcs, the package's netlist is the edited layout's); lane FAIL 16/10/8 of 2360 arcs up to +8.0/+5.0/+3.4 ps (u_rdlane1/lw_data[74]), the pending row; 16.6 minutes
ci_7000413,both,ci,,,,,,,bash .ci/run in a clean clone with an empty HOME on 7000413 (release 1.5.1's documents landed): 14 of 14 steps pass, 11.9 minutes
mend_gds_1,tianguis_ndp,metal_eco,,,,,,,after the views rule and the GDS stream recipe were made one each (58ad66e): the edited top's GDS rebuilt with release_9's SHA-256; metal-eco-gds PASS and metal-eco-gds-bad FAIL on M5 alone as before
ci_58ad66e,both,ci,,,,,,,bash .ci/run in a clean clone with an empty HOME on 58ad66e: 14 of 14 steps pass, 10.7 minutes
lane_bar_1,ndp_rdlane,signoff,0.358,0,0.008,,,,signoff run --only sdc,timing with the phy_* bar at 0.080 ns on the lane rebuilt from rtl/ (final DEF and GDS equal release 1.5's SHA-256): sdc 21 of 21 and timing pass
rule_trial_1,tianguis_ndp,route,0.041,0,0.008,,0,,the top from rtl/ with the write rule alone (3fcb678): flow final setup +41.3 ps hold +7.6 ps (register file read decode); partial sign-off passed lock to bench and was stopped when the mends landed
equiv_units_1,tianguis_ndp,equiv,,,,,,,make equiv-gates-units on the four gated units whose function is release 1.3's: ndp_snoop ndp_slot_pred ndp_merge ndp_psum EQUIVALENT
unit_int,tianguis_ndp,unit,,,,,,,make unit on the mended RTL: 36 passed 0 failed (late_conflict expects a conflict for a PREab on clock 2 of the slot before tRTP ends)
mend_flow_1,tianguis_ndp,route,0.087,0,0.006,,0,,the top with the mends (c46983b): flow final setup +87.0 ps hold +6.1 ps; synthesis 64219 cells 14377 registers (+4049 cells +390 registers against the rule alone)
new_top_1,tianguis_ndp,signoff,,,,,,,sign-off without the bench checks on mend_flow_1: design failed (bench/runs: 13 runs at most 12) since the mends' tests stood in a thirteenth entry; stopped after lvs equiv rtl slack corners macros passed
int2,tianguis_ndp,bench,,,,,,,make bench-list 12 of 12 and bench-mends 6 of 6 on c46983b with the bench of a8fdb6f; core_reset passes at seeds 1 6 7
probe_allones_1,tianguis_ndp,bench,,,,,,,core_reset seed 7 on a copy whose cmd_out bit 0 flips while rst_n is low: BENCH FAIL 446 errors from cycle 3 (the window after rst_n falls closes)
mends_before_1,tianguis_ndp,bench,,,,,,,on release 1.5.1's RTL rebuilt by reverse patch: unit-before 3 of 3 benches fail and bench-mends-before 6 of 6 tests fail on their own fault lines; reset-outputs fails on its synthesized netlist (320 data outputs reached)
gate_mutants_1,tianguis_ndp,unit,,,,,,,make gate-mutants on the mended RTL: 138 mutants; 83 caught by the unit comparison 97 by the top-level bench 88 by the unit benches; 22 survive all; 0 errors
record_13,both,signoff,0.092,0,0.005,,0,11462.3,make signoff --record -j 8 on e77dab1: SIGNOFF PASS ndp_rdlane (27) and tianguis_ndp (29); own checks 4 of 4; flat setup +92.1 hold +6.6 ps; 656 hold-delay cells at the top
survivors_1,tianguis_ndp,unit,,,,,,,tests for record_13's mutant survivors: unit-survivors-bad 6 of 6 (two new: tFAW clock bookkeeping and tRRD_L sequence); make unit 36 of 36
ci_3849afb,both,ci,,,,,,,bash .ci/run in a clean clone with an empty HOME on 3849afb: 14 of 14 steps pass (unit-before and bench-mends-before among them) in about 30 minutes beside the release run
release_10,both,signoff,0.092,0,0.005,,0,11462.3,make signoff --release -j 7 in a clean clone of eb71efd: SIGNOFF PASS ndp_rdlane (28) and tianguis_ndp (30 with record); final DEF and GDS equal record_13's; 124 minutes to the top's verdict
own_14,both,signoff,,,,,,,release_10's own checks in its clone: 4 of 4 groups pass (checks xcheck-netlist checks-bad unit); pictures drawn with 38fb7eb's bytes
handoff_10,both,handoff,,,,,,,make handoff in release_10's clone beside its own checks: 30 minutes; manifest eb71efd with the two layout pictures changed (drawn anew with 38fb7eb's bytes)
libcheck_12,both,handoff,,,,,,,make -j3 handoff-libcheck on release_10's package (28 minutes): top PASS at SS TT FF (+0.3/+0.2/+0.1 ps over 2804 arcs); lane FAIL 62/44/23 of 2360 arcs up to +7.4/+4.6/+3.1 ps (u_rdlane0/lw_data[66])
ci_de05818,both,ci,,,,,,,bash .ci/run in a clean clone with an empty HOME on de05818 (the machine otherwise idle): 14 of 14 steps pass in about 25 minutes; the top's function checks (mutants over the longer twelfth bench entry) and the early sign-off take longest
ci_e118a40,both,ci,,,,,,,bash .ci/run in a clean clone with an empty HOME on e118a40 (after the late_conflict reset task): 14 of 14 steps pass in about 20 minutes
comment_rebuild_1,tianguis_ndp,synthesis,,,,,,,make gds in the working build after 9473fde (comment in ndp_regs in the same two lines): synthesis 24 s; synth.v c2e4867d; final.def c42f256e and GDS abc37961 as record_13; lane final.def and GDS unchanged
ci_f3f2650,both,ci,,,,,,,bash .ci/run in a clean clone with an empty HOME on f3f2650 (release 1.6.1) beside the release run: 14 of 14 steps pass in 23.5 minutes
release_11,both,signoff,0.092,0,0.005,,,,make signoff SIGNOFF_FLAGS="--release -j 7" CPUS=8-14 in a clean clone of f3f2650 (release 1.6.1): SIGNOFF PASS ndp_rdlane (28) and tianguis_ndp (30; record 31 of 31 items) in 122 minutes to the top's verdict; final DEF and GDS of both levels and the top's synth.v with release 1.6's SHA-256; own checks 4 of 4
handoff_11,both,handoff,,,,,,,make handoff in release_11's clone (36 minutes): 23 files; manifest f3f2650 tree clean; byte-identical to handoff_10's package but the six SPEF *DATE lines
libcheck_13,both,handoff,,,,,,,make -j3 handoff-libcheck on release_11's package (26 minutes): top PASS at SS TT FF (+0.3/+0.2/+0.1 ps over 2804 arcs); lane FAIL 62/44/23 of 2360 arcs up to +7.4/+4.6/+3.1 ps (u_rdlane0/lw_data[66]); libcheck_12's figures
ci_9a4c785,both,ci,,,,,,,bash .ci/run in a clean clone with an empty HOME on 9a4c785 (release 1.6.1 with its run records): 14 of 14 steps pass in 21 minutes
ci_6f1a1cd,both,ci,,,,,,,bash .ci/run in a clean clone with an empty HOME on 6f1a1cd (after the integration-notes mend): 14 of 14 steps pass in 18.5 minutes

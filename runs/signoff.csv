name,figure,value
ndp_rdlane,bench_burst_cycles,8
ndp_rdlane,bench_guard_act1_first_refused,104
ndp_rdlane,bench_guard_act1_last_allowed,105
ndp_rdlane,bench_guard_act_first_refused,96
ndp_rdlane,bench_guard_act_last_allowed,97
ndp_rdlane,bench_guard_pre_first_refused,32
ndp_rdlane,bench_guard_pre_last_allowed,33
ndp_rdlane,bench_guard_rd_first_refused,38
ndp_rdlane,bench_guard_rd_last_allowed,39
ndp_rdlane,bench_guard_rda_last_allowed,39
ndp_rdlane,bench_guard_skip_act_first_refused,96
ndp_rdlane,bench_guard_skip_rd_first_refused,38
ndp_rdlane,bench_guard_skip_rd_last_allowed,39
ndp_rdlane,bench_lanes,4
ndp_rdlane,cell_area_um2,981.511
ndp_rdlane,core_area_um2,1828.92
ndp_rdlane,die_area_um2,2029.54
ndp_rdlane,excepted_endpoints,1032
ndp_rdlane,exceptions,10
ndp_rdlane,hold_slack_ns,0.008481
ndp_rdlane,max_delays_ns,1.25
ndp_rdlane,period_ns,1.25
ndp_rdlane,power_mw,1.7204
ndp_rdlane,setup_slack_ns,0.3578
ndp_rdlane,synth_cells,3831
ndp_rdlane,timed_endpoints,7930
ndp_rdlane,wire_length_um,21549.5
tianguis_ndp,bench_burst_cycles,8
tianguis_ndp,bench_guard_act1_first_refused,104
tianguis_ndp,bench_guard_act1_last_allowed,105
tianguis_ndp,bench_guard_act_first_refused,96
tianguis_ndp,bench_guard_act_last_allowed,97
tianguis_ndp,bench_guard_pre_first_refused,32
tianguis_ndp,bench_guard_pre_last_allowed,33
tianguis_ndp,bench_guard_rd_first_refused,38
tianguis_ndp,bench_guard_rd_last_allowed,39
tianguis_ndp,bench_guard_rda_last_allowed,39
tianguis_ndp,bench_guard_skip_act_first_refused,96
tianguis_ndp,bench_guard_skip_rd_first_refused,38
tianguis_ndp,bench_guard_skip_rd_last_allowed,39
tianguis_ndp,bench_lanes,4
tianguis_ndp,cell_area_um2,11462.3
tianguis_ndp,core_area_um2,30814.8
tianguis_ndp,die_area_um2,32394.3
tianguis_ndp,excepted_endpoints,12460
tianguis_ndp,exceptions,11
tianguis_ndp,hold_slack_ns,0.005207
tianguis_ndp,lane_throughput,32
tianguis_ndp,max_delays_ns,11.25
tianguis_ndp,outline_aspect,1.6
tianguis_ndp,period_ns,1.25
tianguis_ndp,power_mw,69.2187
tianguis_ndp,setup_slack_ns,0.092214
tianguis_ndp,synth_cells,64208
tianguis_ndp,timed_endpoints,60889
tianguis_ndp,wire_length_um,630107
tianguis_ndp-metal_eco,bench_burst_cycles,8
tianguis_ndp-metal_eco,bench_guard_act1_first_refused,104
tianguis_ndp-metal_eco,bench_guard_act1_last_allowed,105
tianguis_ndp-metal_eco,bench_guard_act_first_refused,96
tianguis_ndp-metal_eco,bench_guard_act_last_allowed,97
tianguis_ndp-metal_eco,bench_guard_pre_first_refused,32
tianguis_ndp-metal_eco,bench_guard_pre_last_allowed,33
tianguis_ndp-metal_eco,bench_guard_rd_first_refused,38
tianguis_ndp-metal_eco,bench_guard_rd_last_allowed,39
tianguis_ndp-metal_eco,bench_guard_rda_last_allowed,39
tianguis_ndp-metal_eco,bench_guard_skip_act_first_refused,96
tianguis_ndp-metal_eco,bench_guard_skip_rd_first_refused,38
tianguis_ndp-metal_eco,bench_guard_skip_rd_last_allowed,39
tianguis_ndp-metal_eco,bench_lanes,4
tianguis_ndp-metal_eco,cell_area_um2,10889.2
tianguis_ndp-metal_eco,core_area_um2,30814.8
tianguis_ndp-metal_eco,die_area_um2,32394.3
tianguis_ndp-metal_eco,excepted_endpoints,12428
tianguis_ndp-metal_eco,exceptions,10
tianguis_ndp-metal_eco,hold_slack_ns,0.006046
tianguis_ndp-metal_eco,lane_throughput,32
tianguis_ndp-metal_eco,max_delays_ns,11.25
tianguis_ndp-metal_eco,outline_aspect,1.6
tianguis_ndp-metal_eco,period_ns,1.25
tianguis_ndp-metal_eco,power_mw,69.2209
tianguis_ndp-metal_eco,setup_slack_ns,0.150175
tianguis_ndp-metal_eco,synth_cells,60159
tianguis_ndp-metal_eco,timed_endpoints,59325
tianguis_ndp-metal_eco,wire_length_um,605653

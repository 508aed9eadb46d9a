name,figure,value
ndp_rdlane,bench_burst_cycles,8
ndp_rdlane,bench_lanes,4
ndp_rdlane,cell_area_um2,1154.65
ndp_rdlane,core_area_um2,1828.92
ndp_rdlane,die_area_um2,2029.54
ndp_rdlane,excepted_endpoints,1032
ndp_rdlane,exceptions,10
ndp_rdlane,hold_slack_ns,0.011998
ndp_rdlane,max_delays_ns,1.25
ndp_rdlane,period_ns,1.25
ndp_rdlane,power_mw,3.05261
ndp_rdlane,setup_slack_ns,0.359767
ndp_rdlane,synth_cells,4964
ndp_rdlane,timed_endpoints,7878
ndp_rdlane,wire_length_um,25967.3

run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
lanes_4,tianguis_ndp,synthesis,0.005,0,,,,11164.8,NUM_LANES 4: 65785 cells over both levels; chosen
lanes_8,tianguis_ndp,synthesis,0.001,0,,,,12773.1,NUM_LANES 8: 74486 cells over both levels
lanes_16,tianguis_ndp,synthesis,-0.007,,,,,16004.5,NUM_LANES 16: 92586 cells over both levels
place_1,ndp_rdlane,detail_place,0.354,0,-0.000,0.097,,1114,ideal clocks; hold by scan_in[1]; early sign-off PARTIAL
place_1,tianguis_ndp,detail_place,0.109,0,0.009,0.100,,16726,NUM_LANES 4; ideal clocks; early sign-off PARTIAL

run,level,stage,wns_ns,tns_ns,hold_wns_ns,overflow_tracks,drc,cell_area_um2,cells,commit,record
lane_place_1,ppu_lane,placement,1.05,0,,,,451640,24188,ec3802e,lane_place_1.rst
top_place_1,borage_ppu,placement,1.34,0,,,,423169,24888,ec3802e,top_place_1.rst
lane_route_1,ppu_lane,final,0.602,0,-0.142,0,0,469599,25576,fa311fe,lane_route_1.rst
lane_route_2,ppu_lane,global route,-0.943,-7.287,-1.256,0,,478766,26067,fa311fe,lane_route_2.rst
lane_route_3,ppu_lane,final,0.553,0,0.089,0,0,476220,26059,60a14f9,lane_route_3.rst
top_cts_1,borage_ppu,clock tree,0.029,0,-4.861,,,463948,28840,fa311fe,top_cts_1.rst
top_route_1,borage_ppu,global route,-0.117,-0.117,0.101,0,,437423,26168,60a14f9,top_route_1.rst
top_route_2,borage_ppu,final,-0.305,-1.08,0.091,0,0,437849,26624,c1ba4ec,top_route_2.rst
top_route_3,borage_ppu,final,0.188,0,0.100,0,0,443093,26937,b5f71cd,top_route_3.rst
lane_signoff_1,ppu_lane,sign-off,0.624,0,0.090,0,0,474012,25930,3ab2204,lane_signoff_1.rst
top_signoff_1,borage_ppu,sign-off,0.026,0,0.113,0,0,436570,26115,3ab2204,top_signoff_1.rst
make_signoff_1,borage_ppu,sign-off,0.360,0,0.131,0,0,469256,27930,0c6aa6d,make_signoff_1.rst
lane_signoff_2,ppu_lane,sign-off,0.624,0,0.090,0,0,474012,25930,20da309,top_signoff_2.rst
top_signoff_2,borage_ppu,sign-off,0.471,0,0.112,0,0,453021,27044,20da309,top_signoff_2.rst
make_signoff_2,borage_ppu,sign-off,0.471,0,0.112,0,0,453021,27044,4cf8754,make_signoff_2.rst
rate_loss_1,borage_ppu,bench,,,,,,,,80da1bd,rate_loss_1.rst
handoff_1,borage_ppu,hand-off,0.096,0,0.054,,,452787,27001,f0df82d,handoff_1.rst
top_eco_1,borage_ppu,eco,0.519,0,0.165,0,0,456062,27356,f526a3d,top_eco_1.rst
lane_mutants_2,ppu_lane,mutants,,,,,,,,94f6df3,lane_mutants_2.rst
top_clock_taps_1,borage_ppu,clock tree,0.753,0,0.120,,,,,c67901a,top_clock_taps_1.rst
lane_signoff_4,ppu_lane,sign-off,0.624,0,0.090,0,0,474012,25930,9f9e4fd,top_signoff_4.rst
top_signoff_4,borage_ppu,sign-off,0.753,0,0.120,0,0,441166,26110,9f9e4fd,top_signoff_4.rst
make_signoff_3,borage_ppu,sign-off,0.753,0,0.120,0,0,441166,26110,264b282,make_signoff_3.rst
handoff_2,borage_ppu,hand-off,,,,,,,,264b282,handoff_2.rst
flow_timer_1,both,report,,,,,,,,a8f47ce,flow_timer_1.rst
rate_loss_2,borage_ppu,bench,,,,,,,,5b68216,rate_loss_2.rst
lane_signoff_5,ppu_lane,sign-off,0.702,0,0.110,0,0,474426,25894,c481c4c,top_signoff_5.rst
top_eco_2,borage_ppu,eco,0.750,0,0.163,0,0,446266,26607,c14513e,top_eco_2.rst
scan_capture_1,borage_ppu,scan capture,10.847,0,0.077,,,,,96eb8eb,scan_capture_1.rst
grade_mutants_1,ppu_lane,mutants,,,,,,,,e7c1c1e,grade_mutants_1.rst
top_signoff_5,borage_ppu,sign-off,0.300,0,0.090,0,0,461322,27403,c481c4c,top_signoff_5.rst
grade_mutants_2,borage_ppu,mutants,,,,,,,,3012464,grade_mutants_2.rst
lane_g125_signoff_1,ppu_lane-g125,sign-off,0.674,0,0.098,0,0,478965,26311,8c4a4de,grade_signoff_1.rst
top_g125_signoff_1,borage_ppu-g125,sign-off,0.318,0,0.112,0,0,468710,28295,3012464,grade_signoff_1.rst
grade_trial_1,both,global route,,,,,,,,5b68216,grade_trial_1.rst
make_signoff_4,borage_ppu,sign-off,0.300,0,0.090,0,0,461322,27403,2c62ef0,make_signoff_4.rst
make_signoff_5,borage_ppu-g125,sign-off,0.318,0,0.112,0,0,468710,28295,2c62ef0,make_signoff_4.rst
scan_capture_2,borage_ppu,scan capture,12.237,0,0.074,,,,,48c9564,scan_capture_2.rst
bench_drift_1,both,mutants,,,,,,,,bbf4b8e,bench_drift_1.rst
lane_signoff_6,ppu_lane,sign-off,0.702,0,0.110,0,0,474426,25894,c24e6cd,make_signoff_6.rst
top_signoff_6,borage_ppu,sign-off,0.300,0,0.090,0,0,461322,27403,c24e6cd,make_signoff_6.rst
lane_g125_signoff_2,ppu_lane-g125,sign-off,0.674,0,0.098,0,0,478965,26311,c24e6cd,make_signoff_6.rst
top_g125_signoff_2,borage_ppu-g125,sign-off,0.318,0,0.112,0,0,468710,28295,c24e6cd,make_signoff_6.rst
top_eco_3,borage_ppu-eco,sign-off,0.294,0,0.164,0,0,465738,,c24e6cd,top_eco_3.rst
make_signoff_6,borage_ppu,sign-off,0.300,0,0.090,0,0,461322,27403,58321f5,make_signoff_6.rst
make_signoff_7,borage_ppu-g125,sign-off,0.318,0,0.112,0,0,468710,28295,58321f5,make_signoff_6.rst
lane_signoff_7,ppu_lane,sign-off,0.740,0,0.131,0,0,480462,26404,0716dde,spares_1.rst
lane_g125_signoff_3,ppu_lane-g125,sign-off,0.586,0,0.122,0,0,484762,26978,0716dde,spares_1.rst
top_signoff_7,borage_ppu,sign-off,0.270,0,0.094,0,0,462850,28126,0716dde,spares_1.rst
top_g125_signoff_3,borage_ppu-g125,sign-off,0.553,0,0.045,0,0,472669,28142,0716dde,spares_1.rst
top_eco_4,borage_ppu-eco,sign-off,0.251,0,0.158,0,0,466562,28476,e369b4d,spares_1.rst
top_revb_g125_1,borage_ppu-revb-g125,sign-off,-2.563,-2.563,0.045,0,0,472669,28142,0716dde,revision_b_1.rst
top_revb_1,borage_ppu-revb,sign-off,-1.478,-2.578,0.158,0,0,466562,28476,e369b4d,revision_b_1.rst
top_revb_g125_2,borage_ppu-revb-g125,sign-off,-2.578,-2.578,0.045,0,0,472669,28142,e369b4d,revision_b_1.rst
top_signoff_8,borage_ppu,sign-off,0.274,0,0.094,0,0,463113,28141,4049746,layout_fixes_1.rst
top_eco_5,borage_ppu-eco,sign-off,0.282,0,0.166,0,0,466782,28489,eedd2a2,revision_b_2.rst
top_revb_2,borage_ppu-revb,sign-off,0.264,0,0.166,0,0,466782,28489,eedd2a2,revision_b_2.rst
lane_g125_signoff_4,ppu_lane-g125,sign-off,0.586,0,0.122,0,0,484762,26978,5df116e,revision_b_3.rst
top_g125_signoff_5,borage_ppu-g125,sign-off,0.353,0,0.053,0,0,448052,26492,5df116e,layout_fixes_2.rst
top_revb_g125_3,borage_ppu-revb-g125,sign-off,0.351,0,0.053,0,0,448052,26492,a14f2b0,revision_b_3.rst
g125_checks_1,both,own checks,0.347,0,0.053,,,,,5df116e,layout_fixes_2.rst
make_signoff_8,borage_ppu,sign-off,0.274,0,0.094,0,0,463113,28141,993f5be,make_signoff_10.rst
make_signoff_9,borage_ppu-g125,sign-off,0.353,0,0.053,0,0,448052,26492,993f5be,make_signoff_10.rst
make_signoff_10,borage_ppu,sign-off,0.274,0,0.094,0,0,463113,28141,f49a9eb,make_signoff_10.rst
make_signoff_11,borage_ppu-g125,sign-off,0.353,0,0.053,0,0,448052,26492,f49a9eb,make_signoff_10.rst
layout_fixes_3_g115,borage_ppu,global route,,,,11 edges,,,,b417522,layout_fixes_3.rst
layout_fixes_3_g125,borage_ppu-g125,global route,,,,4 edges,,,,b417522,layout_fixes_3.rst
make_signoff_12_lane,ppu_lane,sign-off,0.590,0,0.128,0,0,481500,26484,e047036,make_signoff_12.rst
make_signoff_12,borage_ppu,sign-off,0.022,0,0.101,8 edges,0,473502,28422,e047036,make_signoff_12.rst
make_signoff_12_eco,borage_ppu-eco,sign-off,0.013,0,0.153,0,0,477559,28791,e047036,make_signoff_12.rst
make_signoff_13_lane,ppu_lane-g125,sign-off,0.686,0,0.137,0,0,485305,26995,e047036,make_signoff_12.rst
make_signoff_13,borage_ppu-g125,sign-off,0.203,0,0.091,0,0,468556,28176,e047036,make_signoff_12.rst
make_signoff_13_revb,borage_ppu-revb-g125,sign-off,0.200,0,0.091,0,0,468556,28176,e047036,make_signoff_12.rst
make_signoff_12_revb,borage_ppu-revb,sign-off,-0.055,-0.254,0.152,0,0,477559,28791,e047036,make_signoff_12.rst
layout_fixes_4_g125,borage_ppu-g125,sign-off slack,0.209,0,0.091,,,469843,28264,5df5e77,layout_fixes_4.rst
layout_fixes_4_eco,borage_ppu-eco,sign-off slack,0.094,0,0.153,,,477445,28783,5df5e77,layout_fixes_4.rst
make_signoff_14_lane,ppu_lane,sign-off,0.590,0,0.128,0,0,481500,26484,280817d,make_signoff_14.rst
make_signoff_14,borage_ppu,sign-off,0.022,0,0.101,8 edges,0,473502,28422,280817d,make_signoff_14.rst
make_signoff_14_eco,borage_ppu-eco,sign-off,0.094,0,0.153,0,0,477445,28783,280817d,make_signoff_14.rst
make_signoff_14_revb,borage_ppu-revb,sign-off,0.113,0,0.154,0,0,477445,28783,280817d,make_signoff_14.rst
make_signoff_15_lane,ppu_lane-g125,sign-off,0.686,0,0.137,0,0,485305,26995,ee36e3f,make_signoff_14.rst
make_signoff_15,borage_ppu-g125,sign-off,0.209,0,0.091,0,0,469843,28264,ee36e3f,make_signoff_14.rst
make_signoff_15_revb,borage_ppu-revb-g125,sign-off,0.202,0,0.091,0,0,469843,28264,ee36e3f,make_signoff_14.rst
queue_layout_1_eight,borage_ppu,final,-12.232,-22665.668,0.057,11,0,502765,30273,1ca6999,queue_layout_1.rst
queue_layout_1_eight_g125,borage_ppu-g125,route repair,-1.130,-309.197,0.108,153,0,517772,31267,1ca6999,queue_layout_1.rst
queue_layout_1_four,borage_ppu,global route,0.255,0,0.108,15,,482590,28072,27c98fa,queue_layout_1.rst
queue_layout_1_four_g125,borage_ppu-g125,final,-1.770,-20.994,0.055,228,0,501480,29472,27c98fa,queue_layout_1.rst
queue_signoff_1_lane,ppu_lane,sign-off,0.590,0,0.128,0,0,481500,26484,c11d541,queue_signoff_1.rst
queue_signoff_1,borage_ppu,sign-off failed,0.212,0,0.090,,0,486667,29201,abe0339,queue_signoff_1.rst
queue_layout_1_four_g125_trial,borage_ppu-g125,final,0.476,0,0.127,,0,485073,29232,0c8cee9,queue_layout_1.rst
make_signoff_18_lane,ppu_lane,sign-off,0.590,0,0.128,0,0,481500,26484,8ee2438,make_signoff_16.rst
make_signoff_18,borage_ppu,sign-off,0.414,0,0.103,7 edges,0,468039,27771,8ee2438,make_signoff_16.rst
make_signoff_18_eco,borage_ppu-eco,sign-off,0.386,0,0.147,0,0,472504,28187,8ee2438,make_signoff_16.rst
make_signoff_18_revb,borage_ppu-revb,sign-off,0.389,0,0.145,0,0,472504,28187,8ee2438,make_signoff_16.rst
make_signoff_19_lane,ppu_lane-g125,sign-off,0.563,0,0.136,0,0,485018,26994,8ee2438,make_signoff_16.rst
make_signoff_19,borage_ppu-g125,sign-off,0.508,0,0.083,33 edges,0,491641,29504,8ee2438,make_signoff_16.rst
make_signoff_19_revb,borage_ppu-revb-g125,sign-off,0.499,0,0.083,0,0,491641,29504,8ee2438,make_signoff_16.rst
queue_bound_1,borage_ppu,rtl simulation,,,,,,,,338691a,queue_bound_1.rst

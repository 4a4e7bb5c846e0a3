name,figure,value
borage_ppu,bench_loss_pct,34.99
borage_ppu,bench_pulse_rate_kps,4422
borage_ppu,cell_area_um2,463113
borage_ppu,core_area_um2,6.72989e+06
borage_ppu,die_area_um2,6.77201e+06
borage_ppu,excepted_endpoints,308
borage_ppu,exceptions,48
borage_ppu,hold_slack_ns,0.093761
borage_ppu,max_delays_ns,28
borage_ppu,period_ns,8.696
borage_ppu,power_mw,104.247
borage_ppu,setup_slack_ns,0.274159
borage_ppu,synth_cells,16905
borage_ppu,timed_endpoints,18109
borage_ppu,wire_length_um,4.9534e+06
borage_ppu-eco,bench_loss_pct,34.99
borage_ppu-eco,bench_pulse_rate_kps,4422
borage_ppu-eco,cell_area_um2,466782
borage_ppu-eco,core_area_um2,6.72989e+06
borage_ppu-eco,die_area_um2,6.77201e+06
borage_ppu-eco,excepted_endpoints,308
borage_ppu-eco,exceptions,48
borage_ppu-eco,hold_slack_ns,0.166105
borage_ppu-eco,max_delays_ns,28
borage_ppu-eco,period_ns,8.696
borage_ppu-eco,power_mw,104.255
borage_ppu-eco,setup_slack_ns,0.281949
borage_ppu-eco,synth_cells,16905
borage_ppu-eco,timed_endpoints,18109
borage_ppu-eco,wire_length_um,4.96199e+06
borage_ppu-g125,bench_loss_pct,34.99
borage_ppu-g125,bench_pulse_rate_kps,4806
borage_ppu-g125,cell_area_um2,448052
borage_ppu-g125,core_area_um2,6.72989e+06
borage_ppu-g125,die_area_um2,6.77201e+06
borage_ppu-g125,excepted_endpoints,304
borage_ppu-g125,exceptions,48
borage_ppu-g125,hold_slack_ns,0.052766
borage_ppu-g125,max_delays_ns,27.5
borage_ppu-g125,period_ns,8
borage_ppu-g125,power_mw,113.349
borage_ppu-g125,setup_slack_ns,0.353092
borage_ppu-g125,synth_cells,16825
borage_ppu-g125,timed_endpoints,18143
borage_ppu-g125,wire_length_um,4.70603e+06
borage_ppu-revb,bench_loss_pct,34.99
borage_ppu-revb,bench_pulse_rate_kps,4422
borage_ppu-revb,cell_area_um2,466782
borage_ppu-revb,core_area_um2,6.72989e+06
borage_ppu-revb,die_area_um2,6.77201e+06
borage_ppu-revb,excepted_endpoints,308
borage_ppu-revb,exceptions,48
borage_ppu-revb,hold_slack_ns,0.166105
borage_ppu-revb,max_delays_ns,28
borage_ppu-revb,period_ns,8.696
borage_ppu-revb,power_mw,104.259
borage_ppu-revb,setup_slack_ns,0.263942
borage_ppu-revb,synth_cells,17291
borage_ppu-revb,timed_endpoints,18115
borage_ppu-revb,wire_length_um,4.97098e+06
borage_ppu-revb-g125,bench_loss_pct,34.99
borage_ppu-revb-g125,bench_pulse_rate_kps,4806
borage_ppu-revb-g125,cell_area_um2,448052
borage_ppu-revb-g125,core_area_um2,6.72989e+06
borage_ppu-revb-g125,die_area_um2,6.77201e+06
borage_ppu-revb-g125,excepted_endpoints,304
borage_ppu-revb-g125,exceptions,48
borage_ppu-revb-g125,hold_slack_ns,0.052766
borage_ppu-revb-g125,max_delays_ns,27.5
borage_ppu-revb-g125,period_ns,8
borage_ppu-revb-g125,power_mw,113.355
borage_ppu-revb-g125,setup_slack_ns,0.351018
borage_ppu-revb-g125,synth_cells,17247
borage_ppu-revb-g125,timed_endpoints,18149
borage_ppu-revb-g125,wire_length_um,4.71501e+06
ppu_lane,bench_loss_pct,34.99
ppu_lane,bench_pulse_rate_kps,4422
ppu_lane,cell_area_um2,480462
ppu_lane,core_area_um2,1.22136e+06
ppu_lane,die_area_um2,1.23934e+06
ppu_lane,excepted_endpoints,80
ppu_lane,exceptions,19
ppu_lane,hold_slack_ns,0.131426
ppu_lane,max_delays_ns,8
ppu_lane,period_ns,8.696
ppu_lane,power_mw,18.9421
ppu_lane,setup_slack_ns,0.740396
ppu_lane,synth_cells,21083
ppu_lane,timed_endpoints,19232
ppu_lane,wire_length_um,1.22007e+06
ppu_lane-g125,bench_loss_pct,34.99
ppu_lane-g125,bench_pulse_rate_kps,4806
ppu_lane-g125,cell_area_um2,484762
ppu_lane-g125,core_area_um2,1.22136e+06
ppu_lane-g125,die_area_um2,1.23934e+06
ppu_lane-g125,excepted_endpoints,80
ppu_lane-g125,exceptions,19
ppu_lane-g125,hold_slack_ns,0.121924
ppu_lane-g125,max_delays_ns,7.5
ppu_lane-g125,period_ns,8
ppu_lane-g125,power_mw,20.6668
ppu_lane-g125,setup_slack_ns,0.585734
ppu_lane-g125,synth_cells,21222
ppu_lane-g125,timed_endpoints,19232
ppu_lane-g125,wire_length_um,1.2546e+06

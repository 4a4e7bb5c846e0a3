name,figure,value
borage_ppu,bench_loss_pct,34.99
borage_ppu,bench_pulse_rate_kps,4422
borage_ppu,cell_area_um2,461322
borage_ppu,core_area_um2,6.72989e+06
borage_ppu,die_area_um2,6.77201e+06
borage_ppu,excepted_endpoints,304
borage_ppu,exceptions,48
borage_ppu,hold_slack_ns,0.09024
borage_ppu,max_delays_ns,28
borage_ppu,period_ns,8.696
borage_ppu,power_mw,102.812
borage_ppu,setup_slack_ns,0.299986
borage_ppu,synth_cells,17328
borage_ppu,timed_endpoints,18107
borage_ppu,wire_length_um,4.57792e+06
borage_ppu-eco,bench_loss_pct,34.99
borage_ppu-eco,bench_pulse_rate_kps,4422
borage_ppu-eco,cell_area_um2,465738
borage_ppu-eco,core_area_um2,6.72989e+06
borage_ppu-eco,die_area_um2,6.77201e+06
borage_ppu-eco,excepted_endpoints,304
borage_ppu-eco,exceptions,48
borage_ppu-eco,hold_slack_ns,0.163805
borage_ppu-eco,max_delays_ns,28
borage_ppu-eco,period_ns,8.696
borage_ppu-eco,power_mw,102.823
borage_ppu-eco,setup_slack_ns,0.294137
borage_ppu-eco,synth_cells,17328
borage_ppu-eco,timed_endpoints,18107
borage_ppu-eco,wire_length_um,4.58445e+06
borage_ppu-g125,bench_loss_pct,34.99
borage_ppu-g125,bench_pulse_rate_kps,4806
borage_ppu-g125,cell_area_um2,468710
borage_ppu-g125,core_area_um2,6.72989e+06
borage_ppu-g125,die_area_um2,6.77201e+06
borage_ppu-g125,excepted_endpoints,304
borage_ppu-g125,exceptions,48
borage_ppu-g125,hold_slack_ns,0.111845
borage_ppu-g125,max_delays_ns,27.5
borage_ppu-g125,period_ns,8
borage_ppu-g125,power_mw,111.906
borage_ppu-g125,setup_slack_ns,0.317904
borage_ppu-g125,synth_cells,16902
borage_ppu-g125,timed_endpoints,18107
borage_ppu-g125,wire_length_um,5.18017e+06
ppu_lane,bench_loss_pct,34.99
ppu_lane,bench_pulse_rate_kps,4422
ppu_lane,cell_area_um2,474426
ppu_lane,core_area_um2,1.22136e+06
ppu_lane,die_area_um2,1.23934e+06
ppu_lane,excepted_endpoints,80
ppu_lane,exceptions,19
ppu_lane,hold_slack_ns,0.110287
ppu_lane,max_delays_ns,8
ppu_lane,period_ns,8.696
ppu_lane,power_mw,18.6704
ppu_lane,setup_slack_ns,0.702103
ppu_lane,synth_cells,21083
ppu_lane,timed_endpoints,19232
ppu_lane,wire_length_um,1.21586e+06
ppu_lane-g125,bench_loss_pct,34.99
ppu_lane-g125,bench_pulse_rate_kps,4806
ppu_lane-g125,cell_area_um2,478965
ppu_lane-g125,core_area_um2,1.22136e+06
ppu_lane-g125,die_area_um2,1.23934e+06
ppu_lane-g125,excepted_endpoints,82
ppu_lane-g125,exceptions,19
ppu_lane-g125,hold_slack_ns,0.098018
ppu_lane-g125,max_delays_ns,7.5
ppu_lane-g125,period_ns,8
ppu_lane-g125,power_mw,20.4627
ppu_lane-g125,setup_slack_ns,0.673643
ppu_lane-g125,synth_cells,21222
ppu_lane-g125,timed_endpoints,19233
ppu_lane-g125,wire_length_um,1.24427e+06

name,figure,value
borage_ppu,bench_loss_pct,34.99
borage_ppu,bench_pulse_rate_kps,4422
borage_ppu,cell_area_um2,468039
borage_ppu,core_area_um2,6.72989e+06
borage_ppu,die_area_um2,6.77201e+06
borage_ppu,excepted_endpoints,320
borage_ppu,exceptions,52
borage_ppu,hold_slack_ns,0.102943
borage_ppu,max_delays_ns,28
borage_ppu,period_ns,8.696
borage_ppu,power_mw,104.054
borage_ppu,setup_slack_ns,0.413757
borage_ppu,synth_cells,18002
borage_ppu,timed_endpoints,18780
borage_ppu,wire_length_um,4.68293e+06
borage_ppu-eco,bench_loss_pct,34.99
borage_ppu-eco,bench_pulse_rate_kps,4422
borage_ppu-eco,cell_area_um2,472504
borage_ppu-eco,core_area_um2,6.72989e+06
borage_ppu-eco,die_area_um2,6.77201e+06
borage_ppu-eco,excepted_endpoints,320
borage_ppu-eco,exceptions,52
borage_ppu-eco,hold_slack_ns,0.147218
borage_ppu-eco,max_delays_ns,28
borage_ppu-eco,period_ns,8.696
borage_ppu-eco,power_mw,104.064
borage_ppu-eco,setup_slack_ns,0.386198
borage_ppu-eco,synth_cells,18002
borage_ppu-eco,timed_endpoints,18780
borage_ppu-eco,wire_length_um,4.69038e+06
borage_ppu-g125,bench_loss_pct,34.99
borage_ppu-g125,bench_pulse_rate_kps,4806
borage_ppu-g125,cell_area_um2,491641
borage_ppu-g125,core_area_um2,6.72989e+06
borage_ppu-g125,die_area_um2,6.77201e+06
borage_ppu-g125,excepted_endpoints,322
borage_ppu-g125,exceptions,52
borage_ppu-g125,hold_slack_ns,0.082569
borage_ppu-g125,max_delays_ns,27.5
borage_ppu-g125,period_ns,8
borage_ppu-g125,power_mw,113.767
borage_ppu-g125,setup_slack_ns,0.507502
borage_ppu-g125,synth_cells,17956
borage_ppu-g125,timed_endpoints,18781
borage_ppu-g125,wire_length_um,4.9948e+06
borage_ppu-revb,bench_loss_pct,34.99
borage_ppu-revb,bench_pulse_rate_kps,4422
borage_ppu-revb,cell_area_um2,472504
borage_ppu-revb,core_area_um2,6.72989e+06
borage_ppu-revb,die_area_um2,6.77201e+06
borage_ppu-revb,excepted_endpoints,320
borage_ppu-revb,exceptions,52
borage_ppu-revb,hold_slack_ns,0.145104
borage_ppu-revb,max_delays_ns,28
borage_ppu-revb,period_ns,8.696
borage_ppu-revb,power_mw,104.067
borage_ppu-revb,setup_slack_ns,0.388947
borage_ppu-revb,synth_cells,17579
borage_ppu-revb,timed_endpoints,18786
borage_ppu-revb,wire_length_um,4.69504e+06
borage_ppu-revb-g125,bench_loss_pct,34.99
borage_ppu-revb-g125,bench_pulse_rate_kps,4806
borage_ppu-revb-g125,cell_area_um2,491641
borage_ppu-revb-g125,core_area_um2,6.72989e+06
borage_ppu-revb-g125,die_area_um2,6.77201e+06
borage_ppu-revb-g125,excepted_endpoints,322
borage_ppu-revb-g125,exceptions,52
borage_ppu-revb-g125,hold_slack_ns,0.082569
borage_ppu-revb-g125,max_delays_ns,27.5
borage_ppu-revb-g125,period_ns,8
borage_ppu-revb-g125,power_mw,113.775
borage_ppu-revb-g125,setup_slack_ns,0.498747
borage_ppu-revb-g125,synth_cells,17556
borage_ppu-revb-g125,timed_endpoints,18787
borage_ppu-revb-g125,wire_length_um,5.00507e+06
ppu_lane,bench_loss_pct,34.99
ppu_lane,bench_pulse_rate_kps,4422
ppu_lane,cell_area_um2,481500
ppu_lane,core_area_um2,1.22136e+06
ppu_lane,die_area_um2,1.23934e+06
ppu_lane,excepted_endpoints,80
ppu_lane,exceptions,19
ppu_lane,hold_slack_ns,0.127894
ppu_lane,max_delays_ns,8
ppu_lane,period_ns,8.696
ppu_lane,power_mw,18.855
ppu_lane,setup_slack_ns,0.589584
ppu_lane,synth_cells,21040
ppu_lane,timed_endpoints,19232
ppu_lane,wire_length_um,1.24785e+06
ppu_lane-g125,bench_loss_pct,34.99
ppu_lane-g125,bench_pulse_rate_kps,4806
ppu_lane-g125,cell_area_um2,485018
ppu_lane-g125,core_area_um2,1.22136e+06
ppu_lane-g125,die_area_um2,1.23934e+06
ppu_lane-g125,excepted_endpoints,80
ppu_lane-g125,exceptions,19
ppu_lane-g125,hold_slack_ns,0.135664
ppu_lane-g125,max_delays_ns,7.5
ppu_lane-g125,period_ns,8
ppu_lane-g125,power_mw,20.6656
ppu_lane-g125,setup_slack_ns,0.562731
ppu_lane-g125,synth_cells,21159
ppu_lane-g125,timed_endpoints,19232
ppu_lane-g125,wire_length_um,1.28507e+06

name,figure,value
borage_ppu,bench_loss_pct,34.99
borage_ppu,bench_pulse_rate_kps,4422
borage_ppu,cell_area_um2,486667
borage_ppu,core_area_um2,6.72989e+06
borage_ppu,die_area_um2,6.77201e+06
borage_ppu,excepted_endpoints,322
borage_ppu,exceptions,52
borage_ppu,hold_slack_ns,0.090004
borage_ppu,max_delays_ns,28
borage_ppu,period_ns,8.696
borage_ppu,power_mw,104.063
borage_ppu,setup_slack_ns,0.212318
borage_ppu,synth_cells,18002
borage_ppu,timed_endpoints,18781
borage_ppu,wire_length_um,4.74631e+06
borage_ppu-eco,bench_loss_pct,34.99
borage_ppu-eco,bench_pulse_rate_kps,4422
borage_ppu-eco,cell_area_um2,477445
borage_ppu-eco,core_area_um2,6.72989e+06
borage_ppu-eco,die_area_um2,6.77201e+06
borage_ppu-eco,excepted_endpoints,304
borage_ppu-eco,exceptions,48
borage_ppu-eco,hold_slack_ns,0.152895
borage_ppu-eco,max_delays_ns,28
borage_ppu-eco,period_ns,8.696
borage_ppu-eco,power_mw,104.155
borage_ppu-eco,setup_slack_ns,0.093719
borage_ppu-eco,synth_cells,17188
borage_ppu-eco,timed_endpoints,18289
borage_ppu-eco,wire_length_um,5.26144e+06
borage_ppu-g125,bench_loss_pct,34.99
borage_ppu-g125,bench_pulse_rate_kps,4806
borage_ppu-g125,cell_area_um2,469843
borage_ppu-g125,core_area_um2,6.72989e+06
borage_ppu-g125,die_area_um2,6.77201e+06
borage_ppu-g125,excepted_endpoints,304
borage_ppu-g125,exceptions,48
borage_ppu-g125,hold_slack_ns,0.090532
borage_ppu-g125,max_delays_ns,27.5
borage_ppu-g125,period_ns,8
borage_ppu-g125,power_mw,113.874
borage_ppu-g125,setup_slack_ns,0.209432
borage_ppu-g125,synth_cells,17511
borage_ppu-g125,timed_endpoints,18303
borage_ppu-g125,wire_length_um,5.10834e+06
borage_ppu-revb,bench_loss_pct,34.99
borage_ppu-revb,bench_pulse_rate_kps,4422
borage_ppu-revb,cell_area_um2,477445
borage_ppu-revb,core_area_um2,6.72989e+06
borage_ppu-revb,die_area_um2,6.77201e+06
borage_ppu-revb,excepted_endpoints,304
borage_ppu-revb,exceptions,48
borage_ppu-revb,hold_slack_ns,0.154224
borage_ppu-revb,max_delays_ns,28
borage_ppu-revb,period_ns,8.696
borage_ppu-revb,power_mw,104.163
borage_ppu-revb,setup_slack_ns,0.112651
borage_ppu-revb,synth_cells,17064
borage_ppu-revb,timed_endpoints,18295
borage_ppu-revb,wire_length_um,5.27262e+06
borage_ppu-revb-g125,bench_loss_pct,34.99
borage_ppu-revb-g125,bench_pulse_rate_kps,4806
borage_ppu-revb-g125,cell_area_um2,469843
borage_ppu-revb-g125,core_area_um2,6.72989e+06
borage_ppu-revb-g125,die_area_um2,6.77201e+06
borage_ppu-revb-g125,excepted_endpoints,304
borage_ppu-revb-g125,exceptions,48
borage_ppu-revb-g125,hold_slack_ns,0.090532
borage_ppu-revb-g125,max_delays_ns,27.5
borage_ppu-revb-g125,period_ns,8
borage_ppu-revb-g125,power_mw,113.878
borage_ppu-revb-g125,setup_slack_ns,0.20171
borage_ppu-revb-g125,synth_cells,17485
borage_ppu-revb-g125,timed_endpoints,18309
borage_ppu-revb-g125,wire_length_um,5.11665e+06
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
ppu_lane-g125,cell_area_um2,485305
ppu_lane-g125,core_area_um2,1.22136e+06
ppu_lane-g125,die_area_um2,1.23934e+06
ppu_lane-g125,excepted_endpoints,80
ppu_lane-g125,exceptions,19
ppu_lane-g125,hold_slack_ns,0.137256
ppu_lane-g125,max_delays_ns,7.5
ppu_lane-g125,period_ns,8
ppu_lane-g125,power_mw,20.653
ppu_lane-g125,setup_slack_ns,0.686368
ppu_lane-g125,synth_cells,21159
ppu_lane-g125,timed_endpoints,19232
ppu_lane-g125,wire_length_um,1.28383e+06

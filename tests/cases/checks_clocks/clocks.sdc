# Clocks of the bad case, with the project's derates

create_clock -name clk_core -period 8.696 [get_ports clk_core]
create_clock -name adc_clk -period 20.0 [get_ports adc_clk]
set_propagated_clock [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

set_input_delay -clock clk_core 0.0 [get_ports din]
set_input_delay -clock adc_clk 1.0 [get_ports {adc_data* adc_ts_mark}]

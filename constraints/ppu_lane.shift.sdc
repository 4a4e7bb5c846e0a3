# ppu_lane, mode shift

# test_clk
create_clock -name test_clk -period 40.0 [get_ports test_clk]
set_clock_uncertainty -setup 1.20 [get_clocks test_clk]
set_clock_uncertainty -hold 0.05 [get_clocks test_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test controls
# Scan shift: test_mode puts test_clk on every clock root of the lane.
set_case_analysis 1 [get_ports test_mode]
# Scan shift: every scan flop takes SCD, and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# The functional clocks reach only the clock muxes, which test_mode holds on test_clk.
set_case_analysis 0 [get_ports {clk_core adc_clk}]
# The top's reset synchronizers hold these two inactive while test_mode is high, so the chains can shift.
set_case_analysis 1 [get_ports {rst_core_n adc_rst_n}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
set clock_ports [get_ports {clk_core adc_clk test_clk}]
set data_inputs [get_ports {adc_rst_n adc_data* adc_ts_mark rst_* ctl_* cfg_* tpl_write tpl_read tpl_addr* tpl_wdata* evt_ready scan_in*}]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X $clock_ports
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $data_inputs
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

set test_mean [at_mean_arrival test_clk]

# Functional pins
set functional_inputs [get_ports {adc_data* adc_ts_mark rst_adc_n ctl_* cfg_* tpl_write tpl_read tpl_addr* tpl_wdata* evt_ready}]
set_input_delay {*}$test_mean -max 20.0 $functional_inputs
set_input_delay {*}$test_mean -min 0.0 $functional_inputs

set functional_outputs [get_ports {tpl_rdata* evt_valid evt_key* evt_data* wm_* stat_*}]
set_output_delay {*}$test_mean -max 20.0 $functional_outputs
set_output_delay {*}$test_mean -min 0.0 $functional_outputs

# Scan chains
# scan_out comes from a lock-up latch that opens on the falling edge, so it moves half a period late.
# The next lane's scan_in is that pin one wire later, and lane 0's is the die's scan_in. Before the
# chains are stitched each scan_in runs through its latch to scan_out, and that path fails here.
set_input_delay {*}$test_mean -max 22.0 [get_ports scan_in*]
set_input_delay {*}$test_mean -min 0.0 [get_ports scan_in*]
set_output_delay {*}$test_mean -max 17.3 [get_ports scan_out*]
set_output_delay {*}$test_mean -min 0.0 [get_ports scan_out*]

# borage_ppu, mode shift

# test_clk
create_clock -name test_clk -period 40.0 [get_ports test_clk]
set_clock_uncertainty -setup 1.20 [get_clocks test_clk]
set_clock_uncertainty -hold 0.05 [get_clocks test_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test controls
# Scan shift: test_mode puts test_clk on every clock root of both levels and holds the synchronized resets off.
set_case_analysis 1 [get_ports test_mode]
# Scan shift: every scan flop takes SCD, and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# The functional clocks reach only the clock muxes, which test_mode holds on test_clk.
set_case_analysis 0 [get_ports {clk_core adc_clk ro_clk pclk}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
set clock_ports [get_ports {clk_core adc_clk ro_clk pclk test_clk}]
set data_inputs [get_ports {core_rst_n ctl_* adc_rst_n adc_data* ro_rst_n evt_ready presetn apb_sel apb_enable apb_write apb_addr* apb_wdata* scan_in*}]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X $clock_ports
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $data_inputs
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

set test_mean [at_mean_arrival test_clk]

# Scan chains
set_input_delay {*}$test_mean -max 20.0 [get_ports scan_in*]
set_input_delay {*}$test_mean -min 0.0 [get_ports scan_in*]
set_output_delay {*}$test_mean -max 20.0 [get_ports scan_out*]
set_output_delay {*}$test_mean -min 0.0 [get_ports scan_out*]

# Functional pins
set functional_inputs [get_ports {ctl_* adc_data* evt_ready apb_sel apb_enable apb_write apb_addr* apb_wdata*}]
set_input_delay {*}$test_mean -max 20.0 $functional_inputs
set_input_delay {*}$test_mean -min 0.0 $functional_inputs
set functional_outputs [get_ports {evt_data* evt_valid apb_rdata* apb_ready apb_slverr}]
set_output_delay {*}$test_mean -max 20.0 $functional_outputs
set_output_delay {*}$test_mean -min 0.0 $functional_outputs

# Resets
# The raw resets stay asynchronous in shift, and test_mode holds every synchronizer's output high. We
# bound each into its synchronizers at half the test_clk period, like the other pins.
set_input_delay {*}$test_mean 0.0 [get_ports {core_rst_n adc_rst_n ro_rst_n presetn}]
set reset_stages [get_pins {u_reset.u_*_sync.stage*/RESET_B}]
set_max_delay 20.0 -ignore_clock_latency -from [get_ports {core_rst_n adc_rst_n ro_rst_n presetn}] -to $reset_stages
set_false_path -hold -from [get_ports {core_rst_n adc_rst_n ro_rst_n presetn}] -to $reset_stages

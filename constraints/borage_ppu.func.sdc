# borage_ppu, mode func

# clk_core
create_clock -name clk_core -period 8.696 [get_ports clk_core]
set_clock_uncertainty -setup 0.26 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# adc_clk
create_clock -name adc_clk -period 20.0 [get_ports adc_clk]
set_clock_uncertainty -setup 0.60 [get_clocks adc_clk]
set_clock_uncertainty -hold 0.05 [get_clocks adc_clk]

# ro_clk
create_clock -name ro_clk -period 16.0 [get_ports ro_clk]
set_clock_uncertainty -setup 0.48 [get_clocks ro_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ro_clk]

# pclk
create_clock -name pclk -period 40.0 [get_ports pclk]
set_clock_uncertainty -setup 1.20 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks pclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test controls
# Functional mode: the clock muxes pass the functional clocks, and every scan flop takes its D input.
set_case_analysis 0 [get_ports test_mode]
# Functional mode: scan enable low, so clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]
# test_clk reaches only the clock muxes, which test_mode holds on the functional clocks.
set_case_analysis 0 [get_ports test_clk]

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

# ADC buses, west
# Forwarded with adc_clk, so timed from the clock at the pin and the trunk's insertion counts.
set adc_bus [get_ports adc_data*]
set_input_delay -clock adc_clk -max 9.0 $adc_bus
set_input_delay -clock adc_clk -min 1.5 $adc_bus

# Event stream, east
# ro_clk comes from the serializer that takes the events, so the stream is timed from the clock at the pin.
set event_outputs [get_ports {evt_data* evt_valid}]
set_output_delay -clock ro_clk -max 7.0 $event_outputs
set_output_delay -clock ro_clk -min 0.0 $event_outputs
set_input_delay -clock ro_clk -max 6.4 [get_ports evt_ready]
set_input_delay -clock ro_clk -min 0.0 [get_ports evt_ready]

# APB, north
set pclk_mean [at_mean_arrival pclk]
set apb_inputs [get_ports {apb_sel apb_enable apb_write apb_addr* apb_wdata*}]
set_input_delay {*}$pclk_mean -max 16.0 $apb_inputs
set_input_delay {*}$pclk_mean -min 0.0 $apb_inputs
set apb_outputs [get_ports {apb_rdata* apb_ready apb_slverr}]
set_output_delay {*}$pclk_mean -max 20.0 $apb_outputs
set_output_delay {*}$pclk_mean -min 0.0 $apb_outputs

# Control strobes, north
set core_mean [at_mean_arrival clk_core]
set_input_delay {*}$core_mean -max 3.9 [get_ports ctl_*]
set_input_delay {*}$core_mean -min 0.0 [get_ports ctl_*]

# Scan pins, north
# The chains carry nothing in this mode, but their wires are real paths on clk_core. We give them half
# a period, which leaves lane 0 the arrival that its own scan_in budget assumes.
set_input_delay {*}$core_mean -max 4.35 [get_ports scan_in*]
set_input_delay {*}$core_mean -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core_mean -max 4.35 [get_ports scan_out*]
set_output_delay {*}$core_mean -min 0.0 [get_ports scan_out*]

# borage_ppu, mode func

# Speed grade
# The build and sign-off set SPEED_GRADE. A grade gives the clk_core period, the top's share of
# a lane pin path (60% of the period, the lane's input and output delay) and the bound on
# crossings and resets, under one period.
set speed_grade [expr {[info exists ::env(SPEED_GRADE)] ? $::env(SPEED_GRADE) : "g115"}]
lassign [dict get {g115 {8.696 5.22 8.0} g125 {8.0 4.8 7.5}} $speed_grade] core_period core_budget core_bound

# clk_core
create_clock -name clk_core -period $core_period [get_ports clk_core]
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
# Functional mode: the clock muxes pass the functional clocks, and the reset synchronizers run.
set_case_analysis 0 [get_ports test_mode]
# Functional mode: scan enable low, so every scan flop takes D and clock gates follow their enables.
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
# The chains shift only in mode shift, and no flop takes SCD while scan_en is low. We bound the pins
# like asynchronous inputs, as the lanes bound their own.
set_input_delay {*}$core_mean 0.0 [get_ports scan_in*]
set_output_delay {*}$core_mean 0.0 [get_ports scan_out*]
set_max_delay $core_bound -ignore_clock_latency -from [get_ports scan_in*]
set_false_path -hold -from [get_ports scan_in*]
set_max_delay $core_bound -ignore_clock_latency -to [get_ports scan_out*]
set_false_path -hold -to [get_ports scan_out*]

# Scan steps out of the lanes
# A lane's chains leave through clk_core latches. A step into the next lane's chain 0 starts on
# adc_clk flops, and the stitching by location can lead a step to a pclk or ro_clk flop of the top,
# so those steps are crossings. The steps within clk_core are timed.
set lane_scan_out [get_pins {u_lane*/scan_out*}]
set other_clocks [get_clocks {adc_clk ro_clk pclk}]
set_max_delay $core_bound -ignore_clock_latency -through $lane_scan_out -to $other_clocks
set_false_path -hold -through $lane_scan_out -to $other_clocks

# Resets
# Each raw reset is asynchronous and enters only its own reset synchronizers, where it clears every
# stage at once. We bound it under one clk_core period, so that the stages of all copies
# of one reset see it within a cycle of each other. The input delay only gives the port a clock.

# Core reset into its synchronizers in clk_core and adc_clk
set_input_delay {*}$core_mean 0.0 [get_ports core_rst_n]
set core_reset_stages [get_pins {u_reset.u_core_sync.stage*/RESET_B u_reset.u_core_in_adc_sync.stage*/RESET_B}]
set_max_delay $core_bound -ignore_clock_latency -from [get_ports core_rst_n] -to $core_reset_stages
set_false_path -hold -from [get_ports core_rst_n] -to $core_reset_stages

# ADC reset into its synchronizer
set_input_delay -clock adc_clk 0.0 [get_ports adc_rst_n]
set adc_reset_stages [get_pins {u_reset.u_adc_sync.stage*/RESET_B}]
set_max_delay $core_bound -ignore_clock_latency -from [get_ports adc_rst_n] -to $adc_reset_stages
set_false_path -hold -from [get_ports adc_rst_n] -to $adc_reset_stages

# Readout reset into its synchronizer
set_input_delay -clock ro_clk 0.0 [get_ports ro_rst_n]
set ro_reset_stages [get_pins {u_reset.u_ro_sync.stage*/RESET_B}]
set_max_delay $core_bound -ignore_clock_latency -from [get_ports ro_rst_n] -to $ro_reset_stages
set_false_path -hold -from [get_ports ro_rst_n] -to $ro_reset_stages

# APB reset into its synchronizer
set_input_delay {*}$pclk_mean 0.0 [get_ports presetn]
set apb_reset_stages [get_pins {u_reset.u_apb_sync.stage*/RESET_B}]
set_max_delay $core_bound -ignore_clock_latency -from [get_ports presetn] -to $apb_reset_stages
set_false_path -hold -from [get_ports presetn] -to $apb_reset_stages

# Clock-domain crossings
# Every crossing below is bounded by core_bound, under one clk_core period, the fastest clock on either
# side of any of them. The bits of a Gray pointer then reach their synchronizer within one cycle of
# each other, and held data has settled long before the synchronized request or acknowledge that
# admits it.

# Reset copies
# Stretched ADC reset into clk_core
set adc_copy [get_cells {u_reset.u_adc_stretch.hold_n*}]
set adc_copy_sync [get_pins {u_reset.u_adc_to_core.stage[0]*/D}]
set_max_delay $core_bound -ignore_clock_latency -from $adc_copy -to $adc_copy_sync
set_false_path -hold -from $adc_copy -to $adc_copy_sync

# Stretched readout reset into clk_core
set ro_copy [get_cells {u_reset.u_ro_stretch.hold_n*}]
set ro_copy_sync [get_pins {u_reset.u_ro_to_core.stage[0]*/D}]
set_max_delay $core_bound -ignore_clock_latency -from $ro_copy -to $ro_copy_sync
set_false_path -hold -from $ro_copy -to $ro_copy_sync

# Stretched core reset into ro_clk and pclk
set core_copy [get_cells {u_reset.u_core_stretch.hold_n*}]
set core_copy_sync [get_pins {u_reset.u_core_to_ro.stage[0]*/D u_reset.u_core_to_apb.stage[0]*/D}]
set_max_delay $core_bound -ignore_clock_latency -from $core_copy -to $core_copy_sync
set_false_path -hold -from $core_copy -to $core_copy_sync

# Unstretched core reset into pclk
set core_running [get_cells {u_reset.core_running*}]
set core_running_sync [get_pins {u_reset.u_core_reset_to_apb.stage[0]*/D}]
set_max_delay $core_bound -ignore_clock_latency -from $core_running -to $core_running_sync
set_false_path -hold -from $core_running -to $core_running_sync

# Timestamp mark, clk_core to adc_clk and back
# Request toggle into adc_clk
set mark_request [get_cells {u_ts_mark.request*}]
set mark_request_sync [get_pins {u_ts_mark.u_request_sync.stage[0]*/D}]
set_max_delay $core_bound -ignore_clock_latency -from $mark_request -to $mark_request_sync
set_false_path -hold -from $mark_request -to $mark_request_sync

# Acknowledge toggle back into clk_core
set mark_acknowledge [get_cells {u_ts_mark.acknowledge*}]
set mark_acknowledge_sync [get_pins {u_ts_mark.u_acknowledge_sync.stage[0]*/D}]
set_max_delay $core_bound -ignore_clock_latency -from $mark_acknowledge -to $mark_acknowledge_sync
set_false_path -hold -from $mark_acknowledge -to $mark_acknowledge_sync

# Event buffer pointers, clk_core to ro_clk and back
# Gray write pointer into four stages
set buffer_write_pointer [get_cells {u_event_buffer.write_gray*}]
set buffer_write_pointer_sync [get_pins {u_event_buffer.u_write_pointer_sync.stage[0]*/D}]
set_max_delay $core_bound -ignore_clock_latency -from $buffer_write_pointer -to $buffer_write_pointer_sync
set_false_path -hold -from $buffer_write_pointer -to $buffer_write_pointer_sync

# Gray read pointer into four stages
set buffer_read_pointer [get_cells {u_event_buffer.read_gray*}]
set buffer_read_pointer_sync [get_pins {u_event_buffer.u_read_pointer_sync.stage[0]*/D}]
set_max_delay $core_bound -ignore_clock_latency -from $buffer_read_pointer -to $buffer_read_pointer_sync
set_false_path -hold -from $buffer_read_pointer -to $buffer_read_pointer_sync

# APB command queue, pclk to clk_core and back
# Gray write pointer into clk_core
set apb_write_pointer [get_cells {u_apb.write_gray*}]
set apb_write_pointer_sync [get_pins {u_apb.u_core.u_write_pointer_sync.stage[0]*/D}]
set_max_delay $core_bound -ignore_clock_latency -from $apb_write_pointer -to $apb_write_pointer_sync
set_false_path -hold -from $apb_write_pointer -to $apb_write_pointer_sync

# Clearing level into clk_core
set apb_clearing [get_cells {u_apb.clearing*}]
set apb_clearing_sync [get_pins {u_apb.u_core.u_clearing_sync.stage[0]*/D}]
set_max_delay $core_bound -ignore_clock_latency -from $apb_clearing -to $apb_clearing_sync
set_false_path -hold -from $apb_clearing -to $apb_clearing_sync

# Clearing's echo back into pclk
set apb_clearing_seen [get_cells {u_apb.u_core.clearing_seen*}]
set apb_clearing_echo_sync [get_pins {u_apb.u_clearing_echo_sync.stage[0]*/D}]
set_max_delay $core_bound -ignore_clock_latency -from $apb_clearing_seen -to $apb_clearing_echo_sync
set_false_path -hold -from $apb_clearing_seen -to $apb_clearing_echo_sync

# Queue entries, copied once the write pointer that publishes them arrives
set apb_entries [get_cells {u_apb.entry_addr* u_apb.entry_write* u_apb.entry_wdata*}]
set apb_command_copy [get_pins {u_apb.u_core.command_*/D}]
set_max_delay $core_bound -ignore_clock_latency -from $apb_entries -to $apb_command_copy
set_false_path -hold -from $apb_entries -to $apb_command_copy

# Gray read pointer back into pclk
set apb_read_pointer [get_cells {u_apb.u_core.read_gray*}]
set apb_read_pointer_sync [get_pins {u_apb.u_read_pointer_sync.stage[0]*/D}]
set_max_delay $core_bound -ignore_clock_latency -from $apb_read_pointer -to $apb_read_pointer_sync
set_false_path -hold -from $apb_read_pointer -to $apb_read_pointer_sync

# Read data and error, taken once the read pointer has passed the command
set apb_response [get_cells {u_apb.u_core.rdata* u_apb.u_core.slverr*}]
set apb_response_capture [get_pins {u_apb.apb_rdata*/D u_apb.apb_slverr*/D}]
set_max_delay $core_bound -ignore_clock_latency -from $apb_response -to $apb_response_capture
set_false_path -hold -from $apb_response -to $apb_response_capture

# Scan hops between domains
# The kit's scan flops check SCD whatever scan_en holds, so in func a chain's step out of the lock-up
# latch at a change of domain is timed as a crossing. We bound it like the others. The latches are
# added by the flow's scan stitching, so before that step there is nothing to bound.
set lockup_latches [get_cells -quiet scan_lockup_*]
if {[llength $lockup_latches]} {
    set_max_delay $core_bound -ignore_clock_latency -from $lockup_latches
    set_false_path -hold -from $lockup_latches
}

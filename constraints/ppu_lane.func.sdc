# ppu_lane, mode func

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

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test controls
# Functional mode: the clock muxes pass clk_core and adc_clk.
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
set clock_ports [get_ports {clk_core adc_clk test_clk}]
set data_inputs [get_ports {adc_rst_n adc_data* adc_ts_mark rst_* ctl_* cfg_* tpl_write tpl_read tpl_addr* tpl_wdata* evt_ready scan_in*}]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X $clock_ports
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $data_inputs
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# ADC pins, west edge
# The bus is timed from adc_clk at the lane's own pin, like the top's bus at the die's pin.
set adc_bus [get_ports adc_data*]
set_input_delay -clock adc_clk -max 8.8 $adc_bus
set_input_delay -clock adc_clk -min 0.6 $adc_bus

set adc_mean [at_mean_arrival adc_clk]
set adc_controls [get_ports {adc_ts_mark adc_rst_n}]
set_input_delay {*}$adc_mean -max 10.0 $adc_controls
set_input_delay {*}$adc_mean -min 0.0 $adc_controls

# Core pins, east edge
set core_mean [at_mean_arrival clk_core]
set core_inputs [get_ports {rst_core_n rst_adc_n ctl_* cfg_* tpl_write tpl_read tpl_addr* tpl_wdata* evt_ready}]
set_input_delay {*}$core_mean -max $core_budget $core_inputs
set_input_delay {*}$core_mean -min 0.0 $core_inputs

set core_outputs [get_ports {tpl_rdata* evt_valid evt_key* evt_data* wm_* stat_*}]
set_output_delay {*}$core_mean -max $core_budget $core_outputs
set_output_delay {*}$core_mean -min 0.0 $core_outputs

# Scan pins, east edge
# The chains shift only in mode shift, and no flop takes SCD while scan_en is low. We bound the pins
# like asynchronous ones, because before stitching each scan_in runs straight through its lock-up latch
# to scan_out, which no budget on clk_core could hold.
set_input_delay {*}$core_mean 0.0 [get_ports scan_in*]
set_output_delay {*}$core_mean 0.0 [get_ports scan_out*]
set_max_delay $core_bound -ignore_clock_latency -from [get_ports scan_in*]
set_false_path -hold -from [get_ports scan_in*]
set_max_delay $core_bound -ignore_clock_latency -to [get_ports scan_out*]
set_false_path -hold -to [get_ports scan_out*]

# Sample FIFO, adc_clk to clk_core
# Each crossing is bounded by core_bound, under one clk_core period, the faster side. The bits of a Gray
# pointer then reach their synchronizer within one read cycle of each other, and a word has settled
# before the pointer that admits it has passed the four read-side stages.

# Gray write pointer into four stages
set write_pointer [get_cells {u_sample_fifo.write_gray_q*}]
set write_pointer_sync [get_pins {u_sample_fifo.u_write_pointer_sync.stage[0]*/D}]
set_max_delay $core_bound -ignore_clock_latency -from $write_pointer -to $write_pointer_sync
set_false_path -hold -from $write_pointer -to $write_pointer_sync

# FIFO words, admitted by the write pointer
set words [get_cells {u_sample_fifo.g_word*.word_q*}]
set word_capture [get_pins {u_sample_fifo.read_word_q*/D}]
set_max_delay $core_bound -ignore_clock_latency -from $words -to $word_capture
set_false_path -hold -from $words -to $word_capture

# Sample FIFO, clk_core to adc_clk
# Gray read pointer into two stages
set read_pointer [get_cells {u_sample_fifo.read_gray_q*}]
set read_pointer_sync [get_pins {u_sample_fifo.u_read_pointer_sync.stage[0]*/D}]
set_max_delay $core_bound -ignore_clock_latency -from $read_pointer -to $read_pointer_sync
set_false_path -hold -from $read_pointer -to $read_pointer_sync

# Scan hops between domains
# The kit's scan flops check SCD whatever scan_en holds, so in func a chain's step out of the lock-up
# latch at a change of domain is timed as a crossing. We bound it like the others. The latches are
# added by the flow's scan stitching, so before that step there is nothing to bound.
set lockup_latches [get_cells -quiet scan_lockup_*]
if {[llength $lockup_latches]} {
    set_max_delay $core_bound -ignore_clock_latency -from $lockup_latches
    set_false_path -hold -from $lockup_latches
}

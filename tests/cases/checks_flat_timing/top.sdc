# Top of the bad case: a clk_core period that no path between the levels can meet

create_clock -name clk_core -period 0.6 [get_ports clk_core]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

set_input_delay -clock clk_core 0.0 [get_ports din]
set_output_delay -clock clk_core 0.0 [get_ports dout]

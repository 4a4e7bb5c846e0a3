# Lane of the bad case

create_clock -name clk_core -period 0.6 [get_ports clk_core]
set_input_delay -clock clk_core 0.0 [get_ports d]
set_output_delay -clock clk_core 0.0 [get_ports q]

# Inside the lane only the path through the delay cell is false, so the
# flat run must find the miss on the path from the top into each lane.
set_false_path -from [get_cells first_q] -to [get_pins last_q/D]

# On the lane's ports alone, so the flat run must drop it.
set_false_path -setup -from [get_ports d]

# The router's own options, which the flow scripts take from here

# Tree builder
# -max_skew bounds the skew that the builder would otherwise spend on timing.
# -no_gate_clones keeps each clock mux and gate single, because copies of a
# lane's adc_clk mux put nine loads on its port, over the kit's fanout of 8.
# -no_inverters keeps the tree of buffers that the early SRAM clocks are
# hung from.
set cts_options {-max_skew 0.15 -no_inverters -no_gate_clones}

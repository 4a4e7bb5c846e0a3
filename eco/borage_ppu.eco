# Changes to the routed top, applied in order by flow/eco.tcl (doc/eco.rst)

# Scan link of chain 4 from lane 2 to lane 3, the worst setup path of mode
# func. Its repeater drives 0.18 pF of wire at 0.58 ns of slew.
size load_slew17994 sg13g2_buf_8

# Hold margin of 0.15 ns at the fast corner, where the event SRAMs' data
# inputs had 0.112 ns
repair hold 0.15

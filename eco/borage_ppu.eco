# Changes to the routed top, applied in order by flow/eco.tcl (doc/eco.rst)

# Setup margin of 0.08 ns. Timed flat with the lanes, a lane pin into
# u_strobes read 0.02 ns worse than against the lane's model.
repair setup 0.08

# Hold margin of 0.15 ns at the fast corner, where the event SRAMs' data
# inputs have 0.120 ns. The first ECO (runs/top_eco_1.rst) also upsized a
# scan link repeater of the earlier layout, which the release layout no
# longer has.
repair hold 0.15

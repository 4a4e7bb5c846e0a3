# Changes to the routed top, applied in order by flow/eco.tcl (doc/eco.rst)

# Hold margin of 0.15 ns at the fast corner, where the event SRAMs' data
# inputs have 0.120 ns. The first ECO (runs/top_eco_1.rst) also upsized a
# scan link repeater of the earlier layout, which the release layout no
# longer has.
repair hold 0.15

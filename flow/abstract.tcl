# Lane abstract and the timing model of one corner, from the routed lane

set ::clock_tree_built 1
source flow/open.tcl
source flow/parasitics.tcl

# Timing model
# Only one corner is loaded, since with several the fast model would take
# the slow corner's clock-to-output.
read_spef [scaled_spef $level_dir/final.spef $corner]
file mkdir $level_dir/6_abstract
write_timing_model -library_name ${level}_$corner $level_dir/6_abstract/${level}_$corner.lib
if {$corner ne "slow"} {
  exit
}

# Abstract
# Metal1 to Metal5 are closed over the whole lane. TopMetal1 holds only the
# supply straps, which stand in the abstract as pins, so its blanket
# obstruction is taken out and the top can route between the straps.
set lef $level_dir/6_abstract/$level.lef
write_abstract_lef -bloat_occupied_layers $lef
set input [open $lef]
set text [read $input]
close $input
regsub {(OBS\n(?:.*\n)*?) *LAYER TopMetal1 ;\n *RECT [^\n]*\n} $text {\1} text

# Input gate areas are written for Metal5, where the lane's own wiring
# reaches the gate, so the top's antenna repair did not count them for its
# Metal3 and Metal4 wires, while sign-off does. They now hold on every layer.
regsub -all {(ANTENNAGATEAREA [0-9.]+) LAYER \S+ ;} $text {\1 ;} text
set output [open $lef w]
puts -nonewline $output $text
close $output

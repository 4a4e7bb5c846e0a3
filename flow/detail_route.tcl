# Detailed route

set ::clock_tree_built 1
source flow/open.tcl
source flow/report.tcl

set_routing_layers -signal $signal_layers
set bottom [lindex [split $signal_layers -] 0]
set top [lindex [split $signal_layers -] 1]
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
  -output_drc $level_dir/7_2_route_drc.rpt -verbose 1
check_antennas -report_file $level_dir/7_2_antennas.rpt
if {[file size $level_dir/7_2_route_drc.rpt] > 0} {
  error "detailed route left violations, see $level_dir/7_2_route_drc.rpt"
}

save_stage 7_2_route

# Global route, antenna repair and timing on the routes

set ::clock_tree_built 1
source flow/open.tcl
source flow/report.tcl

set_routing_layers -signal $signal_layers
foreach {layer share} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $share
}
# The top's margin and strip end a few gcell edges short by one or two
# tracks at the lanes' corners, wherever placement puts the last cells, and
# detailed routing closes them; the detailed route must then end clean.
set congestion_options {}
if {[info exists route_allow_congestion] && $route_allow_congestion} {
  set congestion_options -allow_congestion
}
global_route -congestion_iterations 100 {*}$congestion_options -congestion_report_file $level_dir/7_1_congestion.rpt -verbose
estimate_parasitics -global_routing

# Antennas
repair_antennas $antenna_cell -ratio_margin $antenna_margin
check_antennas -report_file $level_dir/7_1_antennas.rpt
estimate_parasitics -global_routing

# Slew, load and timing on the routes
# Cells that the repairs add or move are routed again at the end. The
# cells that the level bars from these repairs are too weak for its long
# wires, once extracted.
global_route -start_incremental
set_dont_use $repair_dont_use
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
repair_timing -setup -setup_margin $route_setup_margin -max_utilization $repair_max_utilization
repair_timing -hold -hold_margin $hold_margin -max_utilization $repair_max_utilization

# Long wires
# Setup repair can leave a buffer beside its driver and far from its loads.
# Where the level sets a limit, longer wires are buffered before they are
# routed, since the estimates read their resistance low.
if {$route_max_wire_length > 0} {
  repair_design -max_wire_length $route_max_wire_length -slew_margin $route_slew_margin -cap_margin $route_cap_margin
}
detailed_placement
global_route -end_incremental -congestion_report_file $level_dir/7_1_congestion.rpt
estimate_parasitics -global_routing

stage_report 7_1_global_route
save_stage 7_1_global_route

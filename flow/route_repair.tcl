# Repair on the extracted wires of the detailed route, and the routes of what it changed

set ::clock_tree_built 1
source flow/open.tcl
source flow/report.tcl

set_routing_layers -signal $signal_layers
set rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
extract_parasitics -ext_model_file $rules
write_spef $level_dir/7_3_routed.spef
read_spef $level_dir/7_3_routed.spef

# Slew, load and timing
# Global route estimates some long wires at a fraction of their routed
# load, so weak drivers that it left on them are repaired here. Cells that
# the repairs add or resize are routed again at the end.
global_route -start_incremental
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
repair_timing -setup -setup_margin $route_setup_margin -max_utilization $repair_max_utilization
repair_timing -hold -hold_margin $route_hold_margin -max_utilization $repair_max_utilization
detailed_placement
global_route -end_incremental

set bottom [lindex [split $signal_layers -] 0]
set top [lindex [split $signal_layers -] 1]
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
  -output_drc $level_dir/7_3_route_drc.rpt -verbose 1
check_antennas -report_file $level_dir/7_3_antennas.rpt

extract_parasitics -ext_model_file $rules
write_spef $level_dir/7_3_routed.spef
read_spef $level_dir/7_3_routed.spef
stage_report 7_3_route_repair
save_stage 7_3_route_repair

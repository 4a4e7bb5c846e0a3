# Fill, the final database, and timing on extracted wires

set ::clock_tree_built 1
source flow/open.tcl
source flow/report.tcl
source flow/parasitics.tcl

filler_placement $fill_cells
global_connect
check_placement -verbose

# The database is written before extraction, which drops the router's patches.
write_db $level_dir/final.odb
write_def $level_dir/final.def
write_verilog -remove_cells $fill_cells $level_dir/final.v

extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules -lef_res
write_spef $level_dir/final.spef
read_corner_parasitics $level_dir/final.spef
stage_report 8_final

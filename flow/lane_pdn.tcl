# Lane power grid

source flow/open.tcl

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid
# Metal1 rails are fed by stacked vias from TopMetal1 straps, which are the
# lane's supply pins.
define_pdn_grid -name core -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 {*}$topmetal1_strap
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAMs
# Their supply pins run upright on Metal4, so Metal5 straps cross them. The
# straps stop short of the row halo so that the rails beside it keep their vias.
# Over the logic Metal5 stays free for signals, since a strap there would sit
# on the rails' via stacks up to TopMetal1.
define_pdn_grid -name sram -macro -cells $sram_cells -halo $sram_grid_halo
add_pdn_stripe -grid sram -layer Metal5 {*}$sram_metal5_strap
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen -failed_via_report $level_dir/pdn_failed_vias.txt

# Every supply net must reach the pins
check_power_grid -net VDD -error_file $level_dir/pdn_vdd.rpt
check_power_grid -net VSS -error_file $level_dir/pdn_vss.rpt

save_stage 4_pdn

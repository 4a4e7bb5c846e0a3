# Top power grid

source flow/open.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Lanes' strap positions
# Taken from the first lane's pins, so that the top's straps lie exactly on
# them. The first strap of a set is the ground one.
set lane [lindex [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq $lane_block ? $inst : [continue]}}] 0]
set lane_x [[$lane getBBox] xMin]
proc first_strap {mterm} {
  set first {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set center [expr {([$box xMin] + [$box xMax]) / 2}]
      if {[[$box getTechLayer] getName] eq "TopMetal1" && ($first eq "" || $center < $first)} {
        set first $center
      }
    }
  }
  return $first
}
set lane_master [$lane getMaster]
set pitch_dbu [expr {round($topmetal1_pitch * $dbu)}]
set core_x0 [[$block getCoreArea] xMin]
set ground_x [expr {$lane_x + [first_strap [$lane_master findMTerm VSS]]}]
set power_x [expr {$lane_x + [first_strap [$lane_master findMTerm VDD]]}]
set offset [expr {double(($ground_x - $core_x0) % $pitch_dbu) / $dbu}]
set spacing [expr {double(($power_x - $ground_x) % $pitch_dbu) / $dbu - $topmetal1_width}]
set topmetal1_strap [list -width $topmetal1_width -pitch $topmetal1_pitch -offset $offset -spacing $spacing]
puts [format "grid: TopMetal1 straps at offset %.3f um, pitch %.2f um, spacing %.3f um" $offset $topmetal1_pitch $spacing]

# Standard-cell grid
# Metal5 straps run between two rails, clear of the rails' vias up to
# TopMetal1, and cross every margin, channel and band; the lanes stop them.
define_pdn_grid -name core -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer Metal5 {*}$metal5_strap
add_pdn_stripe -grid core -layer TopMetal1 {*}$topmetal1_strap

# The lanes' pitch leaves the rows of the west margin between two straps of
# one net, so the margin gets a pair of its own.
add_pdn_stripe -grid core -layer TopMetal1 {*}$west_margin_strap
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# Event SRAMs
define_pdn_grid -name sram -macro -cells $sram_cells -halo $sram_grid_halo
add_pdn_stripe -grid sram -layer Metal5 {*}$sram_metal5_strap
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# Pin clearance
# Metal5 straps that ran up to a lane's edge would cover the lane's Metal5
# pins at their height, and no wire could reach those pins. Obstructions on
# Metal5 beside both edges of each lane stop the straps short, and are taken
# out again once the grid is built.
set metal5 [[$block getTech] findLayer Metal5]
set clearances {}
foreach lane [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq $lane_block ? $inst : [continue]}}] {
  set box [$lane getBBox]
  set reach [expr {round($lane_pin_clearance * $dbu)}]
  set y0 [expr {[$box yMin] - round($macro_halo * $dbu)}]
  set y1 [expr {[$box yMax] + round($macro_halo * $dbu)}]
  lappend clearances [odb::dbObstruction_create $block $metal5 [expr {[$box xMin] - $reach}] $y0 [$box xMin] $y1]
  lappend clearances [odb::dbObstruction_create $block $metal5 [$box xMax] $y0 [expr {[$box xMax] + $reach}] $y1]
}

pdngen -failed_via_report $level_dir/pdn_failed_vias.txt

foreach obstruction $clearances {
  odb::dbObstruction_destroy $obstruction
}

# Lanes
# The grid stops at each lane's edge, and the lanes' own straps stop short
# of it, so every lane strap gets a TopMetal1 wire along its length that
# overlaps the top's strap on either side.
set topmetal1 [[$block getTech] findLayer TopMetal1]
foreach lane [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq $lane_block ? $inst : [continue]}}] {
  set box [$lane getBBox]
  set x0 [$box xMin]
  set y0 [expr {[$box yMin] - round($macro_halo * $dbu)}]
  set y1 [expr {[$box yMax] + round($macro_halo * $dbu)}]
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    set wire [odb::dbSWire_create $net ROUTED]
    foreach mpin [[[$lane getMaster] findMTerm $name] getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[$shape getTechLayer] eq $topmetal1} {
          odb::dbSBox_create $wire $topmetal1 [expr {$x0 + [$shape xMin]}] $y0 [expr {$x0 + [$shape xMax]}] $y1 STRIPE
        }
      }
    }
  }
}

check_power_grid -net VDD -error_file $level_dir/pdn_vdd.rpt
check_power_grid -net VSS -error_file $level_dir/pdn_vss.rpt

save_stage 4_pdn

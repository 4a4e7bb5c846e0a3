# Top floorplan around the placed lane's abstract

source flow/open.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc snap {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}

# Instances of a master, in order of their names
proc instances_of {master} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}

set lane_insts [instances_of $lane_block]
set sram_insts [instances_of $event_sram]
set lane_master [[lindex $lane_insts 0] getMaster]
set lane_width [microns [$lane_master getWidth]]
set lane_height [microns [$lane_master getHeight]]
set sram_master [[lindex $sram_insts 0] getMaster]
set sram_width [microns [$sram_master getWidth]]
set sram_height [microns [$sram_master getHeight]]

# Outline
# The die is the frozen one. The lanes set its width, and it is twice as
# tall as wide, which the derivation below repeats for the report.
if {abs($lane_width - [lindex $lane_die_size 0]) > 0.001 || abs($lane_height - [lindex $lane_die_size 1]) > 0.001} {
  error "lane abstract of $lane_width x $lane_height um differs from the frozen $lane_die_size"
}
set derived_width [expr {ceil(($west_margin + $lane_width + $east_strip) / 0.48 - 1e-6) * 0.48}]
set derived_height [expr {ceil($die_aspect * $derived_width / 3.78 - 1e-6) * 3.78}]
lassign $chip_die_size die_width die_height
set south_band [expr {$die_height - $north_margin - $lanes * $lane_height - ($lanes - 1) * $lane_channel}]
set south_band_need [expr {$macro_halo + $sram_height + $macro_halo + $logic_band_min + $macro_halo}]
if {$south_band < max($south_band_min, $south_band_need)} {
  error "south band of $south_band um is below [expr {max($south_band_min, $south_band_need)}] um"
}
lassign $core_margin margin_y margin_x
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]

# Tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Lanes
# Lane 0 at the north, all in R0, so that their pins face the east strip.
# Origins on the routing grid keep the lanes' pins on the top's tracks.
set lane_x [expr {ceil($west_margin / 0.48) * 0.48}]
# Each lane is rounded up, so that no channel grows past its width.
set lane_ys {}
set y [expr {floor(($die_height - $north_margin - $lane_height) / 0.42) * 0.42}]
for {set k 0} {$k < $lanes} {incr k} {
  lappend lane_ys $y
  place_macro -macro_name [[lindex $lane_insts $k] getName] -orientation R0 -location [list $lane_x $y] -exact
  set y [expr {ceil(($y - $lane_channel - $lane_height) / 0.42 - 1e-6) * 0.42}]
}

# Event SRAMs
# Side by side in MX at the foot of the die, pins facing north into the
# logic band below the last lane.
set sram_y [snap [expr {$margin_y + $macro_halo}] 0.42]
set sram_x [snap [expr {$lane_x + $macro_halo}] 0.48]
foreach inst $sram_insts {
  place_macro -macro_name [$inst getName] -orientation MX -location [list $sram_x $sram_y]
  set sram_x [snap [expr {$sram_x + $sram_width + 2 * $macro_halo}] 0.48]
}

foreach inst [concat $lane_insts $sram_insts] {
  $inst setPlacementStatus FIRM
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

# Pins
# Each lane's ADC bus enters beside that lane, and the shared ADC clock and
# reset at mid-height. The event stream leaves east beside the logic band.
# The north pins keep to the east end, above the APB, since every one of
# them runs there and the north margin has room for few wires along it.
set middle [expr {$die_height / 2}]
set band_y0 [expr {$sram_y + $sram_height + $macro_halo}]
set band_y1 [expr {[lindex $lane_ys end] - $macro_halo}]
proc port_names {patterns} {
  return [lsort -dictionary [lmap port [get_ports $patterns] {get_full_name $port}]]
}
for {set k 0} {$k < $lanes} {incr k} {
  set y0 [lindex $lane_ys $k]
  set_io_pin_constraint -pin_names [port_names [format $adc_bus_pattern $k]] -region left:$y0-[expr {$y0 + $lane_height}]
}
set_io_pin_constraint -pin_names [port_names $adc_shared_pins] -region left:[expr {$middle - 20}]-[expr {$middle + 20}]
set_io_pin_constraint -pin_names [port_names $clock_pin] -region right:[expr {$middle - 10}]-[expr {$middle + 10}]
set_io_pin_constraint -pin_names [port_names $east_pins] -region right:$band_y0-$band_y1
set north_x0 [expr {$die_width - $north_pins_span}]
set_io_pin_constraint -pin_names [port_names $north_pins] -region top:$north_x0-$die_width
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical -min_distance 2 -min_distance_in_tracks

# Unit regions
# The merge, the event buffer's logic and the output stage stay in the south
# band, the APB at the north end of the east strip, and each lane link in the
# strip beside its lane. Other cells may share these areas.
set strip_x0 [expr {$lane_x + $lane_width + $macro_halo}]
set strip_x1 [expr {$die_width - $margin_x}]
set core_y1 [expr {$die_height - $margin_y}]
proc unit_region {name units x0 y0 x1 y1} {
  global block dbu
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  $region setRegionType INCLUSIVE
  set count 0
  foreach inst [$block getInsts] {
    set path [string map {\\ {}} [$inst getName]]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    foreach unit $units {
      if {[string match $unit.* $path]} {
        $region addInst $inst
        incr count
        break
      }
    }
  }
  puts [format "region %-14s %6d cells in %.0f %.0f %.0f %.0f" $name $count $x0 $y0 $x1 $y1]
}
unit_region logic_band $logic_band_units $margin_x $band_y0 $strip_x1 $band_y1
unit_region strip_north $strip_north_units $strip_x0 [expr {$core_y1 - $strip_north_height}] $strip_x1 $core_y1
for {set k 0} {$k < $lanes} {incr k} {
  set y0 [lindex $lane_ys $k]
  unit_region link$k [lindex $lane_link_units $k] $strip_x0 $y0 $strip_x1 [expr {$y0 + $lane_height}]
}

# Derivation
set report [open $level_dir/floorplan_report.txt w]
puts $report "Top floorplan: frozen die around the placed lane"
puts $report [format "lane                   %10.2f x %.2f um (%s)" $lane_width $lane_height [$lane_master getName]]
puts $report [format "die (frozen)           %10.2f x %.2f um = %.0f um2" $die_width $die_height [expr {$die_width * $die_height}]]
puts $report [format "derived die width      %10.2f um = west margin %.0f + lane + east strip %.0f" $derived_width $west_margin $east_strip]
puts $report [format "derived die height     %10.2f um = %.0f x width" $derived_height $die_aspect]
puts $report [format "south band             %10.2f um = height - north margin %.0f - %d lanes - %d channels of %.0f" \
  $south_band $north_margin $lanes [expr {$lanes - 1}] $lane_channel]
puts $report [format "south band needed      %10.2f um = halo + event SRAM %.2f + halo + logic band %.0f + halo, at least %.0f" \
  [expr {max($south_band_min, $south_band_need)}] $sram_height $logic_band_min $south_band_min]
puts $report [format "logic band             %10.2f to %.2f um" $band_y0 $band_y1]
foreach inst [concat $lane_insts $sram_insts] {
  set box [$inst getBBox]
  puts $report [format "%-24s %-32s %-3s at %8.2f %8.2f" [$inst getName] [[$inst getMaster] getName] [$inst getOrient] \
    [microns [$box xMin]] [microns [$box yMin]]]
}
close $report

save_stage 2_floorplan

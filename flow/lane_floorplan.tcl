# Lane floorplan, from the synthesized area and the top's die plan

source flow/open.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.48
set row_height 3.78

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc macro_size {inst} {
  set master [$inst getMaster]
  return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

# Areas of the netlist
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area + $macro_area) / $utilization}]

# Lane shape
# Four lanes, three channels, the margins and the south band fill a die twice
# as tall as wide. With the core W x H and the lane's own margins mx, my:
#   aspect * (west + W + 2mx + east) = north + 4(H + 2my) + 3 channel + south
# so W = a H + b, and W H = core area gives H from a quadratic.
lassign $core_margin margin_y margin_x
set south_band_need [expr {$macro_halo + $event_sram_height + $macro_halo + $logic_band_min + $macro_halo}]
set south_band [expr {max($south_band_min, $south_band_need)}]
set a [expr {double($lanes) / $die_aspect}]
set b [expr {($north_margin + 2 * $lanes * $margin_y + ($lanes - 1) * $lane_channel + $south_band) / $die_aspect \
             - $west_margin - 2 * $margin_x - $east_strip}]
set core_height [expr {(-$b + sqrt($b * $b + 4 * $a * $core_area)) / (2 * $a)}]
set core_width [expr {$a * $core_height + $b}]

# North edge
# History SRAM 0 and the template SRAM sit side by side with their halos.
# Of the two history SRAMs the first by name is SRAM 0.
proc macros_of {master} {
  global macros
  set found {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}
set history [macros_of $history_sram]
set template [lindex [macros_of $template_sram] 0]
set north_width 0.0
foreach inst [list [lindex $history 0] $template] {
  set north_width [expr {$north_width + [lindex [macro_size $inst] 0] + 2 * $macro_halo}]
}
set width_floor [expr {max($north_edge_min_width, $north_width)}]
if {$core_width < $width_floor} {
  set core_width $width_floor
  set core_height [expr {$core_area / $core_width}]
}

# Snap to sites and rows
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]

# Rounding the rows up can shorten the south band, which a wider lane gives back
proc top_south_band {} {
  global core_width core_height margin_x margin_y west_margin east_strip die_aspect north_margin lanes lane_channel
  set top_width [expr {ceil(($west_margin + $core_width + 2 * $margin_x + $east_strip) / 0.48 - 1e-6) * 0.48}]
  set top_height [expr {ceil($die_aspect * $top_width / 3.78 - 1e-6) * 3.78}]
  return [expr {$top_height - $north_margin - $lanes * ($core_height + 2 * $margin_y) - ($lanes - 1) * $lane_channel}]
}
while {[top_south_band] < $south_band} {
  set core_width [expr {$core_width + $site_width}]
}
set derived_width $core_width
set derived_height $core_height

# Frozen outline
# The derivation is kept for the report. The core itself is the frozen one.
lassign $lane_core_size core_width core_height
lassign $lane_die_size frozen_die_width frozen_die_height
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
if {abs($die_width - $frozen_die_width) > 0.001 || abs($die_height - $frozen_die_height) > 0.001} {
  error "lane die $die_width x $die_height um differs from the frozen $lane_die_size"
}
lassign $chip_die_size top_width top_height
set top_south_band [expr {$top_height - $north_margin - $lanes * $die_height - ($lanes - 1) * $lane_channel}]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# Tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Macros
# History SRAM 0 and the template SRAM face south from the north edge, and
# history SRAM 1 faces north from the south edge, below SRAM 0.
proc snap {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}
set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$margin_x + $core_width}]
set core_y1 [expr {$margin_y + $core_height}]

lassign [macro_size [lindex $history 0]] width height
place_macro -macro_name [[lindex $history 0] getName] -orientation R0 \
  -location [list [snap [expr {$core_x0 + $macro_halo}] 0.48] [snap [expr {$core_y1 - $macro_halo - $height}] 0.42]]

lassign [macro_size $template] width height
place_macro -macro_name [$template getName] -orientation R0 \
  -location [list [snap [expr {$core_x1 - $macro_halo - $width}] 0.48] [snap [expr {$core_y1 - $macro_halo - $height}] 0.42]]

lassign [macro_size [lindex $history 1]] width height
place_macro -macro_name [[lindex $history 1] getName] -orientation MX \
  -location [list [snap [expr {$core_x0 + $macro_halo}] 0.48] [snap [expr {$core_y0 + $macro_halo}] 0.42]]

foreach inst $macros {
  $inst setPlacementStatus FIRM
}

# Row pieces narrower than a strap pitch could miss a TopMetal1 strap.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

# Fit at the placement density
# Scan doubles no cell but swaps each flop for its twin, so the area that
# placement will see is the synthesized one with the twins' sizes.
set twin_of [dict create {*}$scan_twins]
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set name [$master getName]
  if {[dict exists $twin_of $name]} {
    set master [[ord::get_db] findMaster [dict get $twin_of $name]]
  }
  set placed_area [expr {$placed_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [microns [$box dx]] * [microns [$box dy]]}]
}
set row_density [expr {$placed_area / $row_area}]
if {$row_density > $place_density} {
  error [format "cells of %.0f um2 after scan fill %.1f%% of the rows' %.0f um2, over the placement density of %.0f%%" \
    $placed_area [expr {100 * $row_density}] $row_area [expr {100 * $place_density}]]
}

# Pins
# Both edges take pins only beside the band between the SRAM rows.
set band_y0 [expr {$core_y0 + 2 * $macro_halo + [lindex [macro_size [lindex $history 1]] 1]}]
set band_y1 [expr {$core_y1 - 2 * $macro_halo - [lindex [macro_size [lindex $history 0]] 1]}]
set west_names [lsort -dictionary [lmap port [get_ports $west_pins] {get_full_name $port}]]
set east_names [lsort -dictionary [lmap port [get_ports $east_pins] {get_full_name $port}]]
set_io_pin_constraint -pin_names $west_names -region left:$band_y0-$band_y1
set_io_pin_constraint -pin_names $east_names -region right:$band_y0-$band_y1
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical -min_distance 2 -min_distance_in_tracks

# Derivation
set report [open $level_dir/floorplan_report.txt w]
puts $report "Lane floorplan: frozen outline, and the derivation from this synthesis"
puts $report [format "standard-cell area     %10.0f um2" $cell_area]
puts $report [format "macro area             %10.0f um2 (%d macros)" $macro_area [llength $macros]]
puts $report [format "utilization            %10.2f" $utilization]
puts $report [format "core area needed       %10.0f um2 = (cells + macros) / utilization" $core_area]
puts $report [format "south band of the top  %10.2f um (at least %.0f, and halo + event SRAM + halo + logic band + halo = %.2f)" $south_band $south_band_min $south_band_need]
puts $report [format "north edge needs       %10.2f um (SRAMs and halos), floor %.0f um" $north_width $north_edge_min_width]
puts $report [format "derived lane core      %10.2f x %.2f um = %.0f um2" $derived_width $derived_height [expr {$derived_width * $derived_height}]]
puts $report [format "lane core (frozen)     %10.2f x %.2f um = %.0f um2" $core_width $core_height [expr {$core_width * $core_height}]]
puts $report [format "lane die               %10.2f x %.2f um (margins %.2f x, %.2f y)" $die_width $die_height $margin_x $margin_y]
puts $report [format "utilization reached    %10.3f of the frozen core" [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $report [format "row density after scan %10.3f = %.0f um2 of cells with scan twins in %.0f um2 of rows, at most %.2f" $row_density $placed_area $row_area $place_density]
puts $report [format "top die (frozen)       %10.2f x %.2f um = west %.0f + lane + east %.0f, twice as tall" $top_width $top_height $west_margin $east_strip]
puts $report [format "top south band         %10.2f um = height - north %.0f - 4 lanes - 3 channels of %.0f" $top_south_band $north_margin $lane_channel]
puts $report [format "pin band               %10.2f to %.2f um" $band_y0 $band_y1]
foreach inst $macros {
  set box [$inst getBBox]
  puts $report [format "macro %-40s %-32s %-3s at %.2f %.2f" [$inst getName] [[$inst getMaster] getName] [$inst getOrient] [microns [$box xMin]] [microns [$box yMin]]]
}
close $report

save_stage 2_floorplan

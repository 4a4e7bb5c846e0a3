# The lane's starting utilization, and the top's outline with its lanes

set check_name outline
source scripts/checks/common.tcl

set level [setting LEVEL ppu_lane]
if {$level eq "ppu_lane"} {
  set layout [setting LAYOUT $build_dir/ppu_lane/2_floorplan.odb]
} else {
  set layout [setting LAYOUT $build_dir/borage_ppu/5_3_place.odb]
}
puts "layout: $layout"
read_layout $level $layout
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# Starting utilization
# Cells and macros over the lane's core, as the floorplan sized it from the
# synthesized netlist, before scan, the tree and repairs add cells.
if {$level eq "ppu_lane"} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE_SPACER CORE_WELLTAP}} {
      set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  if {$core_area == 0.0} {
    stop "$layout has no core"
  }
  set utilization [expr {100.0 * $area / $core_area}]
  figure ppu_lane_start_utilization_pct $utilization
  if {abs($utilization - 52.0) > 1.0} {
    fail [format "the lane starts at %.1f%% utilization, not 52%%" $utilization]
  }
  finish
}

# Outline
# The die is twice as tall as wide. The lanes are stacked against the west
# margin, lane 0 at the north, all in one orientation, with channels of at
# most 60 um between them.
set die [$block getDieArea]
set aspect [expr {double([$die dy]) / [$die dx]}]
figure borage_ppu_die_aspect $aspect
if {abs($aspect - 2.0) > 0.01} {
  fail [format "the die is %.2f x %.2f um, not twice as tall as wide" [microns [$die dx]] [microns [$die dy]]]
}

set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ppu_lane"} {
    lappend lanes [list [$inst getName] $inst]
  }
}
set lanes [lmap pair [lsort -dictionary -index 0 $lanes] {lindex $pair 1}]
set names [lmap inst $lanes {$inst getName}]
if {$names ne {u_lane0 u_lane1 u_lane2 u_lane3}} {
  stop "expected lanes u_lane0 to u_lane3, found '$names'"
}

set west [expr {[microns [$die xMin]] + 40.0}]
set widest 0.0
set previous ""
foreach inst $lanes {
  set box [$inst getBBox]
  if {abs([microns [$box xMin]] - $west) > 0.5} {
    fail [format "%s starts at x = %.2f um, not at the west margin's edge of %.2f um" [$inst getName] [microns [$box xMin]] $west]
  }
  if {[$inst getOrient] ne [[lindex $lanes 0] getOrient]} {
    fail "[$inst getName] is in [$inst getOrient], lane 0 in [[lindex $lanes 0] getOrient]"
  }
  if {$previous ne ""} {
    set channel [microns [expr {[[$previous getBBox] yMin] - [$box yMax]}]]
    set widest [expr {max($widest, $channel)}]
    if {$channel <= 0.0 || $channel > 60.0} {
      fail [format "the channel between %s and %s is %.2f um" [$previous getName] [$inst getName] $channel]
    }
  }
  set previous $inst
}
figure borage_ppu_lane_channel_max_um $widest
finish

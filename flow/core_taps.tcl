# Places of the clk_core trunk's taps at the top, shared by the scan stitching and the trunk

set tap_names {margin north middle south band}

proc lanes {} {
  global block lane_block
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $lane_block} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}

proc microns {value} {
  global block
  return [expr {double($value) / [$block getDbUnitsPerMicron]}]
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc mean_y {iterms} {
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [lindex [pin_center $iterm] 1]}]
  }
  return [expr {$sum / [llength $iterms]}]
}

# Heights of the taps
# The north and south taps sit between lanes 0 and 1 and between lanes 2
# and 3, level with their clock pins; the band's tap sits between the event
# SRAMs and the lowest lane. The north margin and the channel between lanes
# 1 and 2 get taps of their own, because a tree that reached them from
# another tap's channel would be routed round a lane, up to 1.7 mm further
# than its estimate.
proc core_tap_ys {} {
  global block event_sram core_margin
  set lane_insts [lanes]
  set clock_ys {}
  foreach group {{0 1} {2 3}} {
    lappend clock_ys [mean_y [lmap k $group {[lindex $lane_insts $k] findITerm clk_core}]]
  }
  set core_top [expr {[microns [[$block getDieArea] yMax]] - [lindex $core_margin 0]}]
  set margin [expr {([microns [[[lindex $lane_insts 0] getBBox] yMax]] + $core_top) / 2}]
  set middle [expr {([microns [[[lindex $lane_insts 1] getBBox] yMin]] + [microns [[[lindex $lane_insts 2] getBBox] yMax]]) / 2}]
  set sram_top 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $event_sram} {
      set sram_top [expr {max($sram_top, [microns [[$inst getBBox] yMax]])}]
    }
  }
  set lowest_lane [microns [[[lindex $lane_insts end] getBBox] yMin]]
  set band [expr {($sram_top + $lowest_lane) / 2}]
  return [list $margin [lindex $clock_ys 0] $middle [lindex $clock_ys 1] $band]
}

proc nearest_tap {y ys} {
  set nearest 0
  for {set k 1} {$k < [llength $ys]} {incr k} {
    if {abs($y - [lindex $ys $k]) < abs($y - [lindex $ys $nearest])} {
      set nearest $k
    }
  }
  return $nearest
}

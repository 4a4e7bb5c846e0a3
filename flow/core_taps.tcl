# Places of the clk_core trunk's taps at the top, shared by the scan stitching and the trunk

set tap_names {north south band}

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
# SRAMs and the lowest lane.
proc core_tap_ys {} {
  global block event_sram
  set lane_insts [lanes]
  set ys {}
  foreach group {{0 1} {2 3}} {
    lappend ys [mean_y [lmap k $group {[lindex $lane_insts $k] findITerm clk_core}]]
  }
  set sram_top 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $event_sram} {
      set sram_top [expr {max($sram_top, [microns [[$inst getBBox] yMax]])}]
    }
  }
  set lowest_lane [microns [[[lindex $lane_insts end] getBBox] yMin]]
  lappend ys [expr {($sram_top + $lowest_lane) / 2}]
  return $ys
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

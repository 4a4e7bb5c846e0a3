# Spare cells, placed in free sites once the logic is legal

# Groups
# Each group stands at a point of a grid over the level's standard-cell
# area. Its gates take their inputs from the group's own tie-low cells, at
# most eight pins each, which the kit's fanout limit allows, and its flop
# a reset held high by its tie-high cell. Outputs stay open. The flop's
# clock joins a leaf of the tree once the tree is built. Every group cell
# but the flop is dont_touch, so no repair sizes, moves out or removes it.
# The flop stays free because the tree builder refuses a dont_touch sink,
# and no timing repair can reach it.
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

proc spare_regions {} {
  global block dbu spare_area lane_block
  set core [$block getCoreArea]
  set x0 [expr {double([$core xMin]) / $dbu}]
  set y0 [expr {double([$core yMin]) / $dbu}]
  set x1 [expr {double([$core xMax]) / $dbu}]
  set y1 [expr {double([$core yMax]) / $dbu}]
  if {$spare_area eq "core"} {
    return [list [list $x0 $y0 $x1 $y1]]
  }

  # The top's east strip and south band
  set lane_x1 $x0
  set lane_y0 $y1
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $lane_block} {
      set box [$inst getBBox]
      set lane_x1 [expr {max($lane_x1, double([$box xMax]) / $dbu)}]
      set lane_y0 [expr {min($lane_y0, double([$box yMin]) / $dbu)}]
    }
  }
  return [list [list $lane_x1 $y0 $x1 $y1] [list $x0 $y0 $lane_x1 $lane_y0]]
}

proc grid_points {region} {
  global spare_pitch
  lassign $region x0 y0 x1 y1
  set columns [expr {max(1, int(ceil(($x1 - $x0) / $spare_pitch)))}]
  set rows [expr {max(1, int(ceil(($y1 - $y0) / $spare_pitch)))}]
  set points {}
  for {set j 0} {$j < $rows} {incr j} {
    for {set i 0} {$i < $columns} {incr i} {
      lappend points [list [expr {$x0 + ($i + 0.5) * ($x1 - $x0) / $columns}] [expr {$y0 + ($j + 0.5) * ($y1 - $y0) / $rows}]]
    }
  }
  return $points
}

# A point under a macro or its halo moves to the nearest row. A group
# stays clear of the macros' edges, since one at an SRAM's pin edge left
# the router unable to reach a pin.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
  }
}

proc clear_of_macros {x y} {
  global macro_boxes spare_macro_clearance
  foreach box $macro_boxes {
    lassign $box x0 y0 x1 y1
    if {hypot(max($x0 - $x, 0, $x - $x1), max($y0 - $y, 0, $y - $y1)) < $spare_macro_clearance} {
      return 0
    }
  }
  return 1
}

proc nearest_row_point {x y} {
  global block dbu
  set best {}
  set best_distance 1e12
  foreach row [$block getRows] {
    set box [$row getBBox]
    set rx0 [expr {double([$box xMin]) / $dbu}]
    set ry0 [expr {double([$box yMin]) / $dbu}]
    set rx1 [expr {double([$box xMax]) / $dbu}]
    set ry1 [expr {double([$box yMax]) / $dbu}]
    set px [expr {min(max($x, $rx0 + 15.0), $rx1 - 15.0)}]
    set py [expr {($ry0 + $ry1) / 2}]
    set distance [expr {hypot($px - $x, $py - $y)}]
    if {$rx1 - $rx0 >= 30.0 && $distance < $best_distance && [clear_of_macros $px $py]} {
      set best_distance $distance
      set best [list $px $py]
    }
  }
  return $best
}

proc pin_of {inst name} {
  set iterm [$inst findITerm $name]
  if {$iterm eq "NULL"} {
    error "spares: [[$inst getMaster] getName] has no pin $name"
  }
  return $iterm
}

# Points
# The grid's points under macros move to the nearest row, and a row stretch
# that is still further than the reach from every point gets one more.
proc in_regions {x y regions} {
  foreach region $regions {
    lassign $region x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

proc nearest_distance {x y points} {
  set nearest 1e12
  foreach point $points {
    set nearest [expr {min($nearest, hypot([lindex $point 0] - $x, [lindex $point 1] - $y))}]
  }
  return $nearest
}

set regions [spare_regions]
set placed_points {}
foreach region $regions {
  foreach point [grid_points $region] {
    set moved [nearest_row_point {*}$point]
    if {[nearest_distance {*}$moved $placed_points] >= $spare_pitch / 2} {
      lappend placed_points $moved
    }
  }
}

set samples {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  for {set x [expr {[$box xMin] / double($dbu) + 1.0}]} {$x < [$box xMax] / double($dbu)} {set x [expr {$x + 10.0}]} {
    if {[in_regions $x $y $regions]} {
      lappend samples [list $x $y]
    }
  }
}
# A sample in a row too short for a group may stay out of reach.
set out_of_reach {}
while 1 {
  set worst 0.0
  set worst_sample {}
  foreach sample $samples {
    set distance [nearest_distance {*}$sample $placed_points]
    if {$distance > $worst} {
      set worst $distance
      set worst_sample $sample
    }
  }
  if {$worst <= $spare_reach} {
    break
  }
  set point [nearest_row_point {*}$worst_sample]
  if {hypot([lindex $point 0] - [lindex $worst_sample 0], [lindex $point 1] - [lindex $worst_sample 1]) > $spare_reach} {
    lappend out_of_reach $worst_sample
    set samples [lsearch -all -inline -not -exact $samples $worst_sample]
    continue
  }
  lappend placed_points $point
}
puts [format "spares: %d points, rows within %.1f um of one but %d samples in rows too short for a group" \
  [llength $placed_points] $worst [llength $out_of_reach]]

set groups 0
set spare_cells 0
set spare_area_um2 0.0
set report [open $level_dir/spares.txt w]
puts $report [format "%-10s %9s %9s" group "x (um)" "y (um)"]
foreach point $placed_points {
  lassign $point x y
  set name [format "spare_g%02d" $groups]
  incr groups
  puts $report [format "%-10s %9.1f %9.1f" $name $x $y]
  set location [list [expr {round($x / 0.48) * round(0.48 * $dbu)}] [expr {round($y * $dbu)}]]

  set cells {}
  foreach {kind master count} $spare_mix {
    for {set k 0} {$k < $count} {incr k} {
      set inst [odb::dbInst_create $block [$db findMaster $master] ${name}_${kind}_$k]
      $inst setLocation {*}$location
      $inst setPlacementStatus PLACED
      lappend cells $kind $inst
      incr spare_cells
      set spare_area_um2 [expr {$spare_area_um2 + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight] / $dbu / $dbu}]
    }
  }

  # Ties
  set low_nets {}
  set high_net {}
  set inputs {}
  foreach {kind inst} $cells {
    switch $kind {
      tielo {
        set net [odb::dbNet_create $block [$inst getName]_out]
        [pin_of $inst L_LO] connect $net
        lappend low_nets $net
      }
      tiehi {
        set high_net [odb::dbNet_create $block [$inst getName]_out]
        [pin_of $inst L_HI] connect $high_net
      }
      flop {
        lappend inputs [pin_of $inst D]
      }
      default {
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            lappend inputs $iterm
          }
        }
      }
    }
  }
  if {[llength $inputs] > 8 * [llength $low_nets] || $high_net eq ""} {
    error "spares: the mix ties [llength $inputs] inputs to [llength $low_nets] tie-low cells"
  }
  set k 0
  foreach iterm $inputs {
    $iterm connect [lindex $low_nets [expr {$k / 8}]]
    incr k
  }
  foreach {kind inst} $cells {
    if {$kind eq "flop"} {
      [pin_of $inst RESET_B] connect $high_net
    } else {
      $inst setDoNotTouch 1
    }
  }
  foreach net [concat $low_nets [list $high_net]] {
    $net setDoNotTouch 1
  }
}
close $report
global_connect

# Every other cell is held while the legalizer places the groups, so the
# spares take free sites near their points and the logic stays where
# placement put it.
set held {}
foreach inst [$block getInsts] {
  if {![string match spare_g* [$inst getName]] && [$inst getPlacementStatus] in {PLACED LOCKED}} {
    lappend held $inst [$inst getPlacementStatus]
    $inst setPlacementStatus FIRM
  }
}
detailed_placement
foreach {inst status} $held {
  $inst setPlacementStatus $status
}

puts [format "spares: %d groups, %d cells, %.0f um2" $groups $spare_cells $spare_area_um2]

# Spare-cell groups of one level, and the revision cells at the top

set check_name spares
source scripts/checks/common.tcl

set limit_um 150.0
set level [setting LEVEL ppu_lane]
if {$level ni {ppu_lane borage_ppu}} {
  stop "no level '$level'"
}
source flow/$level.tcl
set layout [setting LAYOUT $build_dir/$level/5_3_place.odb]
puts "layout: $layout"
read_layout $level $layout
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2.0}]] [microns [expr {([$box yMin] + [$box yMax]) / 2.0}]]]
}

proc footprint {inst} {
  set master [$inst getMaster]
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# Standard cells are every instance but blocks, macros, fill, decap,
# antenna and tap cells. The kit's decap cells are spacers.
proc standard_cell {inst} {
  set master [$inst getMaster]
  set type [$master getType]
  return [expr {![$master isBlock] && [string match CORE* $type] && $type ni {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP}}]
}

proc net_name {iterm} {
  set net [$iterm getNet]
  return [expr {$net eq "NULL" ? "-" : [$net getName]}]
}

# Mix
set mix {}
foreach {kind master count} $spare_mix {
  dict set mix $kind [list $master $count]
}

# Spare cells and revision cells
set groups {}
set revision_cells {}
set spare_um2 0.0
set cell_um2 0.0
foreach inst [$block getInsts] {
  if {![standard_cell $inst]} {
    continue
  }
  set cell_um2 [expr {$cell_um2 + [footprint $inst]}]
  set name [$inst getName]
  if {[regexp {u_revision\.g_bit\[(\d+)\]\.u_(low|high)$} [string map {\\ {}} $name] -> bit side]} {
    dict set revision_cells $bit $side $inst
  }
  if {![string match spare_* $name]} {
    continue
  }
  if {![regexp {^spare_g(\d\d+)_([a-z0-9]+)_(\d+)$} $name -> group kind k]} {
    fail "$name is not named as a spare cell of a group"
    continue
  }
  set group spare_g$group
  set spare_um2 [expr {$spare_um2 + [footprint $inst]}]
  dict set groups $group cells $kind $k $inst
}
if {$cell_um2 == 0.0} {
  stop "$layout holds no standard cells"
}

# Completeness
# Every kind of the mix must be there as often as the mix says, each cell
# of its own master, and nothing else.
set complete {}
dict for {group content} $groups {
  set faults {}
  dict for {kind cells} [dict get $content cells] {
    if {![dict exists $mix $kind]} {
      lappend faults "unknown kind $kind"
      continue
    }
    lassign [dict get $mix $kind] master count
    dict for {k inst} $cells {
      if {$k >= $count} {
        lappend faults "extra [$inst getName]"
      } elseif {[[$inst getMaster] getName] ne $master} {
        lappend faults "[$inst getName] is [[$inst getMaster] getName], not $master"
      }
    }
  }
  dict for {kind entry} $mix {
    lassign $entry master count
    for {set k 0} {$k < $count} {incr k} {
      if {![dict exists $content cells $kind $k]} {
        lappend faults "no ${group}_${kind}_$k"
      }
    }
  }
  if {[llength $faults]} {
    fail "spare group $group is incomplete: [join $faults {, }]"
  } else {
    lappend complete $group
  }
}

# Clock of the spare flops
# Until the tree is built the flops' clocks are open. After it they sit on
# a leaf of the tree, behind buffers and the functional side of the clock
# mux from the clock's port.
proc on_clock {net} {
  global spare_clock
  if {$net eq "NULL"} {
    return 1
  }
  for {set depth 0} {$net ne "NULL" && $depth < 100} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $spare_clock} {
        return 1
      }
    }
    set inputs {}
    set drivers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        incr drivers
        set inputs [lmap pin [[$iterm getInst] getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
        if {[string match sg13g2_mux2_* [[[$iterm getInst] getMaster] getName]]} {
          set inputs [list [[$iterm getInst] findITerm A0]]
        }
      }
    }
    if {$drivers != 1 || [llength $inputs] != 1} {
      return 0
    }
    set net [[lindex $inputs 0] getNet]
  }
  return 0
}

# State of each spare cell
# An unused gate has its inputs on the group's own tie-low nets and its
# outputs open. The flop's reset is on the group's tie-high net and its
# clock on the clock. A tie cell drives its own net, named after it, and
# only the group's unused pins on it. Anything else counts as used.
proc tie_nets {cells kind} {
  set nets {}
  if {[dict exists $cells $kind]} {
    dict for {k inst} [dict get $cells $kind] {
      foreach iterm [$inst getITerms] {
        if {[net_name $iterm] eq "[$inst getName]_out"} {
          lappend nets [net_name $iterm]
        }
      }
    }
  }
  return $nets
}

proc spare_pin {iterm group} {
  set inst [$iterm getInst]
  return [expr {[regexp "^${group}_(\[a-z0-9\]+)_\\d+$" [$inst getName] -> kind] && $kind ni {tielo tiehi}}]
}

proc foreign_loads {net group kind} {
  set loads {}
  if {$net eq "NULL"} {
    return $loads
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    set own [expr {$kind eq "tiehi" ? $pin eq "RESET_B" : $pin ni {RESET_B CLK}}]
    if {![spare_pin $iterm $group] || !$own} {
      lappend loads [[$iterm getInst] getName]/$pin
    }
  }
  foreach bterm [$net getBTerms] {
    lappend loads [$bterm getName]
  }
  return $loads
}

set used_cells 0
set untouched 0
set spare_cells 0
dict for {group content} $groups {
  set cells [dict get $content cells]
  set low_nets [tie_nets $cells tielo]
  set high_nets [tie_nets $cells tiehi]
  set used_here 0
  dict for {kind instances} $cells {
    dict for {k inst} $instances {
      incr spare_cells
      set pins {}
      set loads {}
      set used 0
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
          continue
        }
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        lappend pins $pin=[net_name $iterm]
        if {[$iterm isOutputSignal]} {
          if {$kind in {tielo tiehi}} {
            set loads [foreign_loads $net $group $kind]
            set used [expr {$used || [net_name $iterm] ne "[$inst getName]_out" || [llength $loads]}]
          } elseif {$net ne "NULL"} {
            set used 1
          }
        } elseif {$pin eq "CLK"} {
          set used [expr {$used || ![on_clock $net]}]
        } elseif {$pin eq "RESET_B"} {
          set used [expr {$used || [net_name $iterm] ni $high_nets}]
        } else {
          set used [expr {$used || [net_name $iterm] ni $low_nets}]
        }
      }
      if {$used} {
        incr used_here
        set line "used: [$inst getName] ([[$inst getMaster] getName]) [join $pins { }]"
        if {[llength $loads]} {
          append line ", loads [join $loads { }]"
        }
        puts $line
      }
    }
  }
  incr used_cells $used_here
  if {$used_here == 0 && $group in $complete} {
    incr untouched
  }
  dict set groups $group used $used_here
}

# Groups
# A group's place is the mean of its cells' centres.
puts [format "%-10s %5s %5s %9s %9s  %s" group cells used "x (um)" "y (um)" state]
set centres {}
foreach group [lsort [dict keys $groups]] {
  set x 0.0
  set y 0.0
  set count 0
  dict for {kind instances} [dict get $groups $group cells] {
    dict for {k inst} $instances {
      lassign [centre $inst] cx cy
      set x [expr {$x + $cx}]
      set y [expr {$y + $cy}]
      incr count
    }
  }
  set x [expr {$x / $count}]
  set y [expr {$y / $count}]
  if {$group in $complete} {
    lappend centres [list $x $y]
  }
  puts [format "%-10s %5d %5d %9.1f %9.1f  %s" $group $count [dict get $groups $group used] $x $y \
    [expr {$group in $complete ? "complete" : "incomplete"}]]
}
figure ${level}_spare_groups [dict size $groups]
figure ${level}_spare_cells $spare_cells
figure ${level}_spare_cells_used $used_cells
figure ${level}_spare_groups_untouched $untouched

# Area
figure ${level}_spare_area_um2 $spare_um2
figure ${level}_spare_area_pct [expr {100.0 * $spare_um2 / $cell_um2}]
figure ${level}_logic_area_um2 [expr {$cell_um2 - $spare_um2}]

# Gridded area
# The lane's groups cover its core. At the top they cover the strip east
# of the lanes and the band south of them, and the lane channels and the
# west and north margins are reported without a limit.
set core [$block getCoreArea]
set x0 [microns [$core xMin]]
set y0 [microns [$core yMin]]
set x1 [microns [$core xMax]]
set y1 [microns [$core yMax]]
if {$spare_area eq "core"} {
  set regions [list [list $x0 $y0 $x1 $y1]]
} elseif {$spare_area eq "strips"} {
  set lane_x1 $x0
  set lane_y0 $y1
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $lane_block} {
      set box [$inst getBBox]
      set lane_x1 [expr {max($lane_x1, [microns [$box xMax]])}]
      set lane_y0 [expr {min($lane_y0, [microns [$box yMin]])}]
    }
  }
  set regions [list [list $lane_x1 $y0 $x1 $y1] [list $x0 $y0 $lane_x1 $lane_y0]]
} else {
  stop "no spare area '$spare_area' in flow/$level.tcl"
}
foreach region $regions {
  puts [format "gridded area: x %.1f to %.1f um, y %.1f to %.1f um" {*}[lmap i {0 2 1 3} {lindex $region $i}]]
}

# Distance to the nearest group
if {[llength $centres] == 0} {
  stop "$level has no complete spare group"
}
set worst {0.0 {} 0.0 0.0}
set worst_all {0.0 {} 0.0 0.0}
set counted 0
foreach inst [$block getInsts] {
  if {![standard_cell $inst] || ![$inst isPlaced] || [string match spare_* [$inst getName]]} {
    continue
  }
  lassign [centre $inst] x y
  set nearest 1e12
  foreach point $centres {
    set nearest [expr {min($nearest, hypot([lindex $point 0] - $x, [lindex $point 1] - $y))}]
  }
  if {$nearest > [lindex $worst_all 0]} {
    set worst_all [list $nearest [$inst getName] $x $y]
  }
  foreach region $regions {
    lassign $region rx0 ry0 rx1 ry1
    if {$x >= $rx0 && $x <= $rx1 && $y >= $ry0 && $y <= $ry1} {
      incr counted
      if {$nearest > [lindex $worst 0]} {
        set worst [list $nearest [$inst getName] $x $y]
      }
      break
    }
  }
}
if {$counted == 0} {
  stop "no placed standard cell in the gridded area of $level"
}
lassign $worst distance name x y
puts [format "cells in the gridded area: %d, furthest %s at (%.1f, %.1f) um, %.1f um from a group" $counted $name $x $y $distance]
figure ${level}_spare_worst_distance_um $distance
if {$distance > $limit_um} {
  fail [format "the nearest complete spare group is %.1f um from %s at (%.1f, %.1f) um, over %.0f um" $distance $name $x $y $limit_um]
}
if {$spare_area ne "core"} {
  lassign $worst_all distance name x y
  puts [format "all cells: furthest %s at (%.1f, %.1f) um, %.1f um from a group" $name $x $y $distance]
  figure ${level}_spare_worst_distance_all_um $distance
}

# Revision
# Each bit reads the cell whose net has loads, tie-low for 0 and tie-high
# for 1.
if {$level eq "borage_ppu"} {
  set revision 0
  set readable 1
  for {set bit 0} {$bit < 8} {incr bit} {
    set loads {}
    foreach side {low high} {
      if {![dict exists $revision_cells $bit $side]} {
        fail "revision bit $bit has no u_$side cell"
        set readable 0
        continue
      }
      set count 0
      foreach iterm [[dict get $revision_cells $bit $side] getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          foreach load [[$iterm getNet] getITerms] {
            incr count [$load isInputSignal]
          }
          incr count [llength [[$iterm getNet] getBTerms]]
        }
      }
      dict set loads $side $count
    }
    if {![dict exists $loads low] || ![dict exists $loads high]} {
      continue
    }
    set low [dict get $loads low]
    set high [dict get $loads high]
    puts [format "revision bit %d: %d loads on u_low, %d on u_high" $bit $low $high]
    if {($low > 0) == ($high > 0)} {
      fail "revision bit $bit has loads on [expr {$low > 0 ? "both" : "neither"}] of its cells"
      set readable 0
    } elseif {$high > 0} {
      set revision [expr {$revision | (1 << $bit)}]
    }
  }
  if {$readable} {
    figure ${level}_revision $revision
  }
}
finish

# Clock trees, the SRAMs' early clocks, and repair at the slow and fast corners

source flow/open.tcl
source flow/report.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM clock pins
# They leave the net before the tree is built, so that the tree builder does
# not balance them with the registers, and come back on an upper level.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![regexp "^$sram_cells\$" [[$inst getMaster] getName]]} {
    continue
  }
  foreach pin $sram_clock_pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set clock [get_name [lindex [get_property [get_pins [$inst getName]/$pin] clocks] 0]]
    dict lappend sram_clocks [list [$inst getName] [[$iterm getNet] getName] $clock] $pin
    $iterm disconnect
  }
}

# Tree
# Leaves drive at most 8 sinks, the kit's fanout limit, which binds clocks too.
if {[info exists clock_trunk]} {
  source $clock_trunk
} else {
  clock_tree_synthesis -buf_list $cts_buffers -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter -root_buf $cts_root_buffer {*}$cts_options
}

# Clock port buffers
# The tree builder puts its root buffer on the ports of the clocks that it
# builds. A clock port that still drives other cells, as test_clk drives
# the clock muxes, gets a buffer here.
foreach port $clock_port_names {
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set loads [lmap iterm [$net getITerms] {[[$iterm getInst] getMaster] getName}]
  if {[llength $loads] == 1 && [string match sg13g2_buf_* [lindex $loads 0]]} {
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  insert_buffer -buffer_cell $port_clock_buffer -net [$net getName] \
    -location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]] \
    -buffer_name ${port}_port -net_name ${port}_port
}

# Spare flops
# They take no part in the tree, since a branch of their own would run to
# each group. Each joins the nearest ungated leaf of the registers' clock
# that is under the fanout limit, so that a fix that uses one finds it
# clocked like the registers around it. Where that leaf's driver is further
# than the reach, the flop gets a copy of the nearest leaf's buffer beside
# it, on the net that drives that leaf, because a leaf that ran 900 um to
# a spare flop in the strip left every register on it with 300 ps of slew.
proc register_clock_root {port} {
  global block
  set net [[$block findBTerm $port] getNet]
  foreach step {port buffer} {
    foreach iterm [$net getITerms] {
      if {[string match sg13g2_mux2_* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "A0"} {
        return [[[$iterm getInst] findITerm X] getNet]
      }
    }
    set loads [$net getITerms]
    if {[llength $loads] != 1 || ![string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      break
    }
    set net [[[lindex $loads 0] getInst] findITerm X]
    set net [$net getNet]
  }
  return [[$block findBTerm $port] getNet]
}

proc under_root {net root} {
  for {set step 0} {$step < 40} {incr step} {
    if {$net eq $root} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

proc nearest_leaf {leaves x y room} {
  global max_fanout
  set best -1
  set best_distance 1e18
  for {set k 0} {$k < [llength $leaves]} {incr k} {
    lassign [lindex $leaves $k] net leaf_x leaf_y sinks
    set distance [expr {abs(double($leaf_x) - $x) + abs(double($leaf_y) - $y)}]
    if {(!$room || $sinks < $max_fanout) && $distance < $best_distance} {
      set best $k
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

set spare_flops {}
foreach inst [$block getInsts] {
  if {[string match spare_g*_flop_* [$inst getName]]} {
    lappend spare_flops $inst
  }
}
if {[llength $spare_flops]} {
  set root [register_clock_root $spare_clock]
  set leaves {}
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set sinks [llength [$net getITerms]]
    incr sinks -1
    set clocks 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        incr clocks
      }
    }
    if {$clocks > 0 && [under_root $net $root]} {
      lassign [[$driver getInst] getLocation] x y
      lappend leaves [list $net $x $y $sinks]
    }
  }
  set reach [expr {$spare_clock_reach * $dbu}]
  foreach flop $spare_flops {
    lassign [$flop getLocation] fx fy
    lassign [nearest_leaf $leaves $fx $fy 1] best best_distance
    if {$best >= 0 && $best_distance <= $reach} {
      lassign [lindex $leaves $best] net x y sinks
      [$flop findITerm CLK] connect $net
      lset leaves $best 3 [expr {$sinks + 1}]
      puts [format "spare flop %s on %s, %.0f um from its driver" [$flop getName] [$net getName] [expr {$best_distance / $dbu}]]
      continue
    }

    # A leaf buffer of its own, on the net above the nearest leaf with room there
    set candidates $leaves
    set parent NULL
    while {[llength $candidates]} {
      lassign [nearest_leaf $candidates $fx $fy 0] k distance
      set leaf_driver [[lindex $candidates $k 0] getFirstOutput]
      set above [[[$leaf_driver getInst] findITerm A] getNet]
      if {[llength [$above getITerms]] - 1 < $max_fanout && [under_root $above $root]} {
        set parent $above
        set master [[$leaf_driver getInst] getMaster]
        break
      }
      set candidates [lreplace $candidates $k $k]
    }
    if {$parent eq "NULL"} {
      error "no net of [$root getName]'s tree has room for a buffer to [$flop getName]"
    }
    set buffer [odb::dbInst_create $block $master clkbuf_[$flop getName]]
    $buffer setLocation $fx $fy
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $parent
    set net [odb::dbNet_create $block clknet_[$flop getName]]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    [$flop findITerm CLK] connect $net
    puts [format "spare flop %s on a %s of its own below %s, %.0f um from the nearest leaf" \
      [$flop getName] [$master getName] [$parent getName] [expr {$distance / $dbu}]]
  }
}

# Constraints again, now with the port budgets at the tree's arrival
# The tree is built in mode func alone, because in shift test_clk drives
# both domains and the builder would balance the adc_clk tree against
# clk_core. Mode shift joins for the repairs.
set ::clock_tree_built 1
set modes $repair_modes
read_constraints
estimate_parasitics -placement
if {[info procs balance_shift] ne ""} {
  balance_shift
}

# Nets of the ungated upper tree below a clock net, with the late arrival at
# their driver's output
proc tree_nets {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]] || [string match sram_clock* [$inst getName]]} {
      continue
    }
    set output [$inst findITerm X]
    set below [$output getNet]
    if {$below eq "NULL"} {
      continue
    }
    set arrival [get_property [get_pins [$inst getName]/X] arrival_max_rise]
    lappend found [list $below $arrival $inst]
    lappend found {*}[tree_nets $below]
  }
  return $found
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc mean_register_arrival {clock} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$sum / $count}]
}

# Net of the tree whose arrival is nearest the target, with a penalty for
# distance. A net at the fanout limit, one of those to leave, or
# one with a weak driver is passed by, since the SRAM's buffer may lie a
# millimetre away.
proc nearest_tree_net {root target x y leave} {
  global dbu max_fanout sram_clock_drivers
  set wire_penalty 0.5
  set best {}
  foreach candidate [tree_nets $root] {
    lassign $candidate net arrival driver
    if {$net in $leave || [llength [$net getITerms]] > $max_fanout
        || ![regexp "^$sram_clock_drivers\$" [[$driver getMaster] getName]]} {
      continue
    }
    set location [$driver getLocation]
    set distance [expr {(abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)) / double($dbu)}]
    set cost [expr {abs($arrival - $target) + $wire_penalty * $distance / 1000.0}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $net $arrival $location]
    }
  }
  if {$best eq ""} {
    error "no tree net below [$root getName] for an SRAM clock"
  }
  return [lrange $best 1 end]
}

# Early SRAM clocks
# Each SRAM gets a buffer of its own, halfway between its clock pins and the
# tree net that it hangs on. The lead is one value, or one for each clock.
proc sram_lead {clock} {
  global sram_clock_lead
  if {[llength $sram_clock_lead] == 1} {
    return $sram_clock_lead
  }
  return [dict get $sram_clock_lead $clock]
}

set buffer_delay 0.15
set early_buffers {}
foreach key [dict keys $sram_clocks] {
  lassign $key inst_name root_name clock
  set pins [dict get $sram_clocks $key]
  set inst [$block findInst $inst_name]
  set box [[$inst findITerm [lindex $pins 0]] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set target [expr {[mean_register_arrival $clock] - [sram_lead $clock] - $buffer_delay}]
  lassign [nearest_tree_net [$block findNet $root_name] $target $x $y {}] net arrival location

  foreach pin $pins {
    [$inst findITerm $pin] connect $net
  }
  set middle [list [expr {($x + [lindex $location 0]) / 2.0 / $dbu}] [expr {($y + [lindex $location 1]) / 2.0 / $dbu}]]
  insert_buffer -buffer_cell $sram_clock_buffer -load_pins [lmap pin $pins {get_pins $inst_name/$pin}] \
    -location $middle -buffer_name sram_clock -net_name sram_clock
  set buffer [net_driver [[$inst findITerm [lindex $pins 0]] getNet]]
  lappend early_buffers [list $buffer $inst_name [lindex $pins 0] $root_name $clock $x $y]
}

# Each SRAM tries other nets until its pins arrive within 0.15 ns of the
# lead, and keeps the best that it has tried.
foreach item $early_buffers {
  lassign $item buffer inst_name pin root_name clock x y
  set input [$buffer findITerm A]
  set tried [list [$input getNet]]
  set best {}
  for {set round 0} {$round < 4} {incr round} {
    estimate_parasitics -placement
    set offset [expr {[get_property [get_pins $inst_name/$pin] arrival_max_rise] - [mean_register_arrival $clock]}]
    set error [expr {$offset + [sram_lead $clock]}]
    puts [format "sram clock: %s %.3f ns from the nominal arrival on %s" $inst_name $offset [[$input getNet] getName]]
    if {$best eq "" || abs($error) < abs([lindex $best 0])} {
      set best [list $error [$input getNet]]
    }
    if {abs($error) <= 0.15} {
      break
    }
    set current [$input getNet]
    set arrival [get_property [get_pins [[net_driver $current] getName]/X] arrival_max_rise]
    lassign [nearest_tree_net [$block findNet $root_name] [expr {$arrival - $error}] $x $y $tried] net
    lappend tried $net
    $input disconnect
    $input connect $net
  }
  $input disconnect
  $input connect [lindex $best 1]

  # A net that is too early gets delay cells ahead of the SRAM's buffer.
  set added 0
  set step 0.3
  while {$added < 8} {
    estimate_parasitics -placement
    set offset [expr {[get_property [get_pins $inst_name/$pin] arrival_max_rise] - [mean_register_arrival $clock]}]
    if {-($offset + [sram_lead $clock]) < $step / 2} {
      break
    }
    insert_buffer -buffer_cell $delay_cell -load_pins [get_pins [$buffer getName]/A] \
      -buffer_name sram_clock_delay -net_name sram_clock_delay
    estimate_parasitics -placement
    set step [expr {[get_property [get_pins $inst_name/$pin] arrival_max_rise] - [mean_register_arrival $clock] - $offset}]
    incr added
  }
  puts [format "sram clock: %s %.3f ns from the nominal arrival, %d delay cells" $inst_name $offset $added]
}

# Scan links that the tree made late get lock-up latches (flow/scan_late.tcl)
if {[info exists scan_late_limit]} {
  source flow/scan_late.tcl
  scan_late_lockups $scan_late_limit scan_late_lockup 6_cts_lockups.txt 1
}
detailed_placement
estimate_parasitics -placement

# Setup, then hold at both corners
repair_timing -setup -setup_margin $setup_margin -max_utilization $repair_max_utilization
repair_timing -hold -hold_margin $hold_margin -max_utilization $repair_max_utilization
detailed_placement
check_placement -verbose
estimate_parasitics -placement

stage_report 6_cts
save_stage 6_cts

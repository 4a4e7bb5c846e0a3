# Top clock trunks, placed by hand, with trees below their taps

source flow/core_taps.tcl

set die [$block getDieArea]
set die_height [expr {double([$die yMax]) / $dbu}]
set middle_y [expr {$die_height / 2}]

# The clock mux behind a clock port and its buffer, and the net that it drives
proc port_root {port} {
  global block
  set net [[$block findBTerm $port] getNet]
  foreach step {port buffer} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[string match sg13g2_mux2_* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A0"} {
        return [list $inst [[$inst findITerm X] getNet]]
      }
    }
    set net [[[lindex [$net getITerms] 0] getInst] findITerm X]
    set net [$net getNet]
  }
  error "no clock mux behind $port"
}

# A buffer at a place of our choosing, with a net of its own
proc add_buffer {name master input x y} {
  global block dbu
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_x]
  $output setSigType CLOCK
  [$inst findITerm X] connect $output
  return $output
}

proc move_loads {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

# A chain of buffers from one place to another, none more than the reach
# apart or as many as given, ending at the second place
proc feed {name input x0 y0 x1 y1 {count 0}} {
  global trunk_buffer feed_reach
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  if {$count == 0} {
    set count [expr {max(1, int(ceil($length / $feed_reach)))}]
  }
  set net $input
  for {set k 1} {$k <= $count} {incr k} {
    set x [expr {$x0 + ($x1 - $x0) * $k / double($count)}]
    set y [expr {$y0 + ($y1 - $y0) * $k / double($count)}]
    set net [add_buffer ${name}_$k $trunk_buffer $net $x $y]
  }
  return $net
}

# Loads of a clock net other than the lanes, nearest first to one of the
# places given, as lists of clock pins. A register takes the tap where it
# stands now, not the one its chain was stitched for: timing-driven
# placement moves about a quarter of them into another tap's reach, and a
# tree that went back for them would be routed round a lane.
proc register_loads {net places} {
  set groups [lrepeat [llength $places] {}]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set nearest [nearest_tap [lindex [pin_center $iterm] 1] $places]
    lset groups $nearest [concat [lindex $groups $nearest] [list $iterm]]
  }
  return $groups
}

# Lane insertion from the lane's slow timing view: the latest register
# behind a clock pin, at the smallest slew of its table
proc lane_insertion {pin} {
  global lane_block level_dir
  set input [open [file dirname $level_dir]/$lane_block/6_abstract/${lane_block}_slow.lib]
  set text [read $input]
  close $input
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    set start [string first "pin ($pin)" $text]
  }
  set arc [string first "max_clock_tree_path" $text $start]
  set values [string first "values(\"" $text $arc]
  if {$start < 0 || $arc < 0 || $values < 0} {
    error "no max_clock_tree_path for $pin in the lane's view"
  }
  return [lindex [split [string range $text [expr {$values + 8}] [expr {$values + 40}]] ",\""] 0]
}

proc mean_arrival {iterms} {
  set sum 0.0
  set count 0
  foreach iterm $iterms {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$sum / $count}]
}

# A tap's registers are brought to the target from below. A tap that is late
# hangs one stage earlier on its branch first. Delay cells go in while a
# whole one still fits, and buffers of about 0.1 ns then close the rest to
# within half of theirs, since one delay cell of 0.3 ns left taps up to
# 0.15 ns off and a chain from one tap to the next shifted 0.3 ns late.
proc delay_tap {tap_buffer iterms target} {
  global delay_cell fine_delay_cell
  set input [$tap_buffer findITerm A]
  set moved 0
  while {[mean_arrival $iterms] > $target && $moved < 2} {
    set driver ""
    foreach iterm [[$input getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^core_trunk_[a-z]+_[0-9]+$} [$driver getName]]} {
      break
    }
    set earlier [[$driver findITerm A] getNet]
    $input disconnect
    $input connect $earlier
    estimate_parasitics -placement
    incr moved
  }

  set added 0
  foreach cell [list $delay_cell $fine_delay_cell] fit {1.0 0.5} {
    set step [expr {$cell eq $delay_cell ? 0.3 : 0.1}]
    while {$added < 16} {
      set before [mean_arrival $iterms]
      if {$target - $before < $fit * $step} {
        break
      }
      insert_buffer -buffer_cell $cell -load_pins [get_pins [$tap_buffer getName]/A] \
        -buffer_name [$tap_buffer getName]_delay -net_name [$tap_buffer getName]_delay
      estimate_parasitics -placement
      set step [expr {[mean_arrival $iterms] - $before}]
      incr added
    }
  }
  puts [format "tap %s: %d stages earlier, %d delay cells, registers at %.3f ns against %.3f" \
    [$tap_buffer getName] $moved $added [mean_arrival $iterms] $target]
}

proc port_center {port} {
  global block
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc place_at {inst x y} {
  global dbu
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
}

set lane_insts [lanes]
set lane_box [[lindex $lane_insts 0] getBBox]
set strip_x [expr {([microns [$lane_box xMax]] + $macro_halo + [microns [$die xMax]] - [lindex $core_margin 1]) / 2}]
set branch_lanes {{0 1} {2 3}}

# clk_core trunk
# A root buffer at mid-height of the east strip feeds five branches: one in
# the north margin, one in each channel between lanes and one in the south
# band. The branches between lanes 0 and 1 and between lanes 2 and 3 also
# feed the lane pins, each through a buffer beside it. The top's registers
# hang on a tap beside their nearest branch, and the tree below each tap is
# built by the tree builder.
lassign [port_root clk_core] core_mux core_root
lassign [port_center clk_core] port_x port_y
place_at $core_mux [expr {$port_x - 20}] $port_y

set core_branch_ys [core_tap_ys]
set core_groups [register_loads $core_root $core_branch_ys]
set core_trunk [add_buffer core_trunk_root $trunk_buffer $core_root $strip_x $middle_y]

# Each branch is a chain of the same number of buffers, so that the branches
# match by construction. A single wire from the root to the margin's branch
# ran 1.8 mm, and its routed delay differed from the estimate by up to
# 0.2 ns, in opposite senses for near and far branches.
set reach 0.0
foreach y $core_branch_ys {
  set reach [expr {max($reach, abs($y - $middle_y))}]
}
set branch_stages [expr {max(1, int(ceil($reach / $trunk_reach)))}]

set taps {}
foreach name $tap_names y $core_branch_ys group $core_groups lane_numbers {{} {0 1} {} {2 3} {}} {
  set branch [feed core_trunk_$name $core_trunk $strip_x $middle_y $strip_x $y $branch_stages]
  foreach k $lane_numbers {
    set iterm [[lindex $lane_insts $k] findITerm clk_core]
    lassign [pin_center $iterm] x pin_y
    move_loads [list $iterm] [add_buffer core_lane$k $pin_buffer $branch [expr {$x + 10}] $pin_y]
  }
  if {$lane_numbers eq ""} {
    set lane_numbers {0 1 2 3}
  }
  move_loads $group [add_buffer core_tap_$name $pin_buffer $branch [expr {$strip_x + 10}] $y]
  lappend taps [list core_tap_$name $group $lane_numbers clk_core]
}

# adc_clk trunk
# The same shape in the west margin, with branches between lanes 0 and 1
# and between lanes 2 and 3, and a tap for the top's own registers.
lassign [port_root adc_clk] adc_mux adc_root
lassign [port_center adc_clk] port_x port_y
place_at $adc_mux $adc_margin_x $port_y
set adc_group [lindex [register_loads $adc_root [list $middle_y]] 0]
set adc_trunk [add_buffer adc_trunk_root $trunk_buffer $adc_root $adc_margin_x $middle_y]
foreach name {north south} group $branch_lanes {
  set pins [lmap k $group {[lindex $lane_insts $k] findITerm adc_clk}]
  set branch [add_buffer adc_trunk_$name $trunk_buffer $adc_trunk $adc_margin_x [mean_y $pins]]
  foreach k $group iterm $pins {
    move_loads [list $iterm] [add_buffer adc_lane$k $pin_buffer $branch $adc_margin_x [lindex [pin_center $iterm] 1]]
  }
}
move_loads $adc_group [add_buffer adc_tap $pin_buffer $adc_trunk $adc_margin_x $middle_y]

# test_clk trunk
# In shift the lanes take test_clk at their own pins, while the top's
# registers take it through the clock muxes. A feed brings it from the pin
# to a root beside the clk_core trunk's, which drives the clk_core mux and a
# copy of that trunk, with as many stages in each branch, to the lanes'
# pins. Further feeds reach the other muxes, and are delayed later so that
# every domain's registers meet in shift.
lassign [port_center test_clk] test_port_x test_port_y
set test_net [[$block findBTerm test_clk] getNet]
set test_x [expr {$strip_x - 15}]
set test_root [feed test_feed $test_net $test_port_x $test_port_y $test_x $middle_y]
move_loads [list [$core_mux findITerm A1]] $test_root
foreach name {north south} group $branch_lanes y [list [lindex $core_branch_ys 1] [lindex $core_branch_ys 3]] {
  set branch [feed test_trunk_$name $test_root $test_x $middle_y $test_x $y $branch_stages]
  foreach k $group {
    set iterm [[lindex $lane_insts $k] findITerm test_clk]
    lassign [pin_center $iterm] x pin_y
    move_loads [list $iterm] [add_buffer test_lane$k $pin_buffer $branch [expr {$x + 10}] $pin_y]
  }
}
set shift_muxes {}
foreach port {adc_clk ro_clk pclk} {
  set mux [lindex [port_root $port] 0]
  lassign [$mux getLocation] x y
  set x [expr {double($x) / $dbu}]
  set y [expr {double($y) / $dbu}]
  if {abs($x - $test_port_x) + abs($y - $test_port_y) < abs($x - $test_x) + abs($y - $middle_y)} {
    set net [feed test_$port $test_net $test_port_x $test_port_y $x $y]
  } else {
    set net [feed test_$port $test_root $test_x $middle_y $x $y]
  }
  move_loads [list [$mux findITerm A1]] $net
  lappend shift_muxes $port $mux
}

# Shift balance
# Once both modes are read, delay cells ahead of each feed's mux bring that
# domain's registers to the clk_core registers' mean arrival in shift.
proc balance_shift {} {
  global shift_muxes delay_cell lane_block event_sram
  foreach clock {clk_core adc_clk ro_clk pclk} {
    set pins($clock) {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      if {[get_property [get_cells -of_objects $pin] ref_name] ni [list $lane_block $event_sram]} {
        lappend pins($clock) $pin
      }
    }
  }
  set_mode shift
  set target [shift_mean $pins(clk_core)]
  foreach {clock mux} $shift_muxes {
    set added 0
    set step 0.3
    while {$added < 16} {
      set before [shift_mean $pins($clock)]
      if {$target - $before < $step / 2} {
        break
      }
      insert_buffer -buffer_cell $delay_cell -load_pins [get_pins [$mux getName]/A1] \
        -buffer_name shift_delay -net_name shift_delay
      estimate_parasitics -placement
      set step [expr {[shift_mean $pins($clock)] - $before}]
      incr added
    }
    puts [format "shift: %s registers at %.3f ns against %.3f, %d delay cells" $clock [shift_mean $pins($clock)] $target $added]
  }
  set_mode func
}

proc shift_mean {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Trees below the taps and on the other clocks
# A tap's registers reach along a channel 1.6 mm long. Left to itself the
# builder drove that length from one buffer, and routing made such a net up
# to 0.3 ns slower than its estimate, so no tree wire may run further than
# the buffer distance.
set tree_nets [concat [lmap tap $taps {lindex $tap 0}] adc_tap]
set tree_nets [lmap name $tree_nets {string cat $name _x}]
foreach port {ro_clk pclk} {
  lappend tree_nets [[lindex [port_root $port] 1] getName]
}
clock_tree_synthesis -clk_nets $tree_nets -buf_list $cts_buffers -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter -root_buf $cts_root_buffer \
  -distance_between_buffers $cts_buffer_distance {*}$cts_options
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# adc_clk at the lane pins
# Delay cells ahead of the root bring the earliest lane pin to the window's
# start, since the bus is timed from the die's pin.
set adc_pins [lmap lane $lane_insts {get_pins [$lane getName]/adc_clk}]
set added 0
while {[tcl::mathfunc::min {*}[lmap pin $adc_pins {get_property $pin arrival_max_rise}]] < [lindex $adc_lane_arrival 0] && $added < 8} {
  insert_buffer -buffer_cell $delay_cell -load_pins [get_pins adc_trunk_root/A] -buffer_name adc_trunk_delay -net_name adc_trunk_delay
  estimate_parasitics -placement
  incr added
}
puts "adc_clk at the lane pins: [lmap pin $adc_pins {format %.3f [get_property $pin arrival_max_rise]}] ns, $added delay cells"

# Taps delayed to the lanes' registers
lappend taps [list adc_tap $adc_group {0 1 2 3} adc_clk]
foreach tap $taps {
  lassign $tap name group lane_numbers pin
  set sum 0.0
  foreach k $lane_numbers {
    set sum [expr {$sum + [get_property [get_pins [[lindex $lane_insts $k] getName]/$pin] arrival_max_rise]}]
  }
  set target [expr {$sum / [llength $lane_numbers] + [lane_insertion $pin]}]
  delay_tap [$block findInst $name] $group $target
}

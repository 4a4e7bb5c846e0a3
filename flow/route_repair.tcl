# Repair on the extracted wires of the detailed route, and the routes of what it changed

set ::clock_tree_built 1
source flow/open.tcl
source flow/report.tcl
source flow/parasitics.tcl

set_routing_layers -signal $signal_layers
set rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules

# Resistance comes from the technology LEF. The rules' own resistance read a
# 2 mm net at a third of what sign-off extracts, and hid a 2.6 ns slew.
extract_parasitics -ext_model_file $rules -lef_res
write_spef $level_dir/7_3_routed.spef
read_corner_parasitics $level_dir/7_3_routed.spef

# Slew, load and timing
# Global route estimates some long wires at a fraction of their routed
# load, so weak drivers that it left on them are repaired here. The repair
# left the event SRAMs' mask pins at 1.4 ns against their own limit of
# 0.6 ns, so SRAM inputs are buffered by hand. Cells that the repairs add or
# resize are routed again at the end.
global_route -start_incremental

# Scan links that the routes made late get lock-up latches (flow/scan_late.tcl)
if {[info exists scan_late_limit]} {
  source flow/scan_late.tcl
  scan_late_lockups $scan_late_limit scan_route_lockup 7_3_lockups.txt 0
}

set_dont_use $repair_dont_use
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin

# SRAM inputs on long nets get a buffer beside them, one for each net. The
# load decides, because the timer holds some of these nets constant and
# reports no slew on them. A level without a load limit buffers none.
set sram_nets {}
foreach inst [expr {[info exists sram_input_load] ? [[ord::get_db_block] getInsts] : {}}] {
  if {![regexp "^$sram_cells\$" [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      if {[get_property [get_nets [$net getName]] capacitance] > $sram_input_load} {
        dict lappend sram_nets [$net getName] [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
}
dict for {net pins} $sram_nets {
  insert_buffer -buffer_cell $sram_input_buffer -load_pins $pins -buffer_name sram_input -net_name sram_input
}
puts "sram inputs: [dict size $sram_nets] nets buffered"

# Block inputs
# The lane is signed off with a sg13g2_buf_4 at each input. Where the top's
# long wires reach a lane pin with a slower edge, the lane's model charges
# it in setup time: 0.46 ns at a template data pin with a 0.79 ns edge. Such
# pins get a buffer of their own beside them.
set block_pins {}
foreach inst [expr {[info exists block_input_slew] ? [[ord::get_db_block] getInsts] : {}}] {
  if {[[$inst getMaster] getName] ni $::env(BLOCKS)} {
    continue
  }
  foreach pin [get_pins -quiet [$inst getName]/*] {
    if {[get_property $pin direction] ne "input" || [get_property $pin is_clock]} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $block_input_slew} {
      lappend block_pins $pin
    }
  }
}
foreach pin $block_pins {
  insert_buffer -buffer_cell $block_input_buffer -load_pins $pin -buffer_name block_input -net_name block_input
}
puts "block inputs: [llength $block_pins] pins buffered"

# Shift budgets of the ports, timed flat (see the level's settings)
if {[info exists shift_input_lead] && $shift_input_lead > 0.0 && "shift" in $modes} {
  set_mode shift
  set_input_delay {*}[at_mean_arrival test_clk] -min [expr {-$shift_input_lead}] [get_ports $shift_input_ports]
  set_mode [lindex $modes 0]
  puts "route repair: hold of [llength [get_ports $shift_input_ports]] inputs in mode shift against a mean $shift_input_lead ns earlier"
}

repair_timing -setup -setup_margin $route_setup_margin -max_utilization $repair_max_utilization
repair_timing -hold -hold_margin $route_hold_margin -max_utilization $repair_max_utilization
detailed_placement
global_route -end_incremental

set bottom [lindex [split $signal_layers -] 0]
set top [lindex [split $signal_layers -] 1]
proc route_changes {{options {}}} {
  global bottom top level_dir rules
  detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
    -output_drc $level_dir/7_3_route_drc.rpt -verbose 1 {*}$options
  check_antennas -report_file $level_dir/7_3_antennas.rpt
  extract_parasitics -ext_model_file $rules -lef_res
  write_spef $level_dir/7_3_routed.spef
  read_corner_parasitics $level_dir/7_3_routed.spef
}
route_changes

# A second round where the routes of the first left setup under its margin.
# On the top of commit a8f47ce a template write-data net into a lane was
# repaired to 0.47 ns, and its new route gave back 0.3 ns of it.
set worst [tcl::mathfunc::min {*}[lmap scene $scenes {worst_slack -max -corner $scene}]]
if {$worst < $route_setup_margin - 0.05} {
  puts "route repair: second round at $worst ns"
  global_route -start_incremental
  repair_timing -setup -setup_margin $route_setup_margin -max_utilization $repair_max_utilization
  repair_timing -hold -hold_margin $route_hold_margin -max_utilization $repair_max_utilization
  detailed_placement
  global_route -end_incremental
  route_changes
}

# Slew on the final routes
# The routes above can lengthen a net that repair_design had met on the
# first extraction. On the release grade's revision A top, the net from a
# repair buffer to the input buffer beside a lane pin took 0.48 pF of route
# behind an x2 buffer, 3.09 ns of slew at the slow corner against 2.51. Up
# to three rounds repair such nets and route them again. Only the new
# buffers are legalized, every other cell held where it is, so that no other
# net's pins move; and a net over the limit that repair leaves as it was
# (a detour that upsizing its driver cannot cure) loses its wires, so that
# it is routed again from a new global route. Load misses are reported
# only: the lane's 48 are SRAM pins whose limit the flow's SRAM views set
# and sign-off does not judge.
for {set round 1} {$round <= 3} {incr round} {
  set slew_misses [sta::max_slew_violation_count]
  puts "route repair: $slew_misses slew and [sta::max_capacitance_violation_count] load misses on the routes"
  if {$slew_misses == 0} {
    break
  }
  puts "route repair: slew round $round"
  report_check_types -max_slew -violators > $level_dir/7_3_slew_round_$round.txt
  set missed {}
  set report [open $level_dir/7_3_slew_round_$round.txt]
  while {[gets $report line] >= 0} {
    if {[regexp {^(\S+)\s.*VIOLATED} $line -> pin]} {
      lappend missed [sta::sta_to_db_net [get_nets -of_objects [get_pins $pin]]]
    }
  }
  close $report
  puts "route repair: [llength $missed] pins over the slew limit"
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    lappend held $inst [$inst getPlacementStatus]
  }
  global_route -start_incremental
  repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
  # A net that repair left as it was is routed again from its global route:
  # its detour came from the order in which the earlier rounds routed.
  foreach net [lsort -unique $missed] {
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  foreach {inst status} $held {
    if {$status ne "NONE"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach {inst status} $held {
    if {$status ne "NONE"} {
      $inst setPlacementStatus $status
    }
  }
  global_route -end_incremental
  route_changes
}
puts "route repair: [sta::max_slew_violation_count] slew misses at the end"

# Antennas on the final routes
# Antenna repair runs at global route, where a spare cell's tie net, which is
# dont_touch, cannot take a diode. On the 125 MHz top a tie net routed up to
# Metal4 broke the rule (ratio 948 against 200). Up to three rounds: nets
# that break it on the final routes lose their mark while diodes go in, and
# the changes are routed once more (the first round's routes left another
# net over the rule).
set handled {}
for {set round 1} {$round <= 3} {incr round} {
  set broken {}
  set violated {}
  set input [open $level_dir/7_3_antennas.rpt]
  set current ""
  set pin ""
  while {[gets $input line] >= 0} {
    if {[regexp {^Net: (\S+)} $line -> name]} {
      set current $name
    } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
    } elseif {[string match *VIOLATED* $line] && $current ne ""} {
      if {$current ni $broken} {
        lappend broken $current
      }
      dict lappend violated $current $pin
    }
  }
  close $input
  puts "route repair: [llength $broken] nets break an antenna rule"
  if {[llength $broken] == 0} {
    break
  }
  puts "route repair: antenna round $round"
  set marked {}
  foreach name $broken {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL" && [$net isDoNotTouch]} {
      $net setDoNotTouch 0
      lappend marked $net
    }
  }
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    lappend held $inst [$inst getPlacementStatus]
  }
  global_route -start_incremental
  # A net into a block pin whose metal inside the block already breaks the
  # rule on its own (the 125 MHz lane's tpl_wdata[7] has 49.8 um2 of Metal3
  # on a 0.21 um2 gate) is cured only by a diffusion that the pin's own
  # layer reaches, and the repair looks for rows beside the pin, which a
  # lane edge has none of. The block input buffer that the repair above put
  # on such a pin, which the legalization had taken 130 um away because
  # the sites beside the pin belong to a unit's region, moves into the row
  # site nearest the pin and joins that region; a pin driven otherwise, or
  # still over the rule after that, gets a diode there. These nets are routed first, on their guides' layers, so
  # that the pin reaches the buffer or diode below Metal4. (A diode alone,
  # routed with the rest, was reached through a Metal4 jog at the pin.)
  set block [ord::get_db_block]
  set diode_master [[ord::get_db] findMaster $antenna_cell]
  set first {}
  set moved {}

  # An SRAM input pin carries 16 um2 of its own Metal2 on a 0.2 um2 gate.
  # Where a tie net, buffered for its load, joins such pins and one still
  # breaks the rule (the 125 MHz top's BIST address pins, 215 against 200
  # with five diodes reached through Metal3), that pin takes a tie cell of
  # its own in the row nearest it, whose diffusion protects it.
  dict for {name pins} $violated {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set tie_master ""
    set driver [$net getFirstOutput]
    for {set steps 0} {$steps < 64 && $driver ne "NULL"} {incr steps} {
      set master [[$driver getInst] getMaster]
      if {[regexp {^sg13g2_tie(lo|hi)$} [$master getName]]} {
        set tie_master $master
        break
      }
      if {![string match sg13g2_buf_* [$master getName]]} {
        break
      }
      set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
    }
    if {$tie_master eq ""} {
      continue
    }
    foreach pin [lsort -unique $pins] {
      set iterm [$block findITerm $pin]
      if {$iterm eq "NULL" || ![regexp "^$sram_cells\$" [[[$iterm getInst] getMaster] getName]]} {
        continue
      }
      set index [llength $held]
      set cell [odb::dbInst_create $block $tie_master "antenna_tie_${round}_$index"]
      set tie_net [odb::dbNet_create $block "antenna_tie_${round}_${index}_net"]
      $iterm disconnect
      $iterm connect $tie_net
      [$cell findITerm [expr {[$tie_master getName] eq "sg13g2_tielo" ? "L_LO" : "L_HI"}]] connect $tie_net
      lappend held $cell NONE
      set box [$iterm getBBox]
      set px [expr {([$box xMin] + [$box xMax]) / 2}]
      set py [expr {([$box yMin] + [$box yMax]) / 2}]
      set width [$tie_master getWidth]
      set nearest {}
      foreach row [$block getRows] {
        set rb [$row getBBox]
        set dx [expr {max([$rb xMin] - $px, $px - [$rb xMax], 0)}]
        set dy [expr {max([$rb yMin] - $py, $py - [$rb yMax], 0)}]
        if {$nearest eq "" || $dx + $dy < [lindex $nearest 0]} {
          set nearest [list [expr {$dx + $dy}] [expr {min(max($px, [$rb xMin]), [$rb xMax] - $width)}] [$rb yMin] [$row getOrient]]
        }
      }
      lassign $nearest distance x y orient
      $cell setOrient $orient
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
      lappend first [$tie_net getName]
      puts "route repair: [$cell getName] ([$tie_master getName]) ties $pin on its own"
    }
  }
  foreach name $broken {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![[[$iterm getInst] getMaster] isBlock]} {
        continue
      }
      set box [$iterm getBBox]
      set px [expr {([$box xMin] + [$box xMax]) / 2}]
      set py [expr {([$box yMin] + [$box yMax]) / 2}]
      set driver [$net getFirstOutput]
      set cell NULL
      if {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] eq $block_input_buffer \
        && [llength [$net getITerms]] == 2 && ![dict exists $handled $name]} {
        set cell [$driver getInst]
        dict set moved $cell 1
      } else {
        set cell [odb::dbInst_create $block $diode_master "antenna_pin_${round}_[llength $held]"]
        [$cell findITerm A] connect $net
        lappend held $cell NONE
      }
      set width [[$cell getMaster] getWidth]
      set nearest {}
      foreach row [$block getRows] {
        set rb [$row getBBox]
        set dx [expr {max([$rb xMin] - $px, $px - [$rb xMax], 0)}]
        set dy [expr {max([$rb yMin] - $py, $py - [$rb yMax], 0)}]
        set distance [expr {$dx + $dy}]
        if {$nearest eq "" || $distance < [lindex $nearest 0]} {
          set x [expr {min(max($px, [$rb xMin]), [$rb xMax] - $width)}]
          set nearest [list $distance $x [$rb yMin] [$row getOrient]]
        }
      }
      lassign $nearest distance x y orient
      $cell setOrient $orient
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
      # The legalization keeps a unit's region for its own cells, so the
      # cell joins the region that holds the site (the APB's, beside the
      # first lane's template pins).
      set joined 0
      foreach region [$block getRegions] {
        foreach boundary [$region getBoundaries] {
          if {!$joined && $x >= [$boundary xMin] && $x < [$boundary xMax] && $y >= [$boundary yMin] && $y < [$boundary yMax]} {
            $region addInst $cell
            set joined 1
          }
        }
      }
      lappend first $name
      dict set handled $name 1
      puts "route repair: [$cell getName] ([[$cell getMaster] getName]) beside [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  repair_antennas $antenna_cell -ratio_margin $antenna_margin
  foreach {inst status} $held {
    if {$status ne "NONE" && ![dict exists $moved $inst]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach {inst status} $held {
    if {$status ne "NONE"} {
      $inst setPlacementStatus $status
    }
  }
  foreach net $marked {
    $net setDoNotTouch 1
  }
  global_route -end_incremental
  route_changes [expr {[llength $first] ? [list -first_nets $first] : {}}]
}

stage_report 7_3_route_repair
save_stage 7_3_route_repair

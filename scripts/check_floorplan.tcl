# Floorplan and scan targets of a placed level, run as
#   LEVEL=ppu_lane DEF=build/ppu_lane/5_3_place.def openroad -exit -no_splash scripts/check_floorplan.tcl
# START_DEF (the floorplan stage's DEF) gives the starting utilization, and SETTINGS replaces the
# flow's settings file of the level. Any failed item makes the exit status 1.

set level $::env(LEVEL)
set def_file $::env(DEF)
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build"}]
set start_def [expr {[info exists ::env(START_DEF)] ? $::env(START_DEF) : "$build_dir/$level/2_floorplan.def"}]
set settings [expr {[info exists ::env(SETTINGS)] ? $::env(SETTINGS) : "flow/$level.tcl"}]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

set passed 0
set failed 0
proc check {name ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts [format "pass  %-24s %s" $name $detail]
  } else {
    incr failed
    puts [format "FAIL  %-24s %s" $name $detail]
  }
}

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc near {value target tolerance} {
  return [expr {abs($value - $target) <= $tolerance}]
}

# Flow settings
source flow/outline.tcl
source $settings

check setting/halo [near $macro_halo 20.0 1e-6] "macro halo $macro_halo um"
check setting/aspect [near $die_aspect 2.0 1e-6] "die height over width $die_aspect"
check setting/margins [expr {$west_margin == 40.0 && $north_margin == 40.0}] "west $west_margin um, north $north_margin um"
check setting/channel [expr {$lane_channel > 0 && $lane_channel <= 60.0}] "channel between lanes $lane_channel um"
check setting/south_band [expr {$south_band_min >= 330.0 && $logic_band_min >= 80.0}] \
  "south band at least $south_band_min um, logic band at least $logic_band_min um"
check setting/scan_chains [expr {$scan_chains == 8}] "$scan_chains chains"
check setting/lockup_cell [expr {$lockup_cell eq "sg13g2_dllrq_1"}] "lock-up latch $lockup_cell"
if {$level eq "ppu_lane"} {
  check setting/utilization [near $utilization 0.52 1e-6] "starting utilization $utilization"
  check setting/layers [expr {$signal_layers eq "Metal1-Metal5"}] "signal layers $signal_layers"
} else {
  check setting/layers [expr {$signal_layers eq "Metal1-TopMetal1"}] "signal layers $signal_layers"
}

# Design
# Each DEF gets a database of its own, with the kit's views and, at the top, the lane's abstract.
set lefs [list $kit/sg13g2_stdcell/lef/sg13g2_tech.lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef]
foreach macro {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
  lappend lefs $kit/sg13g2_sram/lef/$macro.lef
}
if {$level eq "borage_ppu"} {
  lappend lefs $build_dir/ppu_lane/6_abstract/ppu_lane.lef
}
proc load_def {path} {
  global lefs
  if {![file exists $path]} {
    error "no such DEF: $path"
  }
  set db [odb::dbDatabase_create]
  foreach lef $lefs {
    odb::read_lef $db $lef
  }
  return [[odb::read_def [$db getTech] $path] getBlock]
}

# Starting utilization
# Cells and macros over the core at the floorplan, before scan, buffers or repair add area.
if {$level eq "ppu_lane"} {
  set start [load_def $start_def]
  set dbu [$start getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$start getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  set core [$start getCoreArea]
  set start_utilization [expr {$area / ([microns [$core dx]] * [microns [$core dy]])}]
  check start/utilization [near $start_utilization 0.52 0.01] [format "%.3f of the core at the floorplan" $start_utilization]
}

set block [load_def $def_file]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_x0 [microns [$die xMin]]
set die_y0 [microns [$die yMin]]
set die_x1 [microns [$die xMax]]
set die_y1 [microns [$die yMax]]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]

# Placement and supplies
set unplaced {}
set unpowered {}
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    lappend unplaced [$inst getName]
  }
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master getType] ni {CORE_WELLTAP CORE_SPACER}} {
    lappend cells $inst
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
        lappend unpowered "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
check placement/placed [expr {[llength $unplaced] == 0}] "[llength $unplaced] unplaced instances [lrange $unplaced 0 4]"
check supply/pins [expr {[llength $unpowered] == 0}] "[llength $unpowered] supply pins off their supply net [lrange $unpowered 0 4]"

foreach kind {POWER GROUND} {
  set nets [lmap net [$block getNets] {expr {[$net getSigType] eq $kind ? $net : [continue]}}]
  set grid_pins {}
  foreach net $nets {
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend grid_pins [[$box getTechLayer] getName]
        }
      }
    }
  }
  check supply/[string tolower $kind] [expr {[llength $nets] == 1 && "TopMetal1" in $grid_pins}] \
    "[llength $nets] net, pins on [lsort -unique $grid_pins]"
}

# Macros
# Each lies in the core on the 5 nm grid, overlaps no other, is fixed in place, and keeps its halo
# free of standard cells.
set grid [expr {round(0.005 * $dbu)}]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  set on_grid [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}]
  set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
  check macro/legal/$name [expr {$inside && $on_grid && $fixed}] \
    "inside core $inside, on grid $on_grid, status [$inst getPlacementStatus]"
  set halo [expr {round($macro_halo * $dbu)}]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  set intruders {}
  foreach cell $cells {
    set cell_box [$cell getBBox]
    if {[$cell_box xMax] > $x0 && [$cell_box xMin] < $x1 && [$cell_box yMax] > $y0 && [$cell_box yMin] < $y1} {
      lappend intruders [$cell getName]
    }
  }
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    if {[$other_box xMax] > $x0 && [$other_box xMin] < $x1 && [$other_box yMax] > $y0 && [$other_box yMin] < $y1} {
      lappend intruders [$other getName]
    }
  }
  check macro/halo/$name [expr {[llength $intruders] == 0}] "[llength $intruders] instances within $macro_halo um [lrange $intruders 0 2]"
}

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

proc edge_gap {inst edge} {
  global core_x0 core_y0 core_x1 core_y1
  set box [$inst getBBox]
  switch $edge {
    north { return [expr {$core_y1 - [microns [$box yMax]]}] }
    south { return [expr {[microns [$box yMin]] - $core_y0}] }
  }
}

proc check_macro {label inst orient edge} {
  global macro_halo
  if {$inst eq ""} {
    check macro/$label 0 "missing"
    return
  }
  set gap [edge_gap $inst $edge]
  check macro/$label [expr {[$inst getOrient] eq $orient && [near $gap $macro_halo 1.0]}] \
    "[$inst getName] [$inst getOrient] (want $orient), [format %.2f $gap] um from the $edge edge of the core (want $macro_halo)"
}

# Pins
# Every pin is placed on the edge of its group, on a signal layer.
proc pin_edge {bterm} {
  global die_x0 die_y0 die_x1 die_y1
  set edges {}
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    set x0 [microns [$box xMin]]
    set y0 [microns [$box yMin]]
    set x1 [microns [$box xMax]]
    set y1 [microns [$box yMax]]
    if {$x0 <= $die_x0 + 0.01} { lappend edges west }
    if {$x1 >= $die_x1 - 0.01} { lappend edges east }
    if {$y0 <= $die_y0 + 0.01} { lappend edges south }
    if {$y1 >= $die_y1 - 0.01} { lappend edges north }
  }
  return [lsort -unique $edges]
}

proc check_pins {edge patterns} {
  global block
  set wrong {}
  set count 0
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set matched 1
      }
    }
    if {!$matched} {
      continue
    }
    incr count
    if {[pin_edge $bterm] ne $edge} {
      lappend wrong "$name ([pin_edge $bterm])"
    }
  }
  check pins/$edge [expr {$count > 0 && [llength $wrong] == 0}] "$count pins, [llength $wrong] elsewhere [lrange $wrong 0 3]"
}

set pin_layers [concat $pin_layers_horizontal $pin_layers_vertical]
set bad_layers {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer ni $pin_layers} {
        lappend bad_layers "[$bterm getName] on $layer"
      }
    }
  }
}
check pins/layers [expr {[llength $bad_layers] == 0}] "signal pins on $pin_layers, [llength $bad_layers] elsewhere [lrange $bad_layers 0 3]"

# Routing layers
# Signal wires, where the DEF has any, stay on the level's layers.
lassign [split $signal_layers -] bottom_layer top_layer
set routing_order {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
set allowed [lrange $routing_order [lsearch $routing_order $bottom_layer] [lsearch $routing_order $top_layer]]
set above {}
set routed 0
set input [open $def_file]
set in_nets 0
while {[gets $input line] >= 0} {
  if {[string match "NETS *" $line]} {
    set in_nets 1
  } elseif {[string match "END NETS*" $line]} {
    set in_nets 0
  } elseif {$in_nets && [regexp {(?:ROUTED|NEW) (\S+)} $line -> layer]} {
    incr routed
    if {$layer ni $allowed} {
      lappend above $layer
    }
  }
}
close $input
check routing/layers [expr {[llength $above] == 0}] "$routed routed segments, [llength $above] above $top_layer"

# Clock domains
# A clock pin's domain is the port that drives it, through buffers, inverters, clock gates and the
# functional input of the clock muxes.
proc domain_of {net} {
  global domain_cache
  if {[info exists domain_cache($net)]} {
    return $domain_cache($net)
  }
  set domain "?"
  foreach bterm [$net getBTerms] {
    set domain [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    set through ""
    switch -glob [$master getName] {
      sg13g2_buf_* - sg13g2_inv_* - sg13g2_dlygate* { set through A }
      sg13g2_slgcp_* - sg13g2_lgcp_* { set through CLK }
      sg13g2_mux2_* { set through A0 }
    }
    if {$through ne ""} {
      set domain [domain_of [[[$iterm getInst] findITerm $through] getNet]]
    }
  }
  set domain_cache($net) $domain
  return $domain
}

# Scan chains
# A chain is followed from its scan input through buffers and repair's inverters to each scan flop's
# SCD, lock-up latch or lane, until it reaches its scan output.
proc scan_load {net k} {
  global lockup_cell
  set loads {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend loads [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    if {$pin eq "SCD"} {
      lappend loads [list flop $inst]
    } elseif {$master eq $lockup_cell && $pin eq "D"} {
      lappend loads [list latch $inst]
    } elseif {[[$inst getMaster] isBlock] && $pin eq "scan_in\[$k\]"} {
      lappend loads [list block $inst]
    } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
      foreach load [scan_load [[$inst findITerm X] getNet] $k] {
        lappend loads $load
      }
    } elseif {[string match sg13g2_inv_* $master]} {
      foreach load [scan_load [[$inst findITerm Y] getNet] $k] {
        lappend loads $load
      }
    }
  }
  return $loads
}

set all_scan_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
    incr all_scan_flops
  }
}
set chained 0
for {set k 0} {$k < $scan_chains} {incr k} {
  set head [$block findBTerm "scan_in\[$k\]"]
  if {$head eq "NULL"} {
    check scan/chain$k 0 "no scan_in\[$k\]"
    continue
  }
  set net [$head getNet]
  set steps {}
  set flops 0
  set problems {}
  set previous_domain ""
  set previous_kind ""
  set last_flop ""
  set blocks {}
  while {1} {
    set loads [scan_load $net $k]
    if {[llength $loads] != 1} {
      lappend problems "[llength $loads] scan loads on [$net getName]"
      break
    }
    lassign [lindex $loads 0] kind object
    if {$kind eq "port"} {
      set end $object
      break
    }
    if {[incr guard($k)] > 100000} {
      lappend problems "loop"
      break
    }
    switch $kind {
      flop {
        incr flops
        set domain [domain_of [[$object findITerm CLK] getNet]]
        if {$previous_domain ne "" && $domain ne $previous_domain && $previous_kind ne "latch"} {
          lappend problems "no lock-up latch from $previous_domain to $domain before [$object getName]"
        }
        set previous_domain $domain
        set last_flop [$object getName]
        set net [[$object findITerm Q] getNet]
      }
      latch {
        set net [[$object findITerm Q] getNet]
      }
      block {
        lappend blocks [$object getName]
        set net [[$object findITerm "scan_out\[$k\]"] getNet]
        set previous_domain ""
      }
    }
    set previous_kind $kind
    if {$net eq "NULL"} {
      lappend problems "chain broken after [$object getName]"
      break
    }
  }
  incr chained $flops
  if {![info exists end]} {
    set end "nothing"
  }
  if {[regexp {\.stage\[0\]} [string map {\\ {}} $last_flop]]} {
    lappend problems "ends on a synchronizer's first stage $last_flop"
  }
  if {$level eq "borage_ppu" && $blocks ne {u_lane0 u_lane1 u_lane2 u_lane3}} {
    lappend problems "passes lanes {$blocks}"
  }
  check scan/chain$k [expr {$flops > 0 && $end eq "scan_out\[$k\]" && [llength $problems] == 0}] \
    "$flops flops to $end [lrange $problems 0 2]"
  unset end
}
check scan/coverage [expr {$chained == $all_scan_flops && $chained > 0}] "$chained of $all_scan_flops scan flops on chains"

# Level targets
if {$level eq "ppu_lane"} {
  set width [expr {$core_x1 - $core_x0}]
  check outline/width [expr {$width >= 1400.0}] [format "core %.2f x %.2f um, at least 1400 um wide" $width [expr {$core_y1 - $core_y0}]]

  set history [macros_of RM_IHPSG13_2P_256x32_c2_bm_bist]
  set template [macros_of RM_IHPSG13_1P_256x48_c2_bm_bist]
  check macro/count [expr {[llength $history] == 2 && [llength $template] == 1 && [llength $macros] == 3}] \
    "[llength $history] history and [llength $template] template SRAMs of [llength $macros] macros"
  check_macro history0 [lindex $history 0] R0 north
  check_macro template [lindex $template 0] R0 north
  check_macro history1 [lindex $history 1] MX south

  check_pins west {adc_*}
  check_pins east {clk_core rst_* ctl_* cfg_* tpl_* evt_* wm_* stat_* test_* scan_*}
} else {
  set width [expr {$die_x1 - $die_x0}]
  set height [expr {$die_y1 - $die_y0}]
  check outline/aspect [near [expr {$height / $width}] 2.0 0.01] [format "die %.2f x %.2f um" $width $height]

  set lanes {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq "ppu_lane"} {
      lappend lanes [list [$inst getName] $inst]
    }
  }
  set lanes [lmap pair [lsort -dictionary -index 0 $lanes] {lindex $pair 1}]
  check lanes/count [expr {[llength $lanes] == 4}] "[llength $lanes] lanes"
  set orients [lsort -unique [lmap inst $lanes {$inst getOrient}]]
  check lanes/orientation [expr {[llength $orients] == 1}] "orientations $orients"
  set previous ""
  foreach inst $lanes {
    set box [$inst getBBox]
    set west_gap [expr {[microns [$box xMin]] - $die_x0}]
    set detail [format "%s %.2f um from the west edge" [$inst getName] $west_gap]
    set ok [near $west_gap $west_margin 1.0]
    if {$previous eq ""} {
      set north_gap [expr {$die_y1 - [microns [$box yMax]]}]
      set ok [expr {$ok && [near $north_gap $north_margin 1.0]}]
      append detail [format ", %.2f um from the north edge" $north_gap]
    } else {
      set channel [expr {[microns [[$previous getBBox] yMin]] - [microns [$box yMax]]}]
      set ok [expr {$ok && $channel > 0 && $channel <= 60.0 + 0.01}]
      append detail [format ", channel %.2f um below [$previous getName]" $channel]
    }
    check lanes/[$inst getName] $ok $detail
    set previous $inst
  }

  set event [macros_of RM_IHPSG13_2P_512x32_c2_bm_bist]
  set south_top $die_y1
  if {[llength $lanes]} {
    set south_top [microns [[[lindex $lanes end] getBBox] yMin]]
  }
  set ok [expr {[llength $event] == 2}]
  set detail "[llength $event] event SRAMs"
  foreach inst $event {
    set box [$inst getBBox]
    set ok [expr {$ok && [$inst getOrient] eq "MX" && [microns [$box yMax]] < $south_top}]
    append detail ", [$inst getName] [$inst getOrient] top at [format %.2f [microns [$box yMax]]] um"
  }
  if {[llength $event] == 2} {
    set first_y [[[lindex $event 0] getBBox] yMin]
    set second_y [[[lindex $event 1] getBBox] yMin]
    set ok [expr {$ok && $first_y == $second_y}]
  }
  check macro/event_srams $ok "$detail, south band below [format %.2f $south_top] um"

  check_pins west {adc_*}
  check_pins east {clk_core evt_* ro_clk ro_rst_n}
  check_pins north {pclk presetn apb_* core_rst_n ctl_* test_* scan_*}
}

puts "floorplan check of $level on $def_file: $passed passed, $failed failed"
exit [expr {$failed > 0}]

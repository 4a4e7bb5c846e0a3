# Static IR drop of each rail of one level, fed where the chip's TopMetal2
# straps cross the level's TopMetal1 straps

set check_name ir_drop
source scripts/checks/common.tcl

set limit_pct 1.5
set supply 1.2
set level [setting LEVEL ppu_lane]
set layout [setting LAYOUT $build_dir/$level/5_3_place.odb]
set results [setting RESULTS $build_dir/checks/ir_drop]
file mkdir $results
puts "layout: $layout"

# Design at the typical corner
read_libraries typ [expr {$level eq "borage_ppu" ? "ppu_lane" : ""}]
read_layout $level $layout
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
read_sdc [need_file constraints/$level.func.sdc constraints]
set spef [setting SPEF ""]
if {$spef ne ""} {
  read_spef [need_file $spef parasitics]
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
}

# Without a tree the whole clock load switches at the clock's root cell,
# which then shows a drop that the built design will not have.
foreach clock [lmap c [all_clocks] {get_name $c}] {
  set sinks [clock_sinks $clock]
  if {[llength $sinks]} {
    require_tree $clock $sinks
  }
}

# Power
# The workload's power of each instance where signoff's power run has left
# it, else the timer's with every input switching 0.2 times a clk_core cycle.
set table [setting POWER_TABLE build/signoff/$level$signoff_suffix/power/instances.tsv]
set lanes [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq "ppu_lane" ? $inst : [continue]}}]
if {[file exists $table]} {
  set names {}
  foreach inst [$block getInsts] {
    dict set names [string map {\\ {}} [$inst getName]] [$inst getName]
  }
  set input [open $table]
  set header [split [gets $input] \t]
  set name_column [lsearch -exact $header instance]
  set power_column [lsearch -exact $header total_w]
  if {$name_column < 0 || $power_column < 0} {
    stop "$table has no instance and total_w columns"
  }
  set total 0.0
  while {[gets $input line] >= 0} {
    set fields [split $line \t]
    set name [lindex $fields $name_column]
    set power [lindex $fields $power_column]
    if {![dict exists $names $name] || ![string is double -strict $power]} {
      stop "$table: cannot use the line '$line'"
    }
    set_pdnsim_inst_power -inst [dict get $names $name] -power $power
    set total [expr {$total + $power}]
  }
  close $input
  puts [format "power: the workload's, %.2f mW, from %s" [expr {1e3 * $total}] $table]
} else {
  set_power_activity -input -activity 0.2 -clock clk_core
  with_output_to_variable text {report_power}
  if {![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $text -> total]} {
    stop "cannot read the timer's power report"
  }
  puts [format "power: estimated, %.2f mW, with every input switching 0.2 times a clk_core cycle" [expr {1e3 * $total}]]
}

# The lanes draw at the top what they draw alone.
if {$level eq "ppu_lane"} {
  set output [open $results/ppu_lane_power_w w]
  puts $output $total
  close $output
} elseif {[llength $lanes]} {
  set input [open [need_file $results/ppu_lane_power_w "lane power from the lane's own run"]]
  set lane_power [string trim [read $input]]
  close $input
  foreach lane $lanes {
    set_pdnsim_inst_power -inst [$lane getName] -power $lane_power
  }
  puts [format "lanes: %.2f mW each" [expr {1e3 * $lane_power}]]
}

# Feed points
# The chip's straps run horizontally, a VDD and VSS pair every 200 um, over
# a block whose position under them is not known yet. Each rail is therefore
# fed at eight positions of the straps, 25 um apart, and the worst counts.
set pair_pitch 200.0
set phase_step 25.0
proc straps {net_name} {
  global block dbu
  set found {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal1"} {
        lappend found [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] \
                            [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
      }
    }
  }
  return $found
}

proc write_sources {path net_name phase volts} {
  global pair_pitch
  set output [open $path w]
  set count 0
  foreach strap [straps $net_name] {
    lassign $strap x0 x1 y0 y1
    for {set y $phase} {$y <= $y1} {set y [expr {$y + $pair_pitch}]} {
      if {$y >= $y0} {
        puts $output [format "%.3f, %.3f, %.3f, %.3f" [expr {($x0 + $x1) / 2}] $y [expr {$x1 - $x0}] $volts]
        incr count
      }
    }
  }
  close $output
  return $count
}

# Drop per rail
# Taken from the voltage at every cell's supply pin: below the supply on
# VDD, above zero on VSS.
proc worst_drop {path net_name} {
  global supply
  set input [open $path]
  gets $input
  set worst ""
  while {[gets $input line] >= 0} {
    set volts [lindex [split $line ,] end]
    if {![string is double -strict $volts]} {
      stop "$path: cannot read '$line'"
    }
    set drop [expr {$net_name eq "VSS" ? $volts : $supply - $volts}]
    if {$worst eq "" || $drop > $worst} {
      set worst $drop
    }
  }
  close $input
  if {$worst eq ""} {
    stop "$path lists no supply pin"
  }
  return $worst
}

foreach net_name {VDD VSS} volts [list $supply 0.0] {
  if {[llength [straps $net_name]] == 0} {
    stop "$net_name has no TopMetal1 straps"
  }
  set_pdnsim_net_voltage -net $net_name -voltage $volts
  set worst 0.0
  for {set phase 0.0} {$phase < $pair_pitch} {set phase [expr {$phase + $phase_step}]} {
    set sources $results/${level}_$net_name.vsrc
    set voltages $results/${level}_$net_name.csv
    set count [write_sources $sources $net_name $phase $volts]
    if {$count == 0} {
      stop "no strap of $net_name meets the chip's straps at $phase um"
    }
    analyze_power_grid -net $net_name -vsrc $sources -voltage_file $voltages
    set drop [worst_drop $voltages $net_name]
    puts [format "%s: straps from %5.1f um, %3d feed points, worst drop %.2f mV" $net_name $phase $count [expr {1e3 * $drop}]]
    set worst [expr {max($worst, $drop)}]
  }
  set share [expr {100.0 * $worst / $supply}]
  figure ${level}_ir_drop_${net_name}_pct $share
  if {$share > $limit_pct} {
    fail [format "%s drops %.2f%% of the supply, more than %.1f%%" $net_name $share $limit_pct]
  }
}
finish

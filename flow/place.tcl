# Placement with the chains in, electrical repair and legal rows

source flow/open.tcl

set block [ord::get_db_block]
set_routing_layers -signal $signal_layers

# Timing-driven placement from the first one
global_placement -incremental -timing_driven {*}$place_options -density $place_density
source flow/revision_cells.tcl
estimate_parasitics -placement

# Port buffers
# Every switching port gets a buffer of its own. Clock ports get theirs with
# the tree.
buffer_ports
detailed_placement

# Slew, load and fanout
# The kit's fanout limit holds for every net, and scan_en, which case
# analysis holds in this mode, is buffered too.
set_max_fanout $max_fanout [current_design]
repair_design -case_ports
detailed_placement
estimate_parasitics -placement

# Setup, with ideal clocks until the tree is built
repair_timing -setup -setup_margin $setup_margin -max_utilization $repair_max_utilization
detailed_placement
improve_placement
source flow/spares.tcl
check_placement -verbose
estimate_parasitics -placement
source flow/checks.tcl

# Report
# Slack by path group, which is the capturing clock, from the worst path to
# each endpoint.
proc group_slack {group} {
  global level_dir
  set file $level_dir/place_$group.end
  report_checks -path_delay max -path_group $group -format end -group_path_count 1000000 -endpoint_path_count 1 > $file
  set worst {}
  set total 0.0
  set count 0
  set input [open $file]
  while {[gets $input line] >= 0} {
    set numbers [lmap word [regexp -all -inline {\S+} $line] {expr {[string is double -strict $word] ? $word : [continue]}}]
    if {[llength $numbers] < 3} {
      continue
    }
    set slack [lindex $numbers end]
    incr count
    set worst [expr {$worst eq "" ? $slack : min($worst, $slack)}]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
    }
  }
  close $input
  file delete $file
  return [list $worst $total $count]
}

set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}

set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}

set report [open $level_dir/place_report.txt w]
puts $report "$level after placement, slow corner with 5% OCV, ideal clocks, estimated wires"
puts $report [format "%-12s %10s %12s %10s" clock "WNS (ns)" "TNS (ns)" endpoints]
foreach clock [all_clocks] {
  lassign [group_slack [get_name $clock]] worst total count
  if {$count == 0} {
    puts $report [format "%-12s %10s %12s %10d" [get_name $clock] - - 0]
  } else {
    puts $report [format "%-12s %10.3f %12.3f %10d" [get_name $clock] $worst $total $count]
  }
}
puts $report [format "%-24s %10d" "standard cells" $cells]
puts $report [format "%-24s %10.0f um2" "standard-cell area" $cell_area]
puts $report [format "%-24s %10.0f um2" "macro area" $macro_area]
puts $report [format "%-24s %10.0f um2" "core area" $core_area]
puts $report [format "%-24s %10.3f (cells and macros over the core)" "utilization" [expr {($cell_area + $macro_area) / $core_area}]]
puts $report [format "%-24s %10.3f (cells over the rows)" "row utilization" [expr {$cell_area / $row_area}]]
close $report

save_stage 5_3_place

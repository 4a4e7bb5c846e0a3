# Stage report: slack at each corner, cells and area

proc stage_report {name} {
  global level level_dir scenes
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set cell_area 0.0
  set hold_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP}} {
      continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
      set hold_area [expr {$hold_area + $area}]
    }
  }

  set report [open $level_dir/${name}_report.txt w]
  puts $report "$level after $name, 5% OCV"
  puts $report [format "%-12s %12s %12s %14s %14s" scene "WNS (ns)" "TNS (ns)" "hold WNS (ns)" "hold TNS (ns)"]
  foreach scene $scenes {
    puts $report [format "%-12s %12.3f %12.3f %14.3f %14.3f" $scene \
      [worst_slack -max -corner $scene] [total_negative_slack -max -corner $scene] \
      [worst_slack -min -corner $scene] [total_negative_slack -min -corner $scene]]
  }
  puts $report [format "%-24s %10d" "standard cells" $cells]
  puts $report [format "%-24s %10.0f um2" "standard-cell area" $cell_area]
  puts $report [format "%-24s %10.2f %%" "hold buffers" [expr {100.0 * $hold_area / $cell_area}]]
  close $report
}

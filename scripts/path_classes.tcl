# Worst setup paths of a level sorted into classes, at one scene
#
# Run under the router's shell with the flow's environment, as make
# path-classes does. Without SPEF the wires are estimated from the placement.

set ::clock_tree_built 1
source flow/open.tcl
source flow/parasitics.tcl

set scene [expr {[info exists ::env(SCENE)] ? $::env(SCENE) : "func_slow"}]
set count [expr {[info exists ::env(PATHS)] ? $::env(PATHS) : 3000}]
set output $::env(OUTPUT)

if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_corner_parasitics $::env(SPEF)
} else {
  estimate_parasitics -placement
}

# Classes, the first that matches
proc path_class {start end start_clock end_clock} {
  set end_cell [get_cells -quiet -of_objects [get_pins -quiet $end]]
  if {[get_ports -quiet $start] ne "" || [get_ports -quiet $end] ne ""} {
    return port
  }
  if {[string match {*/scan_out*} $start] || [string match {*/scan_in*} $end]} {
    return port
  }
  if {$start_clock ne $end_clock} {
    return crossing
  }
  if {[string match *u_history.*u_macro* $start]} {
    return history_read
  }
  if {[string match *u_history.*u_macro* $end]} {
    return history_write
  }
  if {[string match *u_history.* $start] || [string match *u_history.* $end]} {
    return history_rmw
  }
  if {[string match *u_fit.u_accumulate* $end]} {
    return accumulate
  }
  if {[string match *u_fit.g_column* $end]} {
    return multiply
  }
  if {[string match *u_template.u_sram.u_macro* $start]} {
    return template_read
  }
  if {[string match *u_template.u_sram.u_macro* $end]} {
    return template_write
  }
  if {[string match *u_event_buffer.*u_macro* $start]} {
    return event_read
  }
  if {[string match *u_event_buffer.*u_macro* $end]} {
    return event_write
  }
  if {[string match *u_event_buffer.* $start] || [string match *u_event_buffer.* $end]} {
    return event_buffer
  }
  if {[string match *u_apb.u_core.rdata* $end]} {
    return apb_read
  }
  if {$end_cell ne "" && [string match sg13g2_*gcp* [get_property $end_cell ref_name]]} {
    return clock_gate
  }
  return other
}

set paths [find_timing_paths -path_delay max -corner $scene -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
set rows {}
set summary {}
foreach path $paths {
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set start_clock [get_property $path startpoint_clock]
  set end_clock [get_property $path endpoint_clock]
  set start_clock [expr {$start_clock eq "" ? "-" : [get_name $start_clock]}]
  set end_clock [expr {$end_clock eq "" ? "-" : [get_name $end_clock]}]
  set class [path_class $start $end $start_clock $end_clock]
  lappend rows [list $class $slack $start $end $start_clock $end_clock]
  if {![dict exists $summary $class]} {
    dict set summary $class [list 0 $slack $start $end]
  }
  dict set summary $class [lreplace [dict get $summary $class] 0 0 [expr {[lindex [dict get $summary $class] 0] + 1}]]
}

set file [open $output w]
puts $file "$level $scene: worst $count endpoints by class"
puts $file [format "%-14s %6s %9s  %s" class paths "worst" "worst path"]
dict for {class values} $summary {
  lassign $values paths worst start end
  puts $file [format "%-14s %6d %+9.3f  %s -> %s" $class $paths $worst $start $end]
}
puts $file ""
foreach row [lrange $rows 0 59] {
  lassign $row class slack start end start_clock end_clock
  puts $file [format "%-14s %+8.3f %s (%s) -> %s (%s)" $class $slack $start $start_clock $end $end_clock]
}
close $file

# Details of the worst path of each class
set details [open [file rootname $output]_paths.txt w]
close $details
dict for {class values} $summary {
  lassign $values paths worst start end
  report_checks -path_delay max -corner $scene -from $start -to $end -fields {fanout cap slew} \
    -digits 3 >> [file rootname $output]_paths.txt
}
puts "path classes: $output"

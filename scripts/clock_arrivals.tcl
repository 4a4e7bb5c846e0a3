# Clock arrival at every register and macro clock pin of both levels, flat,
# for the integration notes' clock table

set check_name clock_arrivals
source scripts/checks/common.tcl

set corner [setting CORNER slow]
set mode [setting MODE func]
set output [setting OUTPUT $build_dir/notes/clocks_${mode}_$corner.tsv]
load_flat $corner $mode

# One row a clock
# Early and late arrivals carry the derates, so the earliest pin is taken
# early and the latest late. A mean is that of the flops and latches, each
# midway between early and late, as the offset listing takes it. The top's
# own mean is the one that its port budgets count from.
set macros [lmap cell [macro_cells] {get_full_name $cell}]
set rows {}
foreach clock [lmap c [all_clocks] {get_name $c}] {
  set sinks [clock_sinks $clock]
  if {[llength $sinks] == 0} {
    continue
  }
  require_tree $clock $sinks

  set first {}
  set last {}
  set sum 0.0
  set registers 0
  set top_sum 0.0
  set top_registers 0
  foreach pin $sinks {
    set early [early_arrival $pin]
    set late [late_arrival $pin]
    if {$first eq "" || $early < [lindex $first 0]} {
      set first [list $early [get_full_name $pin]]
    }
    if {$last eq "" || $late > [lindex $last 0]} {
      set last [list $late [get_full_name $pin]]
    }
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {$cell in $macros} {
      continue
    }
    set sum [expr {$sum + ($early + $late) / 2.0}]
    incr registers
    if {![string match u_lane*/* $cell]} {
      set top_sum [expr {$top_sum + ($early + $late) / 2.0}]
      incr top_registers
    }
  }
  if {$top_registers == 0} {
    stop "$clock reaches no flop or latch of the top"
  }
  set macro_pins [expr {[llength $sinks] - $registers}]
  lappend rows [format "%s\t%s\t%s\t%d\t%d\t%.3f\t%s\t%.3f\t%s\t%.3f\t%.3f" $clock $mode $corner $registers $macro_pins \
    [lindex $first 0] [lindex $first 1] [lindex $last 0] [lindex $last 1] [expr {$sum / $registers}] \
    [expr {$top_sum / $top_registers}]]
  puts [lindex $rows end]
}
if {[llength $rows] == 0} {
  stop "no clock of mode $mode reaches a register"
}

file mkdir [file dirname $output]
set file [open $output w]
puts $file [join {clock mode corner registers macro_pins earliest earliest_pin latest latest_pin mean top_mean} \t]
puts $file [join $rows \n]
close $file
puts "$check_name: wrote $output"
exit 0

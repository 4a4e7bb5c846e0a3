# clk_core insertion at every flop and macro clock pin, from the die's pin

set check_name insertion
source scripts/checks/common.tcl

set limit 5.0
set scope [setting SCOPE flat]
if {$scope eq "flat"} {
  load_flat slow func
} else {
  load_level [setting LEVEL ppu_lane] slow func
}

set sinks [clock_sinks clk_core]
if {[llength $sinks] == 0} {
  stop "clk_core reaches no register"
}
require_tree clk_core $sinks

# Late arrival with the derates, at the slow corner
set arrivals {}
foreach pin $sinks {
  lappend arrivals [list [get_full_name $pin] [late_arrival $pin]]
}
set arrivals [lsort -real -decreasing -index 1 $arrivals]
set worst [lindex $arrivals 0 1]

puts "clk_core sinks: [llength $arrivals] ($scope)"
puts "latest clock pins:"
foreach item [lrange $arrivals 0 9] {
  puts [format "  %8.3f  %s" [lindex $item 1] [lindex $item 0]]
}
puts [format "earliest: %.3f ns at %s" [lindex $arrivals end 1] [lindex $arrivals end 0]]

figure clk_core_insertion_max_ns $worst
if {$worst > $limit} {
  fail [format "clk_core insertion %.3f ns is over %.1f ns" $worst $limit]
}
finish

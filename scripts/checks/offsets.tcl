# Scheduled clock offsets of one level against its nominal arrival, and the
# offset listing that goes with the hand-off

set check_name offsets
source scripts/checks/common.tcl

set limit 1.2
set listed_from 0.2
set level [setting LEVEL ppu_lane]
load_level $level slow func

# Worst setup path that starts or ends at the register
proc worst_path {cell} {
  set worst {}
  foreach side {-from -to} {
    foreach end [find_timing_paths $side $cell -path_delay max -group_path_count 1 -endpoint_path_count 1] {
      set slack [get_property $end slack]
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
      }
    }
  }
  if {$worst eq ""} {
    return "no timed path"
  }
  return [format "%8.3f  %s -> %s" {*}$worst]
}

# Offsets by clock
# The nominal arrival is the mean of the level's flops and latches, midway
# between early and late. Macro clock pins get offsets but do not move the
# mean, and the lanes' clock pins at the top are left out, because a lane's
# own tree lies behind them.
set nominals {}
set offsets {}
foreach clock [lmap c [all_clocks] {get_name $c}] {
  set sinks {}
  foreach pin [clock_sinks $clock] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ne "ppu_lane"} {
      lappend sinks $pin
    }
  }
  if {[llength $sinks] == 0} {
    continue
  }
  require_tree $clock $sinks

  set macros [lmap cell [macro_cells] {get_full_name $cell}]
  set sum 0.0
  set count 0
  set arrivals {}
  foreach pin $sinks {
    set cell [get_full_name [get_cells -of_objects $pin]]
    set arrival [expr {([early_arrival $pin] + [late_arrival $pin]) / 2.0}]
    lappend arrivals [list $pin $cell $arrival]
    if {$cell ni $macros} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  if {$count == 0} {
    stop "$clock reaches only macros"
  }
  set nominal [expr {$sum / $count}]
  lappend nominals [list $clock $nominal $count [llength $sinks]]
  foreach item $arrivals {
    lassign $item pin cell arrival
    lappend offsets [list $clock [expr {$arrival - $nominal}] [get_full_name $pin] $cell]
  }
}
if {[llength $nominals] == 0} {
  stop "no clock reaches a register"
}

# Listing
set listing [setting LISTING build/$level/offsets.txt]
file mkdir [file dirname $listing]
set output [open $listing w]
puts $output "Offset listing of $level, slow corner, mode func"
puts $output "Layout [setting LAYOUT build/$level/5_3_place.odb], parasitics [setting SPEF {estimated from the placement}]"
puts $output ""
puts $output [format "%-10s %14s %10s %10s" clock "nominal (ns)" registers "clock pins"]
foreach item $nominals {
  puts $output [format "%-10s %14.3f %10d %10d" {*}$item]
}
puts $output ""
puts $output "Clock pins more than $listed_from ns from the nominal arrival, with the worst setup path from or to the register"
puts $output [format "%-10s %11s  %-50s %8s  %s" clock "offset (ns)" "clock pin" "slack" "path"]

set largest 0.0
set listed 0
foreach item [lsort -real -decreasing -index 1 $offsets] {
  lassign $item clock offset pin cell
  set largest [expr {max($largest, abs($offset))}]
  if {abs($offset) > $listed_from} {
    puts $output [format "%-10s %11.3f  %-50s %s" $clock $offset $pin [worst_path $cell]]
    incr listed
  }
}
close $output
puts "listing: $listing"

figure ${level}_offset_max_ns $largest
figure ${level}_offsets_listed $listed
foreach item $offsets {
  lassign $item clock offset pin
  if {abs($offset) > $limit} {
    fail [format "%s at %s is %.3f ns from the nominal arrival" $clock $pin $offset]
  }
}
finish

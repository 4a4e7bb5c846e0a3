# Scheduled clock offsets of one level against its nominal arrival, and the
# data of the offset listing that goes with the hand-off

set check_name offsets
source scripts/checks/common.tcl

set limit 1.2
set listed_from 0.2
set level [setting LEVEL ppu_lane]
set corner [setting CORNER slow]
load_level $level $corner func

# Worst setup and hold paths that start or end at a clock pin
# A macro pin takes its own port's pins, since the two ports of an SRAM can
# be on different clocks. Each result is {slack startpoint endpoint}, or
# empty where no timed path passes.
proc worst_paths {pin} {
  set cell [get_cells -of_objects $pin]
  set from $cell
  set to $cell
  if {[get_full_name $cell] in [lmap macro [macro_cells] {get_full_name $macro}]} {
    set port [lindex [split [get_name $pin] _] 0]_
    set from $pin
    set to {}
    foreach input [get_pins -of_objects $cell -filter "direction == input"] {
      if {[string match $port* [get_name $input]] && $input ne $pin} {
        lappend to $input
      }
    }
  }
  set result {}
  foreach {check delay} {setup max hold min} {
    set worst {}
    foreach {side objects} [list -from $from -to $to] {
      if {$objects eq ""} {
        continue
      }
      foreach end [find_timing_paths $side $objects -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $end slack]
        if {$worst eq "" || $slack < [lindex $worst 0]} {
          set worst [list $slack [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
        }
      }
    }
    dict set result $check $worst
  }
  return $result
}

# Trunk taps
# At the top the registers hang on taps of the clock trunks, whose delays
# differ, so each register's group is the tap that drives its tree. The
# walk goes up through the tree's buffers until it meets a tap.
set tap_pattern {^(core_tap_[a-z]+|adc_tap)$}
set block [ord::get_db_block]
proc tap_of {pin} {
  global block tap_pattern tap_of_net
  set iterm [[$block findInst [get_full_name [get_cells -of_objects $pin]]] findITerm [get_name $pin]]
  set net [$iterm getNet]
  set walked {}
  for {set step 0} {$step < 40 && $net ne "NULL"} {incr step} {
    if {[info exists tap_of_net([$net getName])]} {
      set tap $tap_of_net([$net getName])
      break
    }
    lappend walked [$net getName]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[regexp $tap_pattern [$inst getName]]} {
      set tap [$inst getName]
      break
    }
    set net NULL
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getSigType] eq "CLOCK"} {
        set net [$input getNet]
        break
      }
    }
  }
  if {![info exists tap]} {
    set tap ""
  }
  foreach name $walked {
    set tap_of_net($name) $tap
  }
  return $tap
}

# Offsets by clock
# The nominal arrival is the mean of the level's flops and latches, midway
# between early and late. Macro clock pins get offsets but do not move the
# mean, and the lanes' clock pins at the top are left out, because a lane's
# own tree lies behind them. Their arrival is kept for the listing.
set nominals {}
set offsets {}
set lane_pins {}
foreach clock [lmap c [all_clocks] {get_name $c}] {
  set sinks {}
  foreach pin [clock_sinks $clock] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ne "ppu_lane"} {
      lappend sinks $pin
    }
  }
  foreach lane [get_cells -quiet -filter "ref_name == ppu_lane" *] {
    set pin [get_pins -quiet [get_full_name $lane]/$clock]
    if {$pin ne "" && [get_property $pin arrival_max_rise] ne ""} {
      lappend lane_pins [list $clock [get_full_name $pin] [expr {([early_arrival $pin] + [late_arrival $pin]) / 2.0}]]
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
    set cell [get_cells -of_objects $pin]
    set arrival [expr {([early_arrival $pin] + [late_arrival $pin]) / 2.0}]
    if {[get_full_name $cell] in $macros} {
      set group "[get_property $cell ref_name] [get_name $pin]"
    } else {
      set tap [tap_of $pin]
      set group [expr {$tap eq "" ? "registers" : "registers on $tap"}]
      set sum [expr {$sum + $arrival}]
      incr count
    }
    lappend arrivals [list $pin $group $arrival]
  }
  if {$count == 0} {
    stop "$clock reaches only macros"
  }
  set nominal [expr {$sum / $count}]
  lappend nominals [list $clock $nominal $count [llength $sinks]]
  foreach item $arrivals {
    lassign $item pin group arrival
    lappend offsets [list $clock [expr {$arrival - $nominal}] [get_full_name $pin] $group $pin]
  }
}
if {[llength $nominals] == 0} {
  stop "no clock reaches a register"
}

# Pins to trace
# The listing takes its pins from the slow corner, where the offsets are
# defined, so a run at another corner traces the pins that the slow run
# listed.
set traced {}
set pins_file [setting PINS ""]
if {$pins_file ne ""} {
  set input [open [need_file $pins_file "pins of the slow corner"]]
  while {[gets $input line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 0] eq "listed"} {
      dict set traced [lindex $fields 1] 1
    }
  }
  close $input
} else {
  foreach item $offsets {
    if {abs([lindex $item 1]) > $listed_from} {
      dict set traced [lindex $item 2] 1
    }
  }
}
set paths {}
foreach item $offsets {
  set name [lindex $item 2]
  if {[dict exists $traced $name]} {
    dict set paths $name [worst_paths [lindex $item 4]]
  }
}
if {[dict size $paths] != [dict size $traced]} {
  stop "traced [dict size $paths] of the [dict size $traced] pins listed in $pins_file"
}

# Data for the listing
set layout [setting LAYOUT $build_dir/$level/5_3_place.odb]
set spef [setting SPEF {estimated from the placement}]
set data [setting DATA ""]
if {$data ne ""} {
  file mkdir [file dirname $data]
  set output [open $data w]
  puts $output [join [list level $level] \t]
  puts $output [join [list corner $corner] \t]
  puts $output [join [list layout $layout [lindex [exec sha256sum $layout] 0]] \t]
  puts $output [join [list parasitics $spef] \t]
  foreach item $nominals {
    lassign $item clock nominal count pins
    puts $output [join [list nominal $clock [format %.4f $nominal] $count $pins] \t]
  }
  foreach item $lane_pins {
    lassign $item clock pin arrival
    puts $output [join [list lane $clock $pin [format %.4f $arrival]] \t]
  }
  foreach item $offsets {
    lassign $item clock offset name group
    puts $output [join [list pin $clock $group $name [format %.4f $offset]] \t]
    if {abs($offset) > $listed_from} {
      puts $output [join [list listed $name] \t]
    }
  }
  dict for {name worst} $paths {
    dict for {check path} $worst {
      if {$path eq ""} {
        puts $output [join [list path $name $check none] \t]
      } else {
        puts $output [join [list path $name $check [format %.4f [lindex $path 0]] {*}[lrange $path 1 2]] \t]
      }
    }
  }
  close $output
  puts "data: $data"
}

# Listing
set listing [setting LISTING [expr {$corner eq "slow" ? "$build_dir/$level/offsets.txt" : "$build_dir/$level/offsets_$corner.txt"}]]
file mkdir [file dirname $listing]
set output [open $listing w]
puts $output "Offset listing of $level, $corner corner, mode func"
puts $output "Layout $layout, parasitics $spef"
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
  lassign $item clock offset name
  set largest [expr {max($largest, abs($offset))}]
  if {abs($offset) > $listed_from} {
    set path "no timed path"
    if {[dict exists $paths $name] && [dict get $paths $name setup] ne ""} {
      set path [format "%8.3f  %s -> %s" {*}[dict get $paths $name setup]]
    }
    puts $output [format "%-10s %11.3f  %-50s %s" $clock $offset $name $path]
    incr listed
  }
}
close $output
puts "listing: $listing"

set suffix [expr {$corner eq "slow" ? "" : "_$corner"}]
figure ${level}_offset_max${suffix}_ns $largest
figure ${level}_offsets_listed$suffix $listed
foreach item $offsets {
  lassign $item clock offset name
  if {abs($offset) > $limit} {
    fail [format "%s at %s is %.3f ns from the nominal arrival" $clock $name $offset]
  }
}
finish

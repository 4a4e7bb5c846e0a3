# Clock order along the scan chains of one level, in mode shift

set check_name chain_clocks
source scripts/checks/common.tcl

set limit 0.3
set level [setting LEVEL ppu_lane]
set corner [setting CORNER slow]
load_level $level $corner shift

# Chain lengths in flops
set chain_file [need_file [setting CHAINS $build_dir/$level/scan_chains.txt] "chain list"]
set lengths {}
set input [open $chain_file]
while {[gets $input line] >= 0} {
  if {[regexp {^chain (\d+): (\d+) flops} $line -> chain count]} {
    dict set lengths $chain $count
  }
}
close $input
if {[dict size $lengths] == 0} {
  stop "$chain_file lists no chains"
}

proc cell_pin {cell name} {
  return [get_pins -quiet -of_objects $cell -filter "lib_pin_name == $name"]
}

# Chain elements
# The driver of a scan input is found through buffers, delay cells and
# inverters, since the timing repair may hang a scan input on an inverter
# pair that it shares with the logic. The driver is a scan flop, a lock-up
# latch, or a port or block pin where the chain enters the level behind a
# lock-up latch of the level before.
proc element_ahead {pin} {
  while 1 {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      stop "[get_full_name $pin] is not connected"
    }
    set ports [get_ports -quiet -of_objects $net -filter "direction == input"]
    if {[llength $ports]} {
      return [list port [get_full_name [lindex $ports 0]] "" ""]
    }
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1} {
      stop "net [get_full_name $net] ahead of [get_full_name $pin] has [llength $drivers] drivers"
    }
    set cell [get_cells -of_objects $drivers]
    set master [get_property $cell ref_name]
    set name [get_full_name $cell]
    if {[regexp {^sg13g2_(buf_|inv_|dlygate)} $master]} {
      set pin [cell_pin $cell A]
      continue
    }
    if {[llength [cell_pin $cell SCD]] && [get_property $drivers lib_pin_name] eq "Q"} {
      return [list flop $name [cell_pin $cell CLK] [cell_pin $cell SCD]]
    }
    if {[llength [cell_pin $cell GATE_N]]} {
      return [list latch $name [cell_pin $cell GATE_N] [cell_pin $cell D]]
    }
    if {$master eq "ppu_lane"} {
      return [list block [get_full_name $drivers] "" ""]
    }
    stop "$name ($master) drives the scan path into [get_full_name $pin]"
  }
}

# Scheduled arrival, midway between early and late as for an offset
proc arrival {pin} {
  set early [early_arrival $pin]
  set late [late_arrival $pin]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    stop "no test_clk arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

# Links, walked from each scan_out back to the chain's head
# A link is the path from one element's output to the next one's scan input.
# The worst late difference counts only links launched by a flop, since a
# lock-up latch holds its bit until half a period after the rising edge.
set flop_links 0
set latch_links 0
set guarded_links 0
set differences {}
dict for {chain length} $lengths {
  set load [get_ports -quiet "scan_out\[$chain\]"]
  if {$load eq ""} {
    stop "no port scan_out\[$chain\]"
  }
  set elements {}
  while 1 {
    set launch [element_ahead $load]
    lappend elements $launch
    if {[lindex $launch 0] in {port block}} {
      break
    }
    if {[llength $elements] > 2 * $length + 16} {
      stop "chain $chain runs past [llength $elements] elements without reaching its head"
    }
    set load [lindex $launch 3]
  }

  set elements [lreverse $elements]
  set tail [lindex $elements end]
  if {$level eq "ppu_lane" && [lindex $tail 0] ne "latch"} {
    fail "chain $chain leaves the lane from [lindex $tail 1], not from a lock-up latch"
  }

  set flops 0
  set previous [lindex $elements 0]
  set previous_label "[lindex $previous 1] ([lindex $previous 0])"
  foreach element [lrange $elements 1 end] {
    lassign $element kind name clock_pin
    if {$kind eq "flop"} {
      set label "flop $flops"
      incr flops
      incr flop_links
    } else {
      set label "lock-up latch"
      incr latch_links
    }
    if {[lindex $previous 0] ne "flop"} {
      incr guarded_links
    } else {
      set difference [expr {[arrival $clock_pin] - [arrival [lindex $previous 2]]}]
      lappend differences [list $difference $chain $label $name $previous_label [lindex $previous 1]]
      if {$difference > $limit} {
        fail [format "chain %d %s is clocked %.3f ns after %s that launches into it, with no lock-up latch: %s after %s" \
          $chain $label $difference $previous_label $name [lindex $previous 1]]
      }
    }
    set previous $element
    set previous_label $label
  }
  if {$flops != $length} {
    fail "chain $chain has $flops flops in the layout and $length in $chain_file"
  }
  puts "chain $chain: $flops flops from [lindex $elements 0 1] to [lindex $tail 1]"
}

# Results
puts "latest captures against their launch:"
foreach item [lrange [lsort -real -decreasing -index 0 $differences] 0 9] {
  lassign $item difference chain label name previous_label
  puts [format "  %7.3f  chain %d %s (%s) after %s" $difference $chain $label $name $previous_label]
}
puts "links launched by a lock-up latch or from outside the level: $guarded_links"
if {[llength $differences] == 0} {
  stop "no scan link is launched by a flop"
}
figure ${level}_scan_late_${corner}_ns [lindex [lsort -real -decreasing -index 0 $differences] 0 0]
figure ${level}_scan_links_${corner} $flop_links
figure ${level}_lockup_links_${corner} $latch_links
finish

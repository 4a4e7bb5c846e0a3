# Offset listing of the hand-off, from the offset check's runs of both levels
# at the slow and fast corners
#
# tclsh scripts/checks/offset_listing.tcl FOLDER OUTPUT

set levels {ppu_lane borage_ppu}
set corners {slow fast}
set listed_from 0.2
lassign $argv folder output

proc stop {message} {
  puts "FAIL $message"
  puts "offset listing: FAIL"
  exit 1
}

# Runs
foreach level $levels {
  foreach corner $corners {
    set path $folder/${level}_$corner.tsv
    if {![file isfile $path]} {
      stop "$level has no $corner corner run ($path)"
    }
    set input [open $path]
    set lines [split [string trimright [read $input] \n] \n]
    close $input
    foreach line $lines {
      set fields [split $line \t]
      set rest [lrange $fields 1 end]
      switch [lindex $fields 0] {
        level - corner {
          if {[lindex $rest 0] ne [dict get [list level $level corner $corner] [lindex $fields 0]]} {
            stop "$path holds the run of [lindex $rest 0]"
          }
        }
        layout {
          dict set layout $level $corner $rest
        }
        parasitics {
          dict set parasitics $level $corner [lindex $rest 0]
        }
        nominal {
          lassign $rest clock value registers
          dict set nominal $level $clock $corner $value
          dict set register_count $level $clock $registers
        }
        lane {
          lassign $rest clock pin arrival
          dict set lane_pins $clock $pin $corner $arrival
        }
        pin {
          lassign $rest clock group pin offset
          dict set pins $level $pin $corner $offset
          dict set pin_clock $level $pin $clock
          dict set pin_group $level $pin [list $clock $group]
        }
        listed {
          if {$corner eq "slow"} {
            dict lappend listed $level [lindex $rest 0]
          }
        }
        path {
          lassign $rest pin check slack start end
          dict set paths $level $pin $corner $check [list $slack $start $end]
        }
        default {
          stop "$path: cannot read '$line'"
        }
      }
    }
  }
  if {[lindex [dict get $layout $level slow] 1] ne [lindex [dict get $layout $level fast] 1]} {
    stop "the slow and fast runs of $level read different layouts"
  }
  if {![dict exists $nominal $level]} {
    stop "$level has no nominal arrival"
  }
  if {![dict exists $listed $level]} {
    dict set listed $level {}
  }
  foreach pin [dict get $listed $level] {
    foreach corner $corners {
      if {![dict exists $paths $level $pin $corner setup] || ![dict exists $paths $level $pin $corner hold]} {
        stop "$level pin $pin has no traced paths at the $corner corner"
      }
    }
  }
}

# Groups
# The lanes' registers at the top arrive at their clock pin plus the lane's
# own nominal arrival, which the top's taps are delayed to match.
set groups {}
proc add_to_group {key corner value} {
  global groups
  set values [expr {[dict exists $groups $key $corner] ? [dict get $groups $key $corner] : {}}]
  dict set groups $key $corner [lappend values $value]
}
foreach level $levels {
  dict for {pin clock_group} [dict get $pin_group $level] {
    foreach corner $corners {
      add_to_group [list $level {*}$clock_group] $corner [dict get $pins $level $pin $corner]
    }
  }
}
if {[info exists lane_pins]} {
  dict for {clock lanes} $lane_pins {
    if {![dict exists $nominal ppu_lane $clock]} {
      continue
    }
    dict for {pin arrivals} $lanes {
      foreach corner $corners {
        set lane_arrival [expr {[dict get $arrivals $corner] + [dict get $nominal ppu_lane $clock $corner]}]
        add_to_group [list borage_ppu $clock lanes] $corner [expr {$lane_arrival - [dict get $nominal borage_ppu $clock $corner]}]
      }
    }
  }
}

proc group_name {group} {
  if {$group eq "registers"} {
    return "flops and latches"
  }
  if {$group eq "lanes"} {
    return "flops and latches of the four lanes"
  }
  if {[regexp {^registers on (\S+)$} $group -> tap]} {
    return "flops and latches on ``$tap``"
  }
  if {[regexp {^(\S+) ([A-Z])_CLK$} $group -> master port]} {
    return "SRAM port $port clocks (``$master``)"
  }
  return $group
}

proc span {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [list [expr {$sum / [llength $values]}] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# A simple table, each column as wide as its widest cell
proc table {title header rows} {
  set widths [lmap cell $header {string length $cell}]
  foreach row $rows {
    set k 0
    foreach cell $row {
      lset widths $k [expr {max([lindex $widths $k], [string length $cell])}]
      incr k
    }
  }
  set rule [join [lmap width $widths {string repeat = $width}] " "]
  set text ".. table:: $title\n\n   $rule\n"
  foreach row [concat [list $header] [list {}] $rows [list {}]] {
    if {$row eq ""} {
      append text "   $rule\n"
      continue
    }
    set cells {}
    foreach cell $row width $widths {
      lappend cells [format "%-*s" $width $cell]
    }
    append text "   [string trimright [join $cells " "]]\n"
  }
  return "$text\n"
}

proc ns {value} {
  if {abs($value) < 0.0005} {
    return 0.000
  }
  return [format %+.3f $value]
}

set grade [expr {[info exists ::env(SPEED_GRADE)] ? $::env(SPEED_GRADE) : "g115"}]
set title [expr {$grade eq "g115" ? "Borage-PPU clock offset listing" : "Borage-PPU clock offset listing, speed grade $grade"}]
set text ".. Generated by make [expr {$grade eq "g115" ? "" : "GRADE=$grade "}]$output with scripts/checks/offset_listing.tcl from the offset check's runs. Do not edit.\n\n"
append text "[string repeat = [string length $title]]\n$title\n[string repeat = [string length $title]]\n\n"

append text "Every clock pin of a register or SRAM is listed here against the nominal arrival of its level and\n"
append text "clock, which is the mean arrival of that level's flops and latches in the domain. Each arrival is\n"
append text "taken midway between the early and late arrival of the clock's rising edge, from the level's clock\n"
append text "port through the built tree, in mode func with 5% OCV. A positive offset is a clock that comes late.\n"
append text "The offsets are defined at the slow corner (1.08 V, 125 C), where every one must stay within 1.2 ns,\n"
append text "and they are given at the fast corner (1.32 V, -40 C) as well, where the SRAMs' views are the kit's\n"
append text "-55 C ones. A pin whose slow-corner offset exceeds $listed_from ns is listed with the worst path that starts or\n"
append text "ends at it, at each corner. The lanes' own clock pins at the top drive the lane's tree, so they\n"
append text "are not offsets of the top. The lanes' registers are shown at the top as the pin's arrival plus the\n"
append text "lane's nominal arrival, since the top's registers are delayed to match them.\n\n"

set rows {}
foreach level $levels {
  foreach corner $corners {
    lassign [dict get $layout $level $corner] path digest
    lappend rows [list $level $corner ``$path`` [string range $digest 0 11] ``[dict get $parasitics $level $corner]``]
  }
}
append text [table "Layouts and parasitics" {level corner layout SHA-256 parasitics} $rows]

# Nominal arrival
set rows {}
foreach level $levels {
  dict for {clock values} [dict get $nominal $level] {
    lappend rows [list $level $clock [dict get $register_count $level $clock] \
      [format %.3f [dict get $values slow]] [format %.3f [dict get $values fast]]]
  }
}
append text "Nominal arrival\n===============\n\n"
append text [table "Nominal arrival of each level and clock" {level clock registers "slow (ns)" "fast (ns)"} $rows]

# Groups
set rows {}
set largest 0.0
foreach level $levels {
  foreach key [dict keys $groups] {
    lassign $key group_level clock group
    if {$group_level ne $level} {
      continue
    }
    lassign [span [dict get $groups $key slow]] slow_mean slow_low slow_high
    lassign [span [dict get $groups $key fast]] fast_mean fast_low fast_high
    if {$group ne "lanes"} {
      set largest [expr {max($largest, abs($slow_low), abs($slow_high))}]
    }
    lappend rows [list $level $clock [group_name $group] [llength [dict get $groups $key slow]] \
      [ns $slow_mean] "[ns $slow_low] to [ns $slow_high]" [ns $fast_mean] "[ns $fast_low] to [ns $fast_high]"]
  }
}
append text "Offsets by pin group\n====================\n\n"
append text "The largest offset at the slow corner is [format %.3f $largest] ns, against the limit of 1.2 ns.\n\n"
append text [table "Offsets of each pin group in ns, mean and range" \
  {level clock "pin group" pins "slow mean" "slow range" "fast mean" "fast range"} $rows]

# Listed pins
append text "Offsets over $listed_from ns\n[string repeat = [string length "Offsets over $listed_from ns"]]\n\n"
append text "Each pin's worst path is the setup or hold path with the least slack among those that start or end\n"
append text "at its register, or at its own port for an SRAM, at that corner.\n\n"
foreach level $levels {
  set level_pins [dict get $listed $level]
  if {[llength $level_pins] == 0} {
    append text "No clock pin of $level lies more than $listed_from ns from its nominal arrival.\n\n"
    continue
  }
  set order {}
  set sram_pins 0
  foreach pin $level_pins {
    lappend order [list $pin [dict get $pins $level $pin slow]]
    if {[string match *_CLK [lindex [dict get $pin_group $level $pin] 1]]} {
      incr sram_pins
    }
  }
  set register_pins [expr {[llength $level_pins] - $sram_pins}]
  if {$register_pins == 0} {
    append text "All [llength $level_pins] such pins of $level are SRAM clock pins.\n\n"
  } else {
    append text "Of the [llength $level_pins] such pins of $level, $sram_pins are SRAM clock pins and $register_pins are registers' clock pins.\n\n"
  }
  set rows {}
  foreach item [lsort -real -index 1 $order] {
    set pin [lindex $item 0]
    foreach corner $corners {
      set worst {}
      foreach check {setup hold} {
        set path [dict get $paths $level $pin $corner $check]
        if {[lindex $path 0] ne "none" && ($worst eq "" || [lindex $path 0] < [lindex $worst 1])} {
          set worst [list $check {*}$path]
        }
      }
      if {$worst eq ""} {
        set cells [list none "" "no timed path"]
      } else {
        lassign $worst check slack start end
        set cells [list $check [format %.3f $slack] "``$start`` to ``$end``"]
      }
      lappend rows [list ``$pin`` [dict get $pin_clock $level $pin] $corner [ns [dict get $pins $level $pin $corner]] {*}$cells]
    }
  }
  append text [table "Clock pins of $level more than $listed_from ns from the nominal arrival" \
    {"clock pin" clock corner "offset (ns)" check "slack (ns)" "worst path"} $rows]
}

file mkdir [file dirname $output]
set channel [open $output w]
puts $channel [string trimright $text]
close $channel
puts "listing: $output"
puts "offset listing: PASS"

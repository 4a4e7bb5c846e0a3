# Worst slack of each interface on the timing model and on the netlist, and
# the largest difference at one port, from the slack files of handoff_model.tcl
#
# tclsh scripts/checks/handoff_model_table.tcl FOLDER TABLE

lassign $argv folder table
set interfaces {adc events apb control resets scan}
set sides {model netlist blocks}
set corners {slow typ fast}

proc stop {message} {
  puts "FAIL $message"
  puts "handoff_model_table: FAIL"
  exit 1
}

# Slack files, one line a port: interface, port, setup slack, hold slack
foreach side $sides {
  foreach corner $corners {
    set path $folder/${side}_$corner.txt
    if {![file isfile $path]} {
      stop "no slack file $path"
    }
    set input [open $path]
    while {[gets $input line] >= 0} {
      lassign $line interface port setup hold
      dict set slack $side $corner $port [list $setup $hold]
      dict set members $interface $port 1
    }
    close $input
  }
}

proc worst {values} {
  set found {}
  foreach value $values {
    if {$value ne "-" && ($found eq "" || $value < $found)} {
      set found $value
    }
  }
  return $found
}

proc show {value {format %.3f}} {
  if {$value eq ""} {
    return none
  }
  return [format $format $value]
}

set rows {}
foreach interface $interfaces {
  if {![dict exists $members $interface]} {
    stop "no port of interface $interface"
  }
  set ports [dict keys [dict get $members $interface]]
  foreach check {setup hold} {
    set index [expr {$check eq "setup" ? 0 : 1}]
    foreach corner $corners {
      # Worst slack over the ports that both sides time, the largest
      # difference at one port, and ports that only the netlist times
      set common {}
      set missing 0
      foreach port $ports {
        set netlist_value [lindex [dict get $slack netlist $corner $port] $index]
        set model_value [lindex [dict get $slack model $corner $port] $index]
        if {$netlist_value eq "-"} {
          continue
        }
        if {$model_value eq "-"} {
          incr missing
          continue
        }
        lappend common $port
      }
      if {![llength $common]} {
        stop "$interface: no $check check at the $corner corner on both the model and the netlist"
      }
      foreach side $sides {
        set $side [worst [lmap port $common {lindex [dict get $slack $side $corner $port] $index}]]
      }
      set difference ""
      foreach port $common {
        set gap [expr {[lindex [dict get $slack model $corner $port] $index] - [lindex [dict get $slack netlist $corner $port] $index]}]
        if {$difference eq "" || abs($gap) > abs($difference)} {
          set difference $gap
          set at $port
        }
      }
      lappend rows [list $interface $check $corner [show $model] [show $netlist] [show $blocks] \
        [show $difference %+.3f] $at $missing]
      puts "FIGURE handoff_model_${interface}_${check}_${corner}_ns [show $difference]"
    }
  }
}

# Table
set header {interface check corner {model (ns)} {netlist (ns)} {lanes by model (ns)} {difference (ns)} {at port} {not in model}}
set widths [lmap title $header {string length $title}]
foreach row $rows {
  set widths [lmap width $widths cell $row {expr {max($width, [string length $cell])}}]
}
set rule [join [lmap width $widths {string repeat = $width}] " "]
set lines [list $rule [string trimright [join [lmap width $widths cell $header {format %-*s $width $cell}] " "]] $rule]
foreach row $rows {
  lappend lines [string trimright [join [lmap width $widths cell $row {format %-*s $width $cell}] " "]]
}
lappend lines $rule
set output [open $table w]
puts $output [join $lines \n]
close $output
puts [join $lines \n]
puts "handoff_model_table: PASS"

# adc_clk insertion at the ADC port registers, and the spread of clock
# arrival among the port registers of each asynchronous interface

set check_name port_clocks
source scripts/checks/common.tcl

set insertion_limit 3.0
set skew_limit 0.5
set scope [setting SCOPE flat]
if {$scope eq "flat"} {
  load_flat slow func
  set level borage_ppu
} else {
  set level [setting LEVEL ppu_lane]
  load_level $level slow func
}

# Registers at the ports
# A port register is the first one that a port reaches, or the last one
# before it. Only those on the interface's own clock count.
proc clock_pins_of {pins clock} {
  set found {}
  foreach pin $pins {
    foreach candidate [get_pins -of_objects [get_cells -of_objects $pin]] {
      if {[get_property $candidate is_register_clock] && $clock in [lmap c [get_property $candidate clocks] {get_name $c}]} {
        dict set found [get_full_name $candidate] $candidate
      }
    }
  }
  return [dict values $found]
}

proc capturing {clock objects} {
  return [clock_pins_of [get_fanout -from $objects -endpoints_only -flat] $clock]
}

proc launching {clock objects} {
  return [clock_pins_of [get_fanin -to $objects -startpoints_only -flat] $clock]
}

# Arrival spread of one interface, late against early, at the slow corner
proc interface {name clock pins expected} {
  if {[llength $pins] == 0 || ($expected > 0 && [llength $pins] != $expected)} {
    stop "$name: found [llength $pins] port registers on $clock, expected [expr {$expected > 0 ? $expected : {some}}]"
  }
  require_tree $clock $pins
  set early {}
  set late {}
  foreach pin $pins {
    lappend early [list [get_full_name $pin] [early_arrival $pin]]
    lappend late [list [get_full_name $pin] [late_arrival $pin]]
  }
  set first [lindex [lsort -real -index 1 $early] 0]
  set last [lindex [lsort -real -decreasing -index 1 $late] 0]
  set skew [expr {[lindex $last 1] - [lindex $first 1]}]
  puts [format "%s: %d registers on %s, earliest %.3f ns at %s, latest %.3f ns at %s" \
    $name [llength $pins] $clock [lindex $first 1] [lindex $first 0] [lindex $last 1] [lindex $last 0]]
  figure ${name}_port_skew_ns $skew
  if {$skew > $::skew_limit} {
    fail [format "%s port registers spread over %.3f ns, more than %.1f ns" $name $skew $::skew_limit]
  }
  return [lindex $last 1]
}

# ADC, west
# Fourteen data bits and the mark in every lane. The top alone sees none of
# them, since they lie inside the lanes.
if {$scope eq "flat"} {
  set adc_pins [concat [capturing adc_clk [get_ports adc_data*]] [capturing adc_clk [get_pins u_lane*/adc_ts_mark]]]
  set adc_expected 60
} elseif {$level eq "ppu_lane"} {
  set adc_pins [concat [capturing adc_clk [get_ports adc_data*]] [capturing adc_clk [get_ports adc_ts_mark]]]
  set adc_expected 15
}
if {[info exists adc_pins]} {
  set adc_latest [interface adc adc_clk $adc_pins $adc_expected]
  figure adc_clk_insertion_max_ns $adc_latest
  if {$adc_latest > $insertion_limit} {
    fail [format "adc_clk insertion %.3f ns is over %.1f ns" $adc_latest $insertion_limit]
  }
}

# Event stream, east, and APB, north
if {$level eq "borage_ppu"} {
  set event_pins [concat [launching ro_clk [get_ports {evt_data* evt_valid}]] [capturing ro_clk [get_ports evt_ready]]]
  interface event ro_clk $event_pins 0

  set apb_inputs [get_ports {apb_sel apb_enable apb_write apb_addr* apb_wdata*}]
  set apb_outputs [get_ports {apb_rdata* apb_ready apb_slverr}]
  interface apb pclk [concat [capturing pclk $apb_inputs] [launching pclk $apb_outputs]] 0
}
finish

# Clock arrival at the registers of each clock tap, at the slow corner in
# mode func, from placement estimates (no SPEF) or from a routed SPEF.
# Prints one row a tap: registers, mean, earliest and latest arrival.

source flow/open.tcl
source flow/parasitics.tcl
read_constraints
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)]} {
  read_spef [scaled_spef $::env(SPEF) slow]
} else {
  estimate_parasitics -placement
}

# Tap of a register's clock: the first net up the tree named as a tap.
# Registers of a clock without taps are listed under the clock.
proc tap_of {pin} {
  set net [get_nets -of_objects $pin]
  while {1} {
    set name [get_full_name $net]
    if {[regexp {^(core_tap_\w+|adc_tap)_x$} $name]} {
      return [string range $name 0 end-2]
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {$driver eq ""} {
      return $name
    }
    set cell [get_cells -of_objects $driver]
    if {![regexp {^sg13g2_(buf|dlygate)} [get_property $cell ref_name]]} {
      return [get_full_name [get_nets -of_objects $driver]]
    }
    set net [get_nets -of_objects [get_pins [get_full_name $cell]/A]]
  }
}

set arrivals [dict create]
foreach pin [all_registers -clock_pins] {
  if {[regexp {^(RM_IHPSG13|ppu_lane)} [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq ""} {
    continue
  }
  set tap [tap_of $pin]
  if {![string match *tap* $tap]} {
    set tap [get_full_name [lindex [get_property $pin clocks] 0]]
  }
  dict lappend arrivals $tap $arrival
}
foreach tap [lsort [dict keys $arrivals]] {
  set values [dict get $arrivals $tap]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts [format "TAP %-24s %5d %7.3f %7.3f %7.3f" $tap [llength $values] $mean \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

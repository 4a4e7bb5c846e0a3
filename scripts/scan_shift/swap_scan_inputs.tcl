# Copy of a stitched netlist with the scan inputs of two chain cells swapped
#
# usage: tclsh swap_scan_inputs.tcl NETLIST CHAINS OUT CHAIN:POSITION CHAIN:POSITION
# CHAINS is the flow's scan_chains.txt, and positions count from 0 at scan_in.

lassign $argv netlist_file chains_file out_file first second
if {$second eq ""} {
  puts stderr "usage: tclsh swap_scan_inputs.tcl NETLIST CHAINS OUT CHAIN:POSITION CHAIN:POSITION"
  exit 2
}

# Chain order
set chain -1
set handle [open $chains_file]
while {[gets $handle line] >= 0} {
  if {[regexp {^chain (\d+):} $line -> chain]} {
    set cells($chain) {}
  } elseif {[regexp {^  (\S+)\s+(\S+)} $line -> domain name] && $domain ne "lockup"} {
    lappend cells($chain) [string map {\\ {}} $name]
  }
}
close $handle

set handle [open $netlist_file]
set text [read $handle]
close $handle

# Position of the net on a cell's SCD pin, as {first last}
# An escaped name takes its closing space along.
proc scd_range {text name} {
  set start [string first " \\$name " $text]
  if {$start < 0} {
    error "cell $name not found in the netlist"
  }
  set pin [string first ".SCD(" $text $start]
  set first [expr {$pin + 5}]
  if {[string index $text $first] eq "\\"} {
    set last [string first " " $text $first]
  } else {
    set last [expr {[string first ")" $text $first] - 1}]
  }
  return [list $first $last]
}

set ranges {}
foreach place [list $first $second] {
  lassign [split $place :] chain position
  if {![info exists cells($chain)] || $position >= [llength $cells($chain)]} {
    puts stderr "no cell $position in chain $chain"
    exit 1
  }
  set name [lindex $cells($chain) $position]
  set range [scd_range $text $name]
  lappend ranges $range
  puts "chain $chain cell $position: $name, SCD [string trim [string range $text {*}$range]]"
}

# Later range first, so that the earlier one keeps its place
lassign $ranges range_a range_b
set net_a [string range $text {*}$range_a]
set net_b [string range $text {*}$range_b]
if {[lindex $range_a 0] > [lindex $range_b 0]} {
  set text [string replace $text {*}$range_a $net_b]
  set text [string replace $text {*}$range_b $net_a]
} else {
  set text [string replace $text {*}$range_b $net_a]
  set text [string replace $text {*}$range_a $net_b]
}

file mkdir [file dirname $out_file]
set handle [open $out_file w]
puts -nonewline $handle $text
close $handle

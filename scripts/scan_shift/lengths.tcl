# Expected length of each chain, as plusargs for the scan shift bench
#
# usage: tclsh lengths.tcl LANE_CHAINS [TOP_CHAINS LANES]
# A top chain runs through every lane's chain of the same number, then the
# top's own segment. Lock-up latches are not counted.

lassign $argv lane_file top_file lanes

proc read_lengths {file} {
  if {![file exists $file]} {
    puts stderr "scan shift: no chain list $file"
    exit 1
  }
  set lengths {}
  set handle [open $file]
  while {[gets $handle line] >= 0} {
    if {[regexp {^chain (\d+): (\d+) flops} $line -> chain count]} {
      dict set lengths $chain $count
    }
  }
  close $handle
  if {[dict size $lengths] != 8} {
    puts stderr "scan shift: $file lists [dict size $lengths] chains, not 8"
    exit 1
  }
  return $lengths
}

set lengths [read_lengths $lane_file]
if {$top_file ne ""} {
  set top [read_lengths $top_file]
  dict for {chain count} $lengths {
    dict set lengths $chain [expr {$lanes * $count + [dict get $top $chain]}]
  }
}
puts [join [lmap chain [lsort -integer [dict keys $lengths]] {format "+length%d=%d" $chain [dict get $lengths $chain]}]]

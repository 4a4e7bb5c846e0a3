# Extracted wires at each corner's RC

# Sign-off times the slow corner with 1.12 times the extracted capacitance
# and the fast corner with 0.88 times it. The flow reads scaled copies of its
# own extraction, so that repair and the reports see the same loads.
set rc_scale {slow 1.12 typ 1.0 fast 0.88}

# A copy of a SPEF with its capacitance unit scaled, for one corner
proc scaled_spef {spef corner} {
  global rc_scale
  set scale [dict get $rc_scale $corner]
  set path [file rootname $spef]_$corner.spef
  set input [open $spef]
  set output [open $path w]
  while {[gets $input line] >= 0} {
    if {[regexp {^\*C_UNIT ([0-9.]+) (\S+)} $line -> value unit]} {
      puts $output "*C_UNIT [expr {$value * $scale}] $unit"
      break
    }
    puts $output $line
  }
  fcopy $input $output
  close $input
  close $output
  return $path
}

# Setup takes the slow corner's loads and hold the fast corner's, in every
# scene. Setup at the fast corner and hold at the slow one are thereby
# judged a little harder than in sign-off.
proc read_corner_parasitics {spef} {
  read_spef -max [scaled_spef $spef slow]
  read_spef -min [scaled_spef $spef fast]
}

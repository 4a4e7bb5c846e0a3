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

# Each scene is timed on its own corner's wires, as sign-off times each
# corner on its own extraction. Reading the fast wires for every early path
# made the capture clock of a slow-corner setup check early, and the flow
# read setup and hold up to 0.2 ns worse than sign-off.
proc read_corner_parasitics {spef} {
  global scenes
  set slow [scaled_spef $spef slow]
  set fast [scaled_spef $spef fast]
  foreach scene $scenes {
    read_spef -corner $scene [expr {[string match *_slow $scene] ? $slow : $fast}]
  }
}

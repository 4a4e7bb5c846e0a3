# Worst setup slack through the pins that scripts/revision_b_taps.py lists

set ::clock_tree_built 1
source flow/open.tcl
source flow/parasitics.tcl

# Wires
# The scaled copy of the extraction is written beside a link in our own
# folder, because scaled_spef writes next to its input and the database's
# folder may belong to another build.
set folder $::env(OUTPUT_DIR)
file mkdir $folder
set spef $folder/[file tail $::env(SPEF)]
file delete $spef
file link -symbolic $spef [file normalize $::env(SPEF)]
read_spef [scaled_spef $spef $corner]

# Slack per pin
set input [open $::env(PINS)]
set lines [split [read -nonewline $input] \n]
close $input
puts [format "SLACK %-6s %-34s %s" role pin "setup slack at $corner (ns)"]
foreach line $lines {
  lassign [split [string trim $line]] role name
  if {$name eq ""} {
    continue
  }
  set pin [get_pins -quiet [string map {\[ \\\[ \] \\\]} $name]]
  if {$pin eq ""} {
    puts [format "SLACK %-6s %-34s %s" $role $name "no such pin"]
    continue
  }
  set slack [get_property $pin slack_max]
  if {$slack eq "" || abs($slack) > 1e20} {
    set slack "unconstrained"
  } else {
    set slack [format "%+.3f" $slack]
  }
  puts [format "SLACK %-6s %-34s %s" $role $name $slack]
}

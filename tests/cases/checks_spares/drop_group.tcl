# Copy of a layout without the spare group nearest the middle of its core

read_db $::env(LAYOUT)
set block [ord::get_db_block]

# Group places
set members {}
foreach inst [$block getInsts] {
  if {[regexp {^(spare_g\d+)_} [$inst getName] -> group]} {
    dict lappend members $group $inst
  }
}
if {[dict size $members] == 0} {
  puts "no spare groups in $::env(LAYOUT)"
  exit 1
}

set core [$block getCoreArea]
set middle_x [expr {([$core xMin] + [$core xMax]) / 2.0}]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2.0}]
set nearest {}
set nearest_distance 1e18
dict for {group cells} $members {
  set x 0.0
  set y 0.0
  foreach inst $cells {
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / [llength $cells]}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / [llength $cells]}]
  }
  set distance [expr {hypot($x - $middle_x, $y - $middle_y)}]
  if {$distance < $nearest_distance} {
    set nearest $group
    set nearest_distance $distance
  }
}

# Cells and their tie nets
# The flow marks the gates, ties and tie nets dont_touch, and the mark must
# come off before they can be removed.
set cells [dict get $members $nearest]
set nets {}
foreach inst $cells {
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [string match ${nearest}_* [$net getName]]} {
      $net setDoNotTouch 0
      dict set nets [$net getName] $net
    }
  }
}
foreach inst $cells {
  odb::dbInst_destroy $inst
}
foreach net [dict values $nets] {
  odb::dbNet_destroy $net
}
puts "$nearest: [llength $cells] cells and [dict size $nets] nets taken out"
write_db $::env(OUTPUT)

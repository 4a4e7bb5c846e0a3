# Checks that stop a placement stage

set faults {}
set block [ord::get_db_block]

# Unconstrained endpoints
check_setup -unconstrained_endpoints > $level_dir/unconstrained.txt
if {[file size $level_dir/unconstrained.txt] > 0} {
  lappend faults "unconstrained endpoints, listed in $level_dir/unconstrained.txt"
}

# Macros inside the core, on the manufacturing grid, placed and apart
set core [$block getCoreArea]
set grid [expr {round(0.005 * [$block getDbUnitsPerMicron])}]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "[$inst getName] lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend faults "[$inst getName] is off the manufacturing grid"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "[$inst getName] is not fixed"
  }
  foreach other $macros {
    set next [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$next xMax] && [$next xMin] < [$box xMax] \
        && [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
      lappend faults "[$inst getName] overlaps [$other getName]"
    }
  }
}

# Supply pins
set open_supply 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supply
    }
  }
}
if {$open_supply > 0} {
  lappend faults "$open_supply supply pins on no net"
}

if {$faults ne ""} {
  error "checks failed:\n[join $faults \n]"
}
puts "checks: constraints cover every endpoint, [llength $macros] macros legal, every supply pin connected"

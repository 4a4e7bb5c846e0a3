# Metal-only change on the routed database: rewiring of placed cells and the route of what changed

set ::clock_tree_built 1
source flow/open.tcl
source flow/report.tcl
source flow/parasitics.tcl

set block [ord::get_db_block]

# Edits
# A metal-only change names nets and pins only. A net may be given as
# pin:INSTANCE/PIN, the net on that pin when the edit runs, since nets that
# synthesis named differ between builds while the registers' pins do not.
proc find_cell {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc find_pin {path} {
  set slash [string last / $path]
  set iterm [[find_cell [string range $path 0 $slash-1]] findITerm [string range $path $slash+1 end]]
  if {$iterm eq "NULL"} {
    error "eco: no pin $path"
  }
  return $iterm
}

proc find_net {name} {
  global block
  if {[string match pin:* $name]} {
    set net [[find_pin [string range $name 4 end]] getNet]
    if {$net eq "NULL"} {
      error "eco: no net on [string range $name 4 end]"
    }
    return $net
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}

# Spare and revision cells and their tie nets are dont_touch, which holds
# every repair off them. An edit lifts the mark for its own pin and puts it
# back.
proc edit_pin {iterm net} {
  set inst [$iterm getInst]
  set marked [list $inst [$inst isDoNotTouch]]
  foreach other [list [$iterm getNet] $net] {
    if {$other ne "" && $other ne "NULL"} {
      lappend marked $other [$other isDoNotTouch]
    }
  }
  foreach {object flag} $marked {
    $object setDoNotTouch 0
  }
  if {$net eq ""} {
    $iterm disconnect
  } else {
    $iterm connect $net
  }
  foreach {object flag} $marked {
    $object setDoNotTouch $flag
  }
}

proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]]
}

proc cell_state {} {
  global block
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $cells
}

source flow/metal_shapes.tcl

set start_upper [upper_shapes]
set start_cells [cell_state]
set start_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set start_nets [$net getName] [net_pins $net]
  }
}

set input [open $::env(ECO_CHANGES)]
set number 0
set edits 0
while {[gets $input line] >= 0} {
  incr number
  set words [regexp -all -inline {\S+} [regsub {#.*} $line ""]]
  if {![llength $words]} {
    continue
  }
  set arguments [lrange $words 1 end]
  set wanted [dict create net 1 connect 2 disconnect 1]
  set verb [lindex $words 0]
  if {![dict exists $wanted $verb]} {
    error "eco: line $number: a metal-only change takes net, connect and disconnect, not '$verb'"
  }
  if {[llength $arguments] != [dict get $wanted $verb]} {
    error "eco: line $number: $verb takes [dict get $wanted $verb] arguments, not [llength $arguments]"
  }
  switch $verb {
    net {
      if {[$block findNet [lindex $arguments 0]] ne "NULL"} {
        error "eco: line $number: net [lindex $arguments 0] exists already"
      }
      odb::dbNet_create $block [lindex $arguments 0]
    }
    connect {
      lassign $arguments path name
      set iterm [find_pin $path]
      if {[$iterm getNet] ne "NULL"} {
        error "eco: line $number: $path is still on [[$iterm getNet] getName]"
      }
      edit_pin $iterm [find_net $name]
    }
    disconnect {
      edit_pin [find_pin [lindex $arguments 0]] ""
    }
  }
  incr edits
}
close $input
puts "eco: $edits edits in $::env(ECO_CHANGES)"

if {[cell_state] ne $start_cells} {
  error "eco: the edits changed cells, which a metal-only change must not"
}

# Nets to route
# A net that only gained pins keeps its wires, and the route adds the
# branches to its new pins. Every other net whose pins changed loses its
# wires. A net left with a single pin, such as a tie cell's output whose
# loads moved away, has nothing to route.
set touched {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set pins [net_pins $net]
  if {[dict exists $start_nets $name] && [dict get $start_nets $name] eq $pins} {
    continue
  }
  lappend touched $name
  set gained_only [expr {[dict exists $start_nets $name] && [llength [dict get $start_nets $name]] > 0}]
  if {$gained_only} {
    foreach pin [dict get $start_nets $name] {
      if {$pin ni $pins} {
        set gained_only 0
      }
    }
  }
  if {[$net getWire] eq "NULL" || $gained_only} {
    puts "eco: $name [expr {$gained_only ? "keeps its wires" : "has no wires"}]"
    continue
  }
  set layers {}
  set itr [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $itr begin [$net getWire]
  while {[$itr next $shape]} {
    if {![$shape isVia]} {
      dict set layers [[$shape getTechLayer] getName] 1
    }
  }
  puts "eco: $name loses its wires on [lsort [dict keys $layers]]"
  odb::dbWire_destroy [$net getWire]
}
set output [open $level_dir/10_revb_nets.txt w]
puts $output [join [lsort $touched] \n]
close $output
puts "eco: [llength $touched] nets to route"

# Route
# Nets with wires on the upper masks are routed first and give way last,
# and every other net keeps below them, so that the router moves as little
# as it can up there while it makes room for the change.
set firm {}
set free {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    if {[$net getName] in $touched} {
      lappend free [$net getName]
    }
    continue
  }
  set upper 0
  set itr [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $itr begin [$net getWire]
  while {[$itr next $shape] && !$upper} {
    if {[$shape isVia]} {
      set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
      set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
    } else {
      set layers [list [[$shape getTechLayer] getName]]
    }
    foreach layer $layers {
      if {$layer in $metal_eco_held_layers} {
        set upper 1
      }
    }
  }
  lappend [expr {$upper ? "firm" : "free"}] [$net getName]
}
set_routing_layers -signal $signal_layers
set_net_routing -layers $metal_eco_layers [get_nets $free]
global_route -allow_congestion
lassign [split $signal_layers -] bottom top
detailed_route -first_nets $firm -bottom_routing_layer $bottom -top_routing_layer $top -no_timing -bridge_antennas \
  -output_drc $level_dir/10_revb_drc.rpt -verbose 1
set input [open $level_dir/10_revb_drc.rpt]
set report [read $input]
close $input
set violations [regexp -all -line {^\s*violation type:} $report]
if {[string trim $report] ne "" && $violations == 0} {
  error "eco: cannot read the router's report $level_dir/10_revb_drc.rpt"
}
puts "eco: $violations routing violations"
if {$violations > 0} {
  error "eco: the change leaves $violations routing violations, see $level_dir/10_revb_drc.rpt"
}
check_antennas -report_file $level_dir/10_revb_antennas.rpt

# Upper masks against the start
# The masks of metal_eco_kept_layers must stay as they were; the shapes
# moved on the other upper masks are counted.
set end_upper [upper_shapes]
set removed 0
set added 0
set layers {}
set moved_nets {}
set kept_moved 0
foreach shape $start_upper {
  if {[lsearch -sorted -exact $end_upper $shape] < 0} {
    incr removed
    dict incr layers [lindex $shape 0]
    dict incr moved_nets [lindex $shape 1]
  }
}
foreach shape $end_upper {
  if {[lsearch -sorted -exact $start_upper $shape] < 0} {
    incr added
    dict incr layers [lindex $shape 0]
    dict incr moved_nets [lindex $shape 1]
  }
}
foreach {layer count} $layers {
  puts "eco: $count shapes moved on $layer"
  if {$layer in $metal_eco_kept_layers} {
    incr kept_moved $count
  }
}
puts "eco: on $metal_eco_held_layers, [llength $start_upper] shapes, $removed removed and $added added"
foreach {name count} [lrange [lsort -stride 2 -index 1 -integer -decreasing $moved_nets] 0 19] {
  puts "eco: $name has $count shapes moved on them"
}
if {$kept_moved} {
  error "eco: the change moved $kept_moved shapes on $metal_eco_kept_layers, which it must leave as they are"
}

if {[cell_state] ne $start_cells} {
  error "eco: the route changed cells, which a metal-only change must not"
}
write_db $level_dir/10_revb.odb
write_def $level_dir/10_revb.def
write_verilog -remove_cells $fill_cells $level_dir/10_revb.v

set rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
extract_parasitics -ext_model_file $rules -lef_res
write_spef $level_dir/10_revb.spef
foreach scene $scenes {
  read_spef -corner $scene [scaled_spef $level_dir/10_revb.spef [expr {[string match *_slow $scene] ? "slow" : "fast"}]]
}
stage_report 10_revb

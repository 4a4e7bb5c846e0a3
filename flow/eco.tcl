# Engineering change on the routed database, from a change file

set ::clock_tree_built 1
source flow/open.tcl
source flow/report.tcl
source flow/parasitics.tcl

set block [ord::get_db_block]
set_routing_layers -signal $signal_layers
set rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules

# Parasitics
# Each scene gets the wires of its own corner for setup and hold alike, as
# in sign-off. The flow's other stages time hold at the slow corner on the
# fast corner's wires, which reads it about 0.2 ns short there, and a hold
# margin would then pad hundreds of paths that sign-off finds met.
proc read_scene_parasitics {slow fast} {
  global scenes
  foreach scene $scenes {
    read_spef -corner $scene [expr {[string match *_slow $scene] ? $slow : $fast}]
  }
}

# Sign-off's extraction of the frozen database is taken where it is given,
# since the repairs then see the slack that sign-off reports. A folder
# extracted from another database would put wires on the wrong nets, so the
# run that wrote it must have read this database's DEF.
set parasitics [expr {[info exists ::env(ECO_PARASITICS)] ? $::env(ECO_PARASITICS) : ""}]
if {$parasitics ne ""} {
  set frozen_def [file rootname $::env(STAGE_IN)].def
  set run_report [file dirname $parasitics]/report.json
  if {![file isfile $run_report] || ![file isfile $frozen_def]} {
    error "eco: need $frozen_def and the sign-off run's $run_report beside $parasitics"
  }
  set digest [lindex [exec sha256sum $frozen_def] 0]
  set input [open $run_report]
  set text [read $input]
  close $input
  if {[string first "\"$frozen_def\": \"$digest\"" $text] < 0} {
    error "eco: the sign-off run in [file dirname $parasitics] did not read $frozen_def as it is now"
  }
  read_scene_parasitics [lindex [glob $parasitics/slow_*.spef] 0] [lindex [glob $parasitics/fast_*.spef] 0]
  puts "eco: parasitics from $parasitics"
} else {
  extract_parasitics -ext_model_file $rules -lef_res
  write_spef $level_dir/9_eco_start.spef
  read_scene_parasitics [scaled_spef $level_dir/9_eco_start.spef slow] [scaled_spef $level_dir/9_eco_start.spef fast]
  puts "eco: parasitics extracted from $::env(STAGE_IN)"
}
stage_report 9_eco_start

# Frozen state
# Every cell's master, place and status, and every signal net's pins, so
# that the edits can be told from what they left alone.
proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]]
}

proc snapshot {} {
  global block
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
  set nets {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set nets [$net getName] [net_pins $net]
    }
  }
  return [list $cells $nets]
}

remove_fillers
lassign [snapshot] frozen_cells frozen_nets

# Edits
proc find_cell {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "eco: no cell $name in the libraries"
  }
  return $master
}

proc find_net {name} {
  global block
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}

proc find_pin {path} {
  set slash [string last / $path]
  set inst [find_cell [string range $path 0 $slash-1]]
  set iterm [$inst findITerm [string range $path $slash+1 end]]
  if {$iterm eq "NULL"} {
    error "eco: no pin $path"
  }
  return $iterm
}

# A new cell starts at the mean place of the pins that it will drive or
# read, and the legalizer moves it to a free site nearby.
proc place_near {inst iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set count [llength $iterms]
  $inst setLocation [expr {round($x / $count)}] [expr {round($y / $count)}]
  $inst setPlacementStatus PLACED
}

proc add_cell {name master near} {
  global block
  if {[$block findInst $name] ne "NULL"} {
    error "eco: instance $name exists already"
  }
  set inst [odb::dbInst_create $block [find_master $master] $name]
  place_near $inst [lrange [[find_cell $near] getITerms] 0 0]
  return $inst
}

# A buffer or delay cell ahead of the given input pins, which must share a net
proc insert_ahead {master name paths} {
  global block
  set iterms [lmap path $paths {find_pin $path}]
  set net [[lindex $iterms 0] getNet]
  foreach iterm $iterms path $paths {
    if {[$iterm getNet] ne $net || ![$iterm isInputSignal]} {
      error "eco: $path is not an input on net [$net getName]"
    }
  }
  set inst [odb::dbInst_create $block [find_master $master] $name]
  set output [odb::dbNet_create $block ${name}_net]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $output
  }
  [lindex [lmap i [$inst getITerms] {expr {[$i isInputSignal] ? $i : [continue]}}] 0] connect $net
  [lindex [lmap i [$inst getITerms] {expr {[$i isOutputSignal] ? $i : [continue]}}] 0] connect $output
  place_near $inst $iterms
}

proc apply_edit {number verb arguments} {
  global block repair_max_utilization route_slew_margin route_cap_margin
  set counts {size 2 buffer 3+ add 3 remove 1 net 1 connect 2 disconnect 1 repair 2}
  if {$verb eq "repair" && [lindex $arguments 0] eq "design"} {
    dict set counts repair 1
  }
  if {![dict exists $counts $verb]} {
    error "eco: line $number: unknown edit '$verb'"
  }
  set wanted [dict get $counts $verb]
  set given [llength $arguments]
  if {[string index $wanted end] eq "+" ? $given < [string trimright $wanted +] : $given != $wanted} {
    error "eco: line $number: $verb takes [string map {+ " or more"} $wanted] arguments, not $given"
  }
  switch $verb {
    size {
      lassign $arguments name master
      set inst [find_cell $name]
      if {![$inst swapMaster [find_master $master]]} {
        error "eco: line $number: $master does not fit the pins of $name"
      }
    }
    buffer {
      insert_ahead [lindex $arguments 0] [lindex $arguments 1] [lrange $arguments 2 end]
    }
    add {
      add_cell {*}$arguments
    }
    remove {
      odb::dbInst_destroy [find_cell [lindex $arguments 0]]
    }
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
      $iterm connect [find_net $name]
    }
    disconnect {
      [find_pin [lindex $arguments 0]] disconnect
    }
    repair {
      lassign $arguments kind margin
      switch $kind {
        design {
          repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
        }
        setup {
          repair_timing -setup -setup_margin $margin -skip_last_gasp -max_utilization $repair_max_utilization
        }
        hold {
          repair_timing -hold -hold_margin $margin -max_utilization $repair_max_utilization
        }
        default {
          error "eco: line $number: repair takes design, setup or hold, not '$kind'"
        }
      }
    }
  }
}

# The change file lists one edit a line, applied in order. Names are split at
# blanks only, because net and pin names hold brackets and dollar signs.
set change_file $::env(ECO_CHANGES)
set input [open $change_file]
set edits {}
set number 0
while {[gets $input line] >= 0} {
  incr number
  set words [regexp -all -inline {\S+} [regsub {#.*} $line ""]]
  if {[llength $words]} {
    lappend edits [list $number [lindex $words 0] [lrange $words 1 end]]
  }
}
close $input
puts "eco: [llength $edits] edits in $change_file"

global_route -start_incremental
set_dont_use $repair_dont_use
foreach edit $edits {
  apply_edit {*}$edit
}

# Placement of new and resized cells
# Every other cell is locked while the legalizer runs, so that only what the
# edits made can move, and gets its own status back afterwards.
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $frozen_cells $name] && [lindex [dict get $frozen_cells $name] 0] eq [[$inst getMaster] getName]} {
    lappend held $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach {inst status} $held {
  $inst setPlacementStatus $status
}

# What changed
set added {}
set resized {}
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $frozen_cells $name]} {
    lappend added $name
    continue
  }
  lassign [dict get $frozen_cells $name] master location orient
  if {$master ne [[$inst getMaster] getName]} {
    lappend resized $name
  }
  if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
    lappend moved $name
  }
}
set removed [lmap name [dict keys $frozen_cells] {expr {[$block findInst $name] eq "NULL" ? $name : [continue]}}]

# Nets whose pins changed, or whose cells moved or changed size, lose their
# wires and are routed again.
set changed_cells {}
foreach name [concat $added $resized $moved] {
  dict set changed_cells $name 1
}
set touched {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set pins [net_pins $net]
  set changed [expr {![dict exists $frozen_nets $name] || [dict get $frozen_nets $name] ne $pins}]
  if {!$changed} {
    foreach iterm [$net getITerms] {
      if {[dict exists $changed_cells [[$iterm getInst] getName]]} {
        set changed 1
        break
      }
    }
  }
  if {$changed} {
    lappend touched $name
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

set changes [open $level_dir/9_eco_changes.txt w]
foreach {kind names} [list added $added removed $removed resized $resized moved $moved "nets routed again" $touched] {
  puts $changes "$kind: [llength $names]"
  foreach name [lsort $names] {
    puts $changes "  $name"
  }
}
close $changes
puts "eco: [llength $added] cells added, [llength $removed] removed, [llength $resized] resized, [llength $moved] moved, [llength $touched] nets to route"

# Routing of what changed
set started [clock milliseconds]
global_route -end_incremental
set bottom [lindex [split $signal_layers -] 0]
set top [lindex [split $signal_layers -] 1]
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
  -output_drc $level_dir/9_eco_drc.rpt -verbose 1
puts [format "eco: routing took %.0f s" [expr {([clock milliseconds] - $started) / 1000.0}]]
check_antennas -report_file $level_dir/9_eco_antennas.rpt

# The router leaves its report empty when it ends clean.
set input [open $level_dir/9_eco_drc.rpt]
set report [read $input]
close $input
set violations [regexp -all -line {^\s*violation type:} $report]
if {[string trim $report] ne "" && $violations == 0} {
  error "eco: cannot read the router's report $level_dir/9_eco_drc.rpt"
}
puts "eco: $violations routing violations"
if {$violations > 0} {
  error "eco: the route of the change leaves $violations violations, see $level_dir/9_eco_drc.rpt"
}

# Fill and the new database
# It is written before extraction, which drops the router's patches.
filler_placement $fill_cells
global_connect
check_placement -verbose
write_db $level_dir/9_eco.odb
write_def $level_dir/9_eco.def
write_verilog -remove_cells $fill_cells $level_dir/9_eco.v

extract_parasitics -ext_model_file $rules -lef_res
write_spef $level_dir/9_eco.spef
read_scene_parasitics [scaled_spef $level_dir/9_eco.spef slow] [scaled_spef $level_dir/9_eco.spef fast]
stage_report 9_eco

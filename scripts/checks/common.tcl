# Results and design loading shared by the checks in this folder

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set failures {}

# Build folders of the speed grade; sign-off names a grade's runs LEVEL-GRADE
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build"}]
set signoff_suffix [expr {[info exists ::env(SIGNOFF_SUFFIX)] ? $::env(SIGNOFF_SUFFIX) : ""}]

# Results
proc figure {name value} {
  if {[string is integer -strict $value]} {
    puts "FIGURE $name $value"
  } else {
    puts [format "FIGURE %s %.3f" $name $value]
  }
}

proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL $message"
}

# A check that cannot go on ends here, and counts as failed
proc stop {message} {
  global check_name
  puts "FAIL $message"
  puts "$check_name: FAIL"
  exit 1
}

proc finish {} {
  global failures check_name
  if {[llength $failures]} {
    puts "$check_name: FAIL"
    exit 1
  }
  puts "$check_name: PASS"
  exit 0
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc need_file {path what} {
  if {$path eq "" || ![file isfile $path]} {
    stop "no $what at '$path'"
  }
  return $path
}

# Views
set sram_masters {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}

# The same views as sign-off reads
source flow/views.tcl
proc read_libraries {corner blocks} {
  global sram_masters build_dir
  foreach view [timing_views $corner $sram_masters $blocks $build_dir] {
    read_liberty $view
  }
}

proc read_layout {level path} {
  global kit sram_masters build_dir
  need_file $path layout
  if {[file extension $path] eq ".odb"} {
    read_db $path
    return
  }
  read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
  read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
  foreach macro $sram_masters {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
  }
  if {$level eq "borage_ppu"} {
    read_lef [need_file [setting LANE_LEF $build_dir/ppu_lane/6_abstract/ppu_lane.lef] "lane abstract"]
  }
  read_def $path
}

# One level alone
# Without a SPEF the wires are estimated from the placement, and the check
# says so.
proc load_level {level corner mode} {
  global build_dir
  set layout [setting LAYOUT $build_dir/$level/5_3_place.odb]
  puts "layout: $layout"
  read_libraries $corner [expr {$level eq "borage_ppu" ? "ppu_lane" : ""}]
  read_layout $level $layout

  set spef [setting SPEF ""]
  if {$spef ne ""} {
    read_spef [need_file $spef parasitics]
    puts "parasitics: $spef"
  }
  set ::clock_tree_built 1
  read_sdc [need_file [setting SDC constraints/$level.$mode.sdc] constraints]
  if {$spef eq ""} {
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    estimate_parasitics -placement
    puts "parasitics: estimated from the placement"
  }
}

# Both levels flat
# Each lane instance gets the lane's own netlist and SPEF.
proc load_flat {corner mode} {
  global signoff_suffix
  # TOP_RUN names the top's sign-off run: at the release grade the layout
  # after the hold ECO (borage_ppu-eco) is the grade's revision A.
  set top_run [setting TOP_RUN borage_ppu$signoff_suffix]
  set top_netlist [need_file [setting TOP_NETLIST build/signoff/$top_run/layout/final.v] "top netlist"]
  set lane_netlist [need_file [setting LANE_NETLIST build/signoff/ppu_lane$signoff_suffix/layout/final.v] "lane netlist"]
  set top_spef [need_file [setting TOP_SPEF [run_spef $top_run $corner]] "top parasitics"]
  set lane_spef [need_file [setting LANE_SPEF [spef_of ppu_lane $corner]] "lane parasitics"]
  puts "netlists: $top_netlist $lane_netlist"
  puts "parasitics: $top_spef $lane_spef"

  read_libraries $corner {}
  read_verilog $lane_netlist
  read_verilog $top_netlist
  link_design borage_ppu
  set lanes [lsort [lmap cell [get_cells *] {expr {[get_property $cell ref_name] eq "ppu_lane" ? [get_full_name $cell] : [continue]}}]]
  if {$lanes ne {u_lane0 u_lane1 u_lane2 u_lane3}} {
    stop "expected lanes u_lane0 to u_lane3 linked to the lane netlist, found '$lanes'"
  }

  read_spef $top_spef
  foreach lane $lanes {
    read_spef -path $lane $lane_spef
  }
  set ::clock_tree_built 1
  read_sdc [need_file [setting TOP_SDC constraints/borage_ppu.$mode.sdc] "top constraints"]
  set lane_sdc [need_file [setting LANE_SDC constraints/ppu_lane.$mode.sdc] "lane constraints"]
  foreach lane $lanes {
    lane_exceptions $lane $lane_sdc
  }

  require_parasitics
}

# Every driver with a load must have its wires, or the timing would be
# optimistic. Outputs that drive nothing, such as the SRAMs' unused read
# ports, have no wires to extract.
proc require_parasitics {} {
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated} $text -> listed] || ![regexp {Found (\d+) partially} $text -> partial]} {
    stop "cannot read the parasitic annotation report:\n$text"
  }
  set missing 0
  set unloaded 0
  foreach line [split $text \n] {
    if {![regexp {^ (\S+)$} $line -> name]} {
      continue
    }
    set object [expr {[string first / $name] >= 0 ? [get_pins $name] : [get_ports $name]}]
    set net [get_nets -quiet -of_objects $object]
    if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] == 0} {
      incr unloaded
    } else {
      incr missing
    }
  }
  if {$missing + $unloaded != $listed} {
    stop "read $missing + $unloaded of the $listed unannotated drivers"
  }
  puts "drivers without parasitics that drive no load: $unloaded"
  if {$missing + $partial > 0} {
    stop "$missing drivers with loads have no parasitics and $partial only some"
  }
}

# The flat check takes signoff's extraction of each level by default.
proc spef_of {level corner} {
  global signoff_suffix
  return [run_spef $level$signoff_suffix $corner]
}

proc run_spef {run corner} {
  set pattern build/signoff/$run/parasitics/$corner*.spef
  set found [glob -nocomplain $pattern]
  return [expr {[llength $found] == 1 ? [lindex $found 0] : $pattern}]
}

# Lane exceptions in the flat netlist
# The lane's constraints are read again inside each lane instance for their
# exceptions alone. Clocks, case analysis, derates and drivers come from the
# top's constraints, and the lane's port budgets give way to the real paths
# through the top. An exception whose objects are all on the lane's ports
# names nothing here, and is dropped rather than read as a blanket one.
set held_commands {
  create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_propagated_clock
  set_case_analysis set_timing_derate set_driving_cell set_load set_input_delay set_output_delay
  set_input_transition source
}
set exception_commands {set_max_delay set_min_delay set_false_path set_multicycle_path}

proc names_something {arguments} {
  set options {-from -to -through -rise_from -fall_from -rise_to -fall_to -rise_through -fall_through}
  for {set i 0} {$i < [llength $arguments] - 1} {incr i} {
    if {[lindex $arguments $i] in $options && [llength [lindex $arguments $i+1]] == 0} {
      return 0
    }
  }
  return 1
}

proc lane_exceptions {instance sdc} {
  global held_commands exception_commands
  set ::dropped_exceptions 0
  set replaced [concat $held_commands $exception_commands get_ports at_mean_arrival]
  foreach command $replaced {
    if {[info commands ::$command] ne ""} {
      rename ::$command ::held_$command
    }
  }
  foreach command $held_commands {
    proc ::$command args {}
  }
  proc ::get_ports args {}
  proc ::at_mean_arrival args {}
  foreach command $exception_commands {
    proc ::$command args [format {
      if {[names_something $args]} {
        held_%s {*}$args
      } else {
        incr ::dropped_exceptions
      }
    } $command]
  }

  current_instance $instance
  set failed [catch {uplevel #0 [list held_source $sdc]} message]
  current_instance

  foreach command $replaced {
    rename ::$command {}
    if {[info commands ::held_$command] ne ""} {
      rename ::held_$command ::$command
    }
  }
  if {$failed} {
    stop "lane constraints in $instance: $message"
  }
  puts "$instance: lane exceptions read, $::dropped_exceptions on lane ports dropped"
}

# Clock sinks
# A macro with two ports can have its other port on another clock, so each
# pin is kept only if this clock reaches it.
proc clock_sinks {clock} {
  set candidates [all_registers -clock $clock -clock_pins]
  foreach cell [macro_cells] {
    lappend candidates {*}[get_pins -of_objects $cell]
  }
  set found {}
  foreach pin $candidates {
    if {[get_property $pin is_register_clock] && $clock in [lmap other [get_property $pin clocks] {get_name $other}]} {
      dict set found [get_full_name $pin] $pin
    }
  }
  return [dict values $found]
}

proc macro_cells {} {
  global sram_masters
  set found {}
  foreach master $sram_masters {
    foreach cell [get_cells -quiet -hierarchical -filter "ref_name == $master" *] {
      lappend found $cell
    }
  }
  return $found
}

# Before the tree is built a clock net drives hundreds of pins, and the
# propagated arrival means nothing. A built tree keeps to the kit's fanout
# limit of 8, so a clock net with more than 16 loads means there is none.
proc require_tree {clock pins} {
  set widest 0
  set widest_net ""
  foreach pin $pins {
    set net [get_nets -of_objects $pin]
    set name [get_full_name $net]
    if {[info exists seen($name)]} {
      continue
    }
    set seen($name) [llength [get_pins -of_objects $net -filter "direction == input"]]
    if {$seen($name) > $widest} {
      set widest $seen($name)
      set widest_net $name
    }
  }
  if {$widest > 16} {
    stop "$clock has no clock tree yet: net $widest_net drives $widest clock pins"
  }
}

# Clock arrival at a pin, from the clock's rising edge at its source
proc early_arrival {pin} {
  return [get_property $pin arrival_min_rise]
}

proc late_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

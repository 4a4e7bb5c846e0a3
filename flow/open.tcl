# Libraries, settings and the previous stage's database

set level $::env(LEVEL)
set level_dir $::env(LEVEL_DIR)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# Corner of the timing views
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]

source flow/outline.tcl
source flow/$level.tcl

# Options that belong to the router alone come from the make include's file.
set cts_options {}
if {[info exists ::env(PNR_OPTIONS)]} {
  source $::env(PNR_OPTIONS)
}

# Physical views, or the database that holds them
if {[info exists ::env(STAGE_IN)]} {
  read_db $::env(STAGE_IN)
} else {
  read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
  read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
  foreach macro $::env(MACROS) {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
  }
  foreach block $::env(BLOCKS) {
    read_lef [file dirname $level_dir]/$block/6_abstract/$block.lef
  }
}

# Timing views
# Stages that repair timing load the modes of MODES at the slow and fast
# corners together, as scenes named MODE_CORNER. Others take one corner.
set modes [expr {[info exists ::env(MODES)] ? $::env(MODES) : ""}]
set corners [expr {$modes ne "" ? {slow fast} : $corner}]
source flow/views.tcl
foreach view_corner $corners {
  set views($view_corner) [timing_views $view_corner $::env(MACROS) $::env(BLOCKS) [file dirname $level_dir]]
  foreach file $views($view_corner) {
    read_liberty $file
  }
}

if {![info exists ::env(STAGE_IN)]} {
  read_verilog $level_dir/1_synth.v
  link_design $level
}

# Constraints
# Each mode's constraints are read again once the tree is built, so that
# the port budgets follow it. Commands work in the first mode.
set scenes {}
proc read_constraints {} {
  global modes corners views level scenes
  if {$modes eq ""} {
    read_sdc $::env(SDC)
    return
  }
  # A mode gets its scenes before its constraints, since the port budgets
  # look for the clock's arrival in them.
  foreach mode $modes {
    set_mode $mode
    foreach view_corner $corners {
      if {"${mode}_$view_corner" ni $scenes} {
        define_scene ${mode}_$view_corner -mode $mode -liberty $views($view_corner)
        lappend scenes ${mode}_$view_corner
      }
    }
    read_sdc -mode $mode constraints/$level.$mode.sdc
  }
  set_mode [lindex $modes 0]
}
read_constraints

# Wire parasitics
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

proc save_stage {name} {
  global level_dir
  write_db $level_dir/$name.odb
  write_def $level_dir/$name.def
}

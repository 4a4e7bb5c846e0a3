# Libraries, settings and the previous stage's database

set level $::env(LEVEL)
set level_dir $::env(LEVEL_DIR)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# Corner of the timing views; the SRAMs' fast view is the kit's -55 C one
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]

source flow/outline.tcl
source flow/$level.tcl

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
    read_lef build/$block/6_abstract/$block.lef
  }
}

# Timing views
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
foreach macro $::env(MACROS) {
  read_liberty $kit/sg13g2_sram/lib/${macro}_$sram_corner.lib
}
foreach block $::env(BLOCKS) {
  read_liberty build/$block/6_abstract/${block}_$corner.lib
}

if {![info exists ::env(STAGE_IN)]} {
  read_verilog $level_dir/1_synth.v
  link_design $level
}

# Constraints and wire parasitics
read_sdc $::env(SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

proc save_stage {name} {
  global level_dir
  write_db $level_dir/$name.odb
  write_def $level_dir/$name.def
}

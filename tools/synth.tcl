# Synthesis of one level, run as: gatesyn tools/synth.tcl
# The make include passes the level's files and settings in the environment.

set level $::env(LEVEL)
set out $::env(LEVEL_DIR)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

set_thread_count $::env(SYNTH_THREADS)

# Libraries
# The cells come first since the first library sets the units.
read_liberty $::env(CELL_LIB)
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}

# Wires from the technology, not the library's wire load model
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}

# Sources
foreach module $::env(BLACK_BOXES) {
  read_rtl -blackbox $module
}
foreach parameter $::env(PARAMETERS) {
  read_rtl -parameter $parameter
}
read_rtl -top $level {*}$::env(RTL_FILES)

# Registers stay as written
# Sign-off pairs the netlist's registers with the RTL's by name, so none may be
# merged, dropped as constant or stored inverted.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Cells
# Scan flops come in with the scan step, and delay cells only with hold repair.
# Clock gates are instantiated by the RTL and are kept as they are.
set_dont_use {sg13g2_sdf* sg13g2_dlygate* sg13g2_ebufn* sg13g2_einvn* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# Constraints
read_sdc -read_dir /opt/signoff $::env(SDC)

synthesize -stages $out/synth_stages

# Results
write_netlist $out/1_synth.v
report_results > $out/synth_results.txt
report_cell_usage > $out/synth_cells.txt

# Counts and areas by kind of cell
set kinds {logic buffers flops latches macros}
set counts [dict create]
set areas [dict create]
foreach kind $kinds {
  dict set counts $kind 0
  dict set areas $kind 0.0
}
set input [open $out/synth_cells.txt]
while {[gets $input line] >= 0} {
  lassign $line count area cell
  if {[llength $line] != 3 || ![string is double -strict $area]} {
    continue
  }
  switch -glob $cell {
    cells { continue }
    RM_IHPSG13_* - ppu_* { set kind macros }
    sg13g2_buf_* { set kind buffers }
    sg13g2_dfr* - sg13g2_sdf* { set kind flops }
    sg13g2_dl* { set kind latches }
    default { set kind logic }
  }
  dict incr counts $kind $count
  dict set areas $kind [expr {[dict get $areas $kind] + $area}]
}
close $input

set stats [open $out/synth_stats.txt w]
puts $stats "$level after synthesis $::env(PARAMETERS)"
set cell_count 0
set cell_area 0.0
foreach kind {logic buffers flops latches} {
  set count [dict get $counts $kind]
  set area [dict get $areas $kind]
  incr cell_count $count
  set cell_area [expr {$cell_area + $area}]
  puts $stats [format "%-28s %8d cells %12.1f um2" $kind $count $area]
}
puts $stats [format "%-28s %8d cells %12.1f um2" "standard cells" $cell_count $cell_area]
puts $stats [format "%-28s %8d cells %12.1f um2" "logic without buffers" [expr {$cell_count - [dict get $counts buffers]}] \
  [expr {$cell_area - [dict get $areas buffers]}]]
puts $stats [format "%-28s %8d       %12.1f um2" macros [dict get $counts macros] [dict get $areas macros]]
close $stats

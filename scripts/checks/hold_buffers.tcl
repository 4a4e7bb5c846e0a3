# Area of the hold buffers of one level, as a share of its standard cells

set check_name hold_buffers
source scripts/checks/common.tcl

set limit_pct 10.0
set level [setting LEVEL ppu_lane]
set layout [setting LAYOUT $build_dir/$level/5_3_place.odb]
puts "layout: $layout"
read_layout $level $layout
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Hold cells
# The timing repair names every buffer that it adds for hold holdN. Cells
# that the flow places for hold by other means are named, one a line, in
# the level's hold_cells.txt.
set named {}
set list_file [setting HOLD_LIST $build_dir/$level/hold_cells.txt]
if {[file exists $list_file]} {
  set input [open $list_file]
  foreach line [split [read $input] \n] {
    if {[string trim $line] ne ""} {
      dict set named [string trim $line] 1
    }
  }
  close $input
  puts "hold cells listed in $list_file: [dict size $named]"
}

# Standard cells are every instance but blocks, fill, decap and antenna cells.
set cell_area 0.0
set hold_area 0.0
set hold_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP}} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  set name [$inst getName]
  if {[regexp {^hold[0-9]+$} $name] || [dict exists $named $name]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_cells
    dict unset named $name
  }
}
if {$cell_area == 0.0} {
  stop "$layout holds no standard cells"
}
if {[dict size $named] > 0} {
  stop "[dict size $named] cells of $list_file are not in the layout, such as [lindex [dict keys $named] 0]"
}

set share [expr {100.0 * $hold_area / $cell_area}]
puts [format "%d hold cells, %.0f um2 of %.0f um2 of standard cells" $hold_cells $hold_area $cell_area]
figure ${level}_hold_buffer_area_pct $share
if {$share >= $limit_pct} {
  fail [format "hold buffers take %.2f%% of the standard-cell area, %.0f%% or more" $share $limit_pct]
}
finish

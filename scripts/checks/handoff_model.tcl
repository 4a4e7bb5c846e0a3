# Slack at every port of the top, on the hand-off timing model or on the
# routed netlist, under the same port constraints

set check_name handoff_model
source scripts/checks/common.tcl

set corner [setting CORNER slow]
set side [setting SIDE netlist]
set views [setting VIEWS $build_dir/handoff]
set output [setting OUTPUT $build_dir/handoff/compare/${side}_$corner.txt]
file mkdir [file dirname $output]
puts "$side at the $corner corner"

# Design
# model: the timing model in a wrapper of the same ports. netlist: the top's
# and the lanes' routed netlists with their own wires. blocks: the top's
# netlist and wires with the lanes' timing models, as the model was made.
read_libraries $corner {}
set netlist [need_file $views/borage_ppu.v "hand-off netlist"]
switch $side {
  model {
    read_liberty [need_file $views/borage_ppu_$corner.lib "timing model"]
    set wrapper [file dirname $output]/borage_ppu_model.v
    set input [open $netlist]
    set declarations {}
    set names {}
    set module ""
    while {[gets $input line] >= 0} {
      regexp {^module (\w+)} $line -> module
      if {$module ne "borage_ppu"} {
        continue
      }
      if {[regexp {^ *(input|output) (\[[0-9]+:[0-9]+\] )?(\w+);} $line -> direction range name]} {
        lappend declarations $line
        lappend names $name
      } elseif {[llength $declarations]} {
        break
      }
    }
    close $input
    set file [open $wrapper w]
    puts $file "module borage_ppu_model ([join $names {, }]);"
    puts $file [join $declarations \n]
    puts $file " borage_ppu u_model ([join [lmap name $names {string cat . $name ( $name )}] {, }]);"
    puts $file "endmodule"
    close $file
    read_verilog $wrapper
    link_design borage_ppu_model
  }
  blocks {
    read_liberty [need_file $build_dir/ppu_lane/6_abstract/ppu_lane_$corner.lib "lane timing view"]
    set top_only [file dirname $output]/borage_ppu_top.v
    set input [open $netlist]
    set file [open $top_only w]
    set keep 0
    while {[gets $input line] >= 0} {
      if {[regexp {^module (\w+)} $line -> name]} {
        set keep [expr {$name eq "borage_ppu"}]
      }
      if {$keep} {
        puts $file $line
      }
    }
    close $input
    close $file
    read_verilog $top_only
    link_design borage_ppu
    read_spef [need_file $views/borage_ppu_$corner.spef "top parasitics"]
    require_parasitics
  }
  netlist {
    read_verilog $netlist
    link_design borage_ppu
    read_spef [need_file $views/borage_ppu_$corner.spef "top parasitics"]
    foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
      read_spef -path $lane [need_file $views/ppu_lane_$corner.spef "lane parasitics"]
    }
    require_parasitics
  }
  default {
    stop "unknown side '$side'"
  }
}

# Clocks
# Every clock is timed from its pin, and only against itself.
set clocks {clk_core {8.696 0.26} adc_clk {20.0 0.60} ro_clk {16.0 0.48} pclk {40.0 1.20}}
dict for {clock values} $clocks {
  lassign $values period uncertainty
  create_clock -name $clock -period $period [get_ports $clock]
  set_clock_uncertainty -setup $uncertainty [get_clocks $clock]
  set_clock_uncertainty -hold 0.05 [get_clocks $clock]
}
set_propagated_clock [all_clocks]
set_clock_groups -asynchronous {*}[concat {*}[lmap clock [dict keys $clocks] {list -group $clock}]]
set_case_analysis 0 [get_ports {test_mode scan_en test_clk}]

# Derates, drivers and loads, as in mode func
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports [dict keys $clocks]]
set_load 0.020 [all_outputs]

# Interfaces
# The budgets of mode func, counted from the clock at the pin for every
# interface. Each port gets them against every clock, and the clock groups
# keep only the clock that it meets.
set interfaces {
  adc      {inputs {adc_data*} outputs {} max 9.0 min 1.5}
  events   {inputs {evt_ready} outputs {evt_data* evt_valid} max_in 6.4 max 7.0 min 0.0}
  apb      {inputs {apb_sel apb_enable apb_write apb_addr* apb_wdata*} outputs {apb_rdata* apb_ready apb_slverr} max 16.0 max_out 20.0 min 0.0}
  control  {inputs {ctl_*} outputs {} max 3.9 min 0.0}
  resets   {inputs {core_rst_n adc_rst_n ro_rst_n presetn} outputs {} max 0.0 min 0.0}
  scan     {inputs {scan_in*} outputs {scan_out*} max 0.0 min 0.0}
}
set members {}
dict for {name interface} $interfaces {
  set max [dict get $interface max]
  set min [dict get $interface min]
  set max_in [expr {[dict exists $interface max_in] ? [dict get $interface max_in] : $max}]
  set max_out [expr {[dict exists $interface max_out] ? [dict get $interface max_out] : $max}]
  set inputs [get_ports [dict get $interface inputs]]
  set outputs [expr {[llength [dict get $interface outputs]] ? [get_ports [dict get $interface outputs]] : {}}]
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X $inputs
  foreach clock [dict keys $clocks] {
    set_input_delay -clock $clock -max $max_in -add_delay $inputs
    set_input_delay -clock $clock -min $min -add_delay $inputs
    if {[llength $outputs]} {
      set_output_delay -clock $clock -max $max_out -add_delay $outputs
      set_output_delay -clock $clock -min $min -add_delay $outputs
    }
  }
  foreach port [concat $inputs $outputs] {
    dict set members [get_full_name $port] $name
  }
}

# Slack at each port
# A port without a timed path gets a dash.
set file [open $output w]
set timed 0
foreach port [lsort [dict keys $members]] {
  set slacks {}
  foreach check {max min} {
    set slack [get_property [get_ports $port] slack_$check]
    if {[string is double -strict $slack] && abs($slack) < 1e6} {
      lappend slacks [format %.4f $slack]
      incr timed
    } else {
      lappend slacks -
    }
  }
  puts $file [list [dict get $members $port] $port {*}$slacks]
}
close $file
puts "ports: [dict size $members], timed checks: $timed, written to $output"
if {$timed == 0} {
  stop "no port is timed"
}
finish

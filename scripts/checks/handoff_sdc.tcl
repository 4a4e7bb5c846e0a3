# Hand-off constraints read back with the routed netlist, against the
# project's own constraints

set check_name handoff_sdc
source scripts/checks/common.tcl

set mode [setting MODE func]
set sdc [need_file [setting SDC $build_dir/handoff/borage_ppu.$mode.sdc] constraints]
set netlist [need_file [setting NETLIST $build_dir/borage_ppu/final.v] "top netlist"]
set spef [need_file [setting SPEF $build_dir/borage_ppu/final.spef] parasitics]
set figures [setting FIGURES ""]
set reference [setting REFERENCE ""]
puts "constraints: $sdc"

# The netlist with the lanes' and SRAMs' views, at both corners
source flow/views.tcl
set_mode $mode
foreach corner {slow fast} {
  set views [timing_views $corner RM_IHPSG13_2P_512x32_c2_bm_bist ppu_lane $build_dir]
  foreach file $views {
    read_liberty $file
  }
  if {$corner eq "slow"} {
    read_verilog $netlist
    link_design borage_ppu
  }
  define_scene ${mode}_$corner -mode $mode -liberty $views
  lappend scenes ${mode}_$corner
}
source flow/parasitics.tcl
read_corner_parasitics $spef

set ::clock_tree_built 1
if {[catch {read_sdc -mode $mode $sdc} message]} {
  stop "the constraints do not read: $message"
}

# Figures
# Worst slack and total negative slack at each corner, and the slack at
# every port, setup and hold.
set results {}
foreach corner {slow fast} {
  set scene ${mode}_$corner
  foreach side {max min} {
    dict set results "$scene worst $side" [worst_slack -$side -corner $scene]
    dict set results "$scene total $side" [total_negative_slack -$side -corner $scene]
  }
}
set timed 0
foreach port [get_ports *] {
  foreach side {max min} {
    set slack [get_property $port slack_$side]
    if {[string is double -strict $slack] && abs($slack) < 1e6} {
      dict set results "port [get_full_name $port] $side" $slack
      incr timed
    }
  }
}
puts "timed port checks: $timed"
if {$timed == 0} {
  stop "no port is timed"
}

if {$figures ne ""} {
  file mkdir [file dirname $figures]
  set output [open $figures w]
  dict for {key value} $results {
    puts $output [list $key [format %.4f $value]]
  }
  close $output
}

# Against the project's constraints
# The hand-off file rounds every value to 0.1 ps, so 1 ps is allowed.
if {$reference ne ""} {
  set input [open [need_file $reference "reference figures"]]
  set expected {}
  while {[gets $input line] >= 0} {
    dict set expected [lindex $line 0] [lindex $line 1]
  }
  close $input
  dict for {key value} $expected {
    if {![dict exists $results $key]} {
      fail "$key: timed with the project's constraints, not with these"
    } elseif {abs([dict get $results $key] - $value) > 0.001} {
      fail [format "%s: %.4f ns here, %.4f ns with the project's constraints" $key [dict get $results $key] $value]
    }
  }
  dict for {key value} $results {
    if {![dict exists $expected $key]} {
      fail "$key: timed here, not with the project's constraints"
    }
  }
  figure handoff_sdc_${mode}_compared [dict size $expected]
}
finish

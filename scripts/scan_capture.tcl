# Scan capture timed flat on the routed levels, each path sorted by its functional domains

set check_name scan_capture
source scripts/checks/common.tcl

set corner [setting CORNER slow]
set domains_file [setting DOMAINS build/capture/domains.tsv]

# Functional domains
# Capture puts every register on test_clk, so the domain of each clock pin
# is taken from a session in mode func and kept for the capture sessions.
if {[setting PHASE capture] eq "domains"} {
  load_flat $corner func
  set pins [all_registers -clock_pins]
  foreach cell [concat [macro_cells] [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *]] {
    foreach pin [get_pins -of_objects $cell] {
      if {[regexp {(^|/)(A_|B_)?CLK$} [get_full_name $pin]]} {
        lappend pins $pin
      }
    }
  }
  file mkdir [file dirname $domains_file]
  set output [open $domains_file w]
  set unclocked 0
  foreach pin $pins {
    set clocks [lsort -unique [lmap clock [get_property $pin clocks] {get_name $clock}]]
    if {[llength $clocks] != 1} {
      incr unclocked
    }
    puts $output "[get_full_name $pin]\t[join $clocks ,]"
  }
  close $output
  figure domain_clock_pins [llength $pins]
  if {$unclocked} {
    fail "$unclocked clock pins have no single functional clock"
  }
  finish
}

set domain {}
set input [open [need_file $domains_file "functional domains"]]
while {[gets $input line] >= 0} {
  lassign [split $line \t] pin clocks
  dict set domain $pin $clocks
}
close $input

# Capture constraints
# The shift constraints with scan_en low. The tester keeps the raw resets
# high, and SCD and the chain ports carry nothing while scan_en is low.
load_flat $corner shift
set period [setting PERIOD ""]
if {$period ne ""} {
  create_clock -name test_clk -period $period [get_ports test_clk]
  set_clock_uncertainty -setup [expr {0.03 * $period}] [get_clocks test_clk]
  set_clock_uncertainty -hold 0.05 [get_clocks test_clk]
  set_propagated_clock [get_clocks test_clk]
}
set_case_analysis 1 [get_ports {core_rst_n adc_rst_n ro_rst_n presetn}]
set_false_path -to [get_pins -hierarchical */SCD]
set_false_path -from [get_ports scan_in*]
set_false_path -to [get_ports scan_out*]

# scan_en window
# scan_en switches between test_clk edges, timed here from the edge at the
# block's pin, before it is held low for the capture paths.
unset_case_analysis [get_ports scan_en]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports scan_en]
set_input_delay -clock test_clk 0.0 [get_ports scan_en]
set latest [lindex [sta::find_timing_paths -path_delay max -from [get_ports scan_en] -group_path_count 1] 0]
set earliest [lindex [sta::find_timing_paths -path_delay min -from [get_ports scan_en] -group_path_count 1] 0]
if {$latest eq "" || $earliest eq ""} {
  stop "no path from scan_en"
}
figure scan_en_latest_change_ns [expr {[$latest slack] * 1e9}]
figure scan_en_earliest_change_ns [expr {-[$earliest slack] * 1e9}]
puts "scan_en latest at [get_full_name [$latest pin]], earliest at [get_full_name [$earliest pin]]"
set_case_analysis 0 [get_ports scan_en]

proc domain_of {pin} {
  global domain
  if {[$pin is_top_level_port]} {
    return port
  }
  set name [get_full_name $pin]
  if {[dict exists $domain $name]} {
    return [dict get $domain $name]
  }
  set instance [get_full_name [$pin instance]]
  set cell [get_property [$pin instance] ref_name]
  if {[string match RM_IHPSG13_* $cell]} {
    set name $instance/[string index [get_name [$pin port]] 0]_CLK
  } elseif {[string match sg13g2_dllrq* $cell]} {
    set name $instance/GATE_N
  } else {
    set name $instance/CLK
  }
  if {[dict exists $domain $name]} {
    return [dict get $domain $name]
  }
  return unknown
}

proc endpoint_kind {pin} {
  if {[$pin is_top_level_port]} {
    return "output port"
  }
  set cell [get_property [$pin instance] ref_name]
  switch -glob $cell {
    sg13g2_sdf* { return "flop [get_name [$pin port]]" }
    sg13g2_slgcp* { return "clock gate [get_name [$pin port]]" }
    sg13g2_dllrq* { return "lock-up latch [get_name [$pin port]]" }
    RM_IHPSG13_1P_* { return "template SRAM input" }
    RM_IHPSG13_2P_256x32* { return "history SRAM input" }
    RM_IHPSG13_2P_512x32* { return "event SRAM input" }
  }
  return $cell
}

proc domain_pair {launch capture} {
  if {$launch eq $capture} {
    return "within $capture"
  }
  return "$launch to $capture"
}

# Worst slack of each class of endpoint
set worst {}
set count {}
foreach side {max min} {
  foreach end [sta::find_timing_paths -path_delay $side -group_path_count 10000000] {
    set pin [$end pin]
    set start [get_property $end startpoint]
    set class [list $side [endpoint_kind $pin] [domain_pair [domain_of $start] [domain_of $pin]]]
    set slack [expr {[$end slack] * 1e9}]
    dict incr count $class
    if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0]} {
      dict set worst $class [list $slack [get_full_name $start] [get_full_name $pin]]
    }
  }
}
set inside {max 1e9 min 1e9}
foreach class [lsort [dict keys $worst]] {
  lassign [dict get $worst $class] slack start end
  puts [format "CLASS %s | %s | %s | %d | %.3f | %s -> %s" {*}$class [dict get $count $class] $slack $start $end]
  lassign $class side kind pair
  if {![string match *port* "$kind $pair"] && ![string match lock-up* $kind] && $slack < [dict get $inside $side]} {
    dict set inside $side $slack
  }
}

# Crossings
# An endpoint's worst path can hide a crossing into it, so every pin of the
# smaller domains is searched again with several paths, in and out.
set registers {}
dict for {pin clocks} $domain {
  dict lappend registers $clocks $pin
}
set crossing {}
set crossing_count {}
foreach clock {adc_clk ro_clk pclk} {
  set clock_pins [get_pins [dict get $registers $clock]]
  set data_pins [get_pins -of_objects [get_cells -of_objects $clock_pins] -filter "direction == input"]
  foreach side {max min} {
    foreach {direction objects} [list -to $data_pins -from $clock_pins] {
      foreach end [sta::find_timing_paths -path_delay $side $direction $objects -group_path_count 10000000 \
                     -endpoint_path_count 64 -unique_paths_to_endpoint] {
        set start [get_property $end startpoint]
        set launch [domain_of $start]
        set capture [domain_of [$end pin]]
        if {$launch eq $capture || "port" in [list $launch $capture]} {
          continue
        }
        set key [list $side "$launch to $capture"]
        set slack [expr {[$end slack] * 1e9}]
        dict incr crossing_count $key
        if {![dict exists $crossing $key] || $slack < [lindex [dict get $crossing $key] 0]} {
          dict set crossing $key [list $slack [get_full_name $start] [get_full_name [$end pin]]]
        }
      }
    }
  }
}
foreach key [lsort [dict keys $crossing]] {
  lassign [dict get $crossing $key] slack start end
  puts [format "CROSSING %s | %s | %d | %.3f | %s -> %s" {*}$key [dict get $crossing_count $key] $slack $start $end]
}

# Registers behind the SRAMs
# Their read data is unknown after a load, so every register that takes it
# within one cycle captures X.
set behind {}
foreach cell [macro_cells] {
  set outputs [get_pins -of_objects $cell -filter "direction == output"]
  foreach end [sta::find_timing_paths -path_delay max -through $outputs -group_path_count 10000000 -endpoint_path_count 1] {
    dict set behind [get_property $cell ref_name] [get_full_name [$end pin]] 1
  }
}
foreach master [lsort [dict keys $behind]] {
  figure sram_read_registers_$master [dict size [dict get $behind $master]]
}

# Registers
set kinds {}
foreach cell [all_registers -cells] {
  if {[get_property $cell ref_name] ni $sram_masters} {
    dict incr kinds [get_property $cell ref_name]
  }
}
foreach kind [lsort [dict keys $kinds]] {
  figure registers_$kind [dict get $kinds $kind]
  if {![string match sg13g2_sdf* $kind] && $kind ne "sg13g2_dllrq_1"} {
    fail "$kind is neither a scan flop nor a lock-up latch"
  }
}

with_output_to_variable text {report_checks -path_delay max -group_path_count 10 -format full_clock_expanded}
set reports [setting REPORTS build/capture]
file mkdir $reports
set suffix [expr {$period eq "" ? $corner : "${corner}_$period"}]
set output [open $reports/capture_$suffix.rpt w]
puts $output $text
close $output
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded >> $reports/capture_$suffix.rpt

figure capture_internal_setup_wns_${suffix}_ns [dict get $inside max]
figure capture_internal_hold_wns_${suffix}_ns [dict get $inside min]
figure capture_setup_wns_${suffix}_ns [worst_slack -max]
figure capture_hold_wns_${suffix}_ns [worst_slack -min]
if {$period eq "" && [worst_slack -max] < 0} {
  fail [format "capture setup slack %.3f ns at the %s corner" [worst_slack -max] $corner]
}
if {[worst_slack -min] < 0} {
  fail [format "capture hold slack %.3f ns at the %s corner" [worst_slack -min] $corner]
}
finish

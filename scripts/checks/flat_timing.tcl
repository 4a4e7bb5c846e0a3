# Setup and hold across both levels, with the lanes' netlists linked in

set check_name flat_timing
source scripts/checks/common.tcl

set mode [setting MODE func]
set corner [setting CORNER slow]
load_flat $corner $mode

set reports [setting REPORTS $build_dir/checks/flat_timing]
file mkdir $reports
set report $reports/${mode}_$corner.rpt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $report
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded >> $report
puts "paths: $report"

set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
foreach {name value} [list setup_wns $setup_wns setup_tns $setup_tns hold_wns $hold_wns hold_tns $hold_tns] {
  if {![string is double -strict $value] || abs($value) > 1e6} {
    stop "no $name from the timer ($value)"
  }
  figure flat_${name}_${mode}_${corner}_ns $value
}

if {$setup_wns < 0} {
  fail [format "setup slack %.3f ns in mode %s at the %s corner" $setup_wns $mode $corner]
}
if {$hold_wns < 0} {
  fail [format "hold slack %.3f ns in mode %s at the %s corner" $hold_wns $mode $corner]
}
finish

# Slack of a routed level on the flow's extraction or on sign-off's, so that
# the flow's timer can be set beside sign-off's on one layout

set ::clock_tree_built 1
source flow/open.tcl
source flow/report.tcl
source flow/parasitics.tcl

# Sign-off extracts each corner with its own RC, slow for setup, fast for hold.
set signoff_parasitics [expr {[info exists ::env(SIGNOFF_PARASITICS)] ? $::env(SIGNOFF_PARASITICS) : ""}]
if {$signoff_parasitics ne ""} {
  read_spef -max [lindex [glob $signoff_parasitics/slow_*.spef] 0]
  read_spef -min [lindex [glob $signoff_parasitics/fast_*.spef] 0]
} else {
  read_corner_parasitics $level_dir/final.spef
}
stage_report $::env(REPORT_NAME)

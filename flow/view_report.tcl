# Slack of a routed level on the flow's extraction or on sign-off's, so that
# the flow's timer can be set beside sign-off's on one layout

set ::clock_tree_built 1
source flow/open.tcl
source flow/report.tcl
source flow/parasitics.tcl

# Sign-off extracts each corner with its own RC.
set signoff_parasitics [expr {[info exists ::env(SIGNOFF_PARASITICS)] ? $::env(SIGNOFF_PARASITICS) : ""}]
if {$signoff_parasitics ne ""} {
  foreach scene $scenes {
    set corner [expr {[string match *_slow $scene] ? "slow" : "fast"}]
    read_spef -corner $scene [lindex [glob $signoff_parasitics/${corner}_*.spef] 0]
  }
} else {
  read_corner_parasitics $level_dir/final.spef
}
stage_report $::env(REPORT_NAME)

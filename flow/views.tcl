# Timing views of a corner, the files that sign-off reads

# The platform's cell Liberty is a later revision than the kit's, and the
# platform also ships some of the SRAMs' views. Taking the same files as
# sign-off keeps the flow's slack on the same numbers. The SRAMs' fast view
# is the -55 C one.
proc timing_views {corner macros {blocks {}} {block_root build}} {
  set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
  set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
  set cell_view [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
  set sram_view [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
  set views [list $platform/sg13g2_stdcell_$cell_view.lib]
  foreach macro $macros {
    set view $platform/${macro}_$sram_view.lib
    if {![file exists $view]} {
      set view $kit/sg13g2_sram/lib/${macro}_$sram_view.lib
    }
    lappend views $view
  }
  foreach block $blocks {
    lappend views $block_root/$block/6_abstract/${block}_$corner.lib
  }
  foreach view $views {
    if {![file exists $view]} {
      error "timing view $view is missing"
    }
  }
  return $views
}

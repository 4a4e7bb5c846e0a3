# Layout picture from a DEF, drawn by the open tool

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $::env(MACROS) {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}
foreach block $::env(BLOCKS) {
  read_lef [file dirname $::env(LEVEL_DIR)]/$block/6_abstract/$block.lef
}
read_def $::env(DEF)
set width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 1200}]
save_image -width $width $::env(IMAGE)

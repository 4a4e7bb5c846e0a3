# Clock trees on the placed lane, so that the bad power table meets a built design

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_db build/ppu_lane/5_3_place.odb
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_sdc constraints/ppu_lane.func.sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement

clock_tree_synthesis -sink_clustering_size 8
write_db $::env(OUTPUT)

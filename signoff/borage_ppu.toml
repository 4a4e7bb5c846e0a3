# Top level with the four hardened lanes
include = "signoff/borage_ppu.limits.toml"
design = "design.json"

[files]
synth = "build/borage_ppu/1_synth.v"
def = "build/borage_ppu/final.def"
gds = "build/borage_ppu/final.gds"

# The flow builds on the PDK's own technology and cell views, whose via rules (viaTop1Array among
# them) the stock platform's copy lacks, so its DEF reads only against these.
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

[[mode]]
name = "func"
sdc = ["constraints/borage_ppu.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/borage_ppu.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# SRAMs inside the lanes
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "ppu_lane"
lef = "build/ppu_lane/6_abstract/ppu_lane.lef"
gds = "build/ppu_lane/final.gds"
lib = { slow = "build/ppu_lane/6_abstract/ppu_lane_slow.lib", typical = "build/ppu_lane/6_abstract/ppu_lane_typ.lib", fast = "build/ppu_lane/6_abstract/ppu_lane_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain ones after the floorplan, and the chains are stitched by location after global placement"

[[allow]]
what = "latch"
names = ["*lockup*"]
reason = "sg13g2_dllrq_1 lock-up latches at each change of clock domain in a chain"

# Speed grade g115: clk_core at 8.696 ns (115 MHz)
design = "design.json"

[files]
synth = "build/borage_ppu/1_synth.v"
def = "build/borage_ppu/final.def"
gds = "build/borage_ppu/final.gds"

# Hand-off views, renewed by make handoff-views
[[rebuilt]]
committed = "views/*.lef"
built = "build/handoff/*.lef"

[[rebuilt]]
committed = "views/*.lib"
built = "build/handoff/*.lib"

[[rebuilt]]
committed = "views/*.sdc"
built = "build/handoff/*.sdc"

[[mode]]
name = "func"
sdc = ["constraints/borage_ppu.func.sdc"]
vars = { SPEED_GRADE = "g115" }

[[mode]]
name = "shift"
sdc = ["constraints/borage_ppu.shift.sdc"]
vars = { SPEED_GRADE = "g115" }

# The lane of the same grade
[[macro]]
name = "ppu_lane"
lef = "build/ppu_lane/6_abstract/ppu_lane.lef"
gds = "build/ppu_lane/final.gds"
lib = { slow = "build/ppu_lane/6_abstract/ppu_lane_slow.lib", typical = "build/ppu_lane/6_abstract/ppu_lane_typ.lib", fast = "build/ppu_lane/6_abstract/ppu_lane_fast.lib" }


# ECO of the top on its frozen routed database, with the same limits
include = ["signoff/borage_ppu.limits.toml", "signoff/borage_ppu.sources.toml", "signoff/borage_ppu.common.toml"]
name = "borage_ppu-eco"
design = "build/eco/design.json"

# The RTL and testbench are the frozen ones with the patches in eco/, and the
# netlist is their synthesis, or the frozen synthesis while no patch changes the RTL.
[files]
synth = "build/eco/1_synth.v"
def = "build/borage_ppu/9_eco.def"
gds = "build/borage_ppu/9_eco.gds"

# A change on timing alone keeps the logic. A functional change takes logic
# out of keep and names its new registers under except.
[frozen]
start = "build/borage_ppu/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic"]
reason = "the ECO edits the routed top in place, so its ports, pins, outline and clock tree stay as routed"

# The ECO edits the release grade
[[mode]]
name = "func"
sdc = ["constraints/borage_ppu.func.sdc"]
vars = { SPEED_GRADE = "g115" }

[[mode]]
name = "shift"
sdc = ["constraints/borage_ppu.shift.sdc"]
vars = { SPEED_GRADE = "g115" }

[[macro]]
name = "ppu_lane"
lef = "build/ppu_lane/6_abstract/ppu_lane.lef"
gds = "build/ppu_lane/final.gds"
lib = { slow = "build/ppu_lane/6_abstract/ppu_lane_slow.lib", typical = "build/ppu_lane/6_abstract/ppu_lane_typ.lib", fast = "build/ppu_lane/6_abstract/ppu_lane_fast.lib" }


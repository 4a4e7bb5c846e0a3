# Revision B at grade g125 (clk_core 8.0 ns)
name = "borage_ppu-revb-g125"
design = "build/g125/revision_b/design.json"

# The RTL and testbench are those of revision A with the patches eco/revision_b*.patch,
# and the netlist is their synthesis.
[files]
synth = "build/g125/revision_b/1_synth.v"
def = "build/g125/borage_ppu/10_revb.def"
gds = "build/g125/borage_ppu/10_revb.gds"

# Every cell stays where revision A has it. The change routes below Metal5,
# but the router moves some neighbours' wires on Metal5 and TopMetal1 to make
# room, so only TopVia2 and TopMetal2 are held.
[frozen]
start = "build/g125/borage_ppu/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
layers = ["TopVia2", "TopMetal2"]
reason = "revision B rewires spare and revision cells of revision A by metal alone"

[[mode]]
name = "func"
sdc = ["constraints/borage_ppu.func.sdc"]
vars = { SPEED_GRADE = "g125" }

[[mode]]
name = "shift"
sdc = ["constraints/borage_ppu.shift.sdc"]
vars = { SPEED_GRADE = "g125" }

# The lane of the same grade
[[macro]]
name = "ppu_lane"
lef = "build/g125/ppu_lane/6_abstract/ppu_lane.lef"
gds = "build/g125/ppu_lane/final.gds"
report = "build/signoff/ppu_lane-g125/report.json"
lib = { slow = "build/g125/ppu_lane/6_abstract/ppu_lane_slow.lib", typical = "build/g125/ppu_lane/6_abstract/ppu_lane_typ.lib", fast = "build/g125/ppu_lane/6_abstract/ppu_lane_fast.lib" }

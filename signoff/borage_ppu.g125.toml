# Speed grade g125: clk_core at 8.0 ns (125 MHz)
name = "borage_ppu-g125"
design = "designs/borage_ppu-g125.json"

[files]
synth = "build/g125/borage_ppu/1_synth.v"
def = "build/g125/borage_ppu/final.def"
gds = "build/g125/borage_ppu/final.gds"

# Hand-off views, renewed by make handoff-views
[[rebuilt]]
committed = "views/g125/*.lef"
built = "build/g125/handoff/*.lef"

[[rebuilt]]
committed = "views/g125/*.lib"
built = "build/g125/handoff/*.lib"

[[rebuilt]]
committed = "views/g125/*.sdc"
built = "build/g125/handoff/*.sdc"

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


# Pulse rate of the grade: 26 clk_core cycles a pulse at 8.0 ns
[[goal]]
figure = "bench_pulse_rate_kps"
min = 4700.0

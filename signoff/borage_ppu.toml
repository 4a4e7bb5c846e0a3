# Top level with the four hardened lanes
include = ["signoff/borage_ppu.limits.toml", "signoff/borage_ppu.sources.toml", "signoff/borage_ppu.common.toml"]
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

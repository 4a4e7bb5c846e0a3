# Top level with the four hardened lanes
include = ["signoff/borage_ppu.limits.toml", "signoff/borage_ppu.sources.toml", "signoff/borage_ppu.common.toml",
  "signoff/borage_ppu.$grade.toml"]

# Speed grade: g115 is the release, g125 runs clk_core at 8.0 ns as borage_ppu-g125
[vars]
grade = "g115"

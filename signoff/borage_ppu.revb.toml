# Revision B: the metal-only change of the top on its revision A layout, with the same limits
include = ["signoff/borage_ppu.limits.toml", "signoff/borage_ppu.sources.toml", "signoff/borage_ppu.common.toml",
  "signoff/borage_ppu.revb.$grade.toml"]

# Speed grade: g115 is the release, on the layout of its hold ECO
[vars]
grade = "g115"

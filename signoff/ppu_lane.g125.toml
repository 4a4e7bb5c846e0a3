# Speed grade g125: clk_core at 8.0 ns (125 MHz)
name = "ppu_lane-g125"
design = "designs/ppu_lane-g125.json"

[files]
synth = "build/g125/ppu_lane/1_synth.v"
def = "build/g125/ppu_lane/final.def"
gds = "build/g125/ppu_lane/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ppu_lane.func.sdc"]
vars = { SPEED_GRADE = "g125" }

[[mode]]
name = "shift"
sdc = ["constraints/ppu_lane.shift.sdc"]
vars = { SPEED_GRADE = "g125" }

# Lane pins on clk_core: 60% of the period is the top's
[[timing.port]]
name = ["rst_core_n", "rst_adc_n", "ctl_*", "cfg_*", "tpl_write", "tpl_read", "tpl_addr*", "tpl_wdata*", "evt_ready"]
modes = ["func"]
input_ns = [0.0, 4.8]

[[timing.port]]
name = ["tpl_rdata*", "evt_valid", "evt_key*", "evt_data*", "wm_*", "stat_*"]
modes = ["func"]
output_ns = [0.0, 4.8]


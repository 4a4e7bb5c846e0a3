# Lane partition, hardened once and placed four times
include = ["signoff/ppu_lane.limits.toml", "signoff/ppu_lane.sources.toml", "signoff/ppu_lane.$grade.toml"]

# Speed grade: g115 is the release, g125 runs clk_core at 8.0 ns as ppu_lane-g125
[vars]
grade = "g115"

# The flow builds on the PDK's own technology and cell views, whose via rules (viaTop1Array among
# them) the stock platform's copy lacks, so its DEF reads only against these.
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Only the top's bench instantiates this one, around the lane that it tests in place
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# Port budgets at the lane's pins, derived from the top's floorplan in Timing budgets
[[timing.port]]
name = ["adc_data*"]
modes = ["func"]
input_ns = [0.6, 8.8]
against = "pin"

[[timing.port]]
name = ["adc_ts_mark", "adc_rst_n"]
modes = ["func"]
input_ns = [0.0, 10.0]

# Chains leave through a lock-up latch that opens on the falling edge
[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 22.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 17.3]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["clk_core", "adc_clk", "test_clk"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain ones after the floorplan, and the chains are stitched by location after global placement"

[[allow]]
what = "latch"
names = ["*lockup*"]
reason = "sg13g2_dllrq_1 lock-up latches at each change of clock domain in a chain and at every scan output"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_sample_fifo.write_gray_q", "u_sample_fifo.read_gray_q"]
reason = "Gray pointers of the sample FIFO, into four clk_core stages and two adc_clk stages"

[[crossing]]
scheme = "qualified"
from = ["u_sample_fifo.g_word*"]
reason = "sample FIFO words, read on clk_core only below the synchronized write pointer"

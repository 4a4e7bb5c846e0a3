# Testbench runs in Poppy, one poppy sim call a run; bench-NAME runs one of them

BENCH_OUT ?= $(BUILD)/bench
BENCH_PERIOD_NS ?= $(CORE_PERIOD)
BENCH_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref

BENCH_SRAMS = RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
BENCH_MODELS = $(foreach m,$(BENCH_SRAMS),$(BENCH_KIT)/sg13g2_sram/verilog/$(m).v) \
  $(BENCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(BENCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
BENCH_CELLS = $(BENCH_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(BENCH_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

BENCH_SOURCES = $(shell python3 -c "import json; d = json.load(open('design.json')); \
  print(' '.join(d['files'] + d['bench']['files']))")

BENCH_RUNS = workload rate pileup resets_core resets_port order backpressure registers control random1 random2
LANE_BENCH_RUNS = watermark reset pins
LANE_BENCH_SOURCES = $(shell python3 -c "import json; d = json.load(open('designs/ppu_lane.json')); \
  print(' '.join(d['files'] + d['bench']['files']))")
bench_args_random1 = +test=random +seed=1
bench_args_random2 = +test=random +seed=2
bench_args = $(if $(bench_args_$(1)),$(bench_args_$(1)),+test=$(1))

# RTL has no delays, so the SRAM models' setup and hold checks are left off
POPPY_SIM = poppy sim --timescale 1ns/1ps --top borage_ppu_tb --cache $(BENCH_OUT)/poppy -notimingchecks

.PHONY: bench $(addprefix bench-,$(BENCH_RUNS)) $(addprefix bench-lane-,$(LANE_BENCH_RUNS))
bench: $(addprefix bench-,$(BENCH_RUNS)) bench-lane-pins

$(addprefix bench-,$(BENCH_RUNS)): bench-%:
	@mkdir -p $(BENCH_OUT)
	@$(POPPY_SIM) $(BENCH_MODELS) $(addprefix -v ,$(BENCH_CELLS)) $(BENCH_SOURCES) \
	  $(call bench_args,$*) +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_OUT)/$*.log 2>&1; \
	  last=$$(tail -n 1 $(BENCH_OUT)/$*.log); echo "$*: $$last"; test "$$last" = "BENCH PASS"

# The lane's bench holds the top's bench and the lane at its own pins. Run pins is watermark and
# then reset in one simulation, as sign-off lists it. The top's runs are those above.
$(addprefix bench-lane-,$(LANE_BENCH_RUNS)): bench-lane-%:
	@mkdir -p $(BENCH_OUT)
	@poppy sim --timescale 1ns/1ps --top ppu_lane_bench --cache $(BENCH_OUT)/poppy_lane -notimingchecks \
	  $(BENCH_MODELS) $(addprefix -v ,$(BENCH_CELLS)) $(LANE_BENCH_SOURCES) \
	  +test=$* +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_OUT)/lane_$*.log 2>&1; \
	  last=$$(tail -n 1 $(BENCH_OUT)/lane_$*.log); echo "lane $*: $$last"; test "$$last" = "BENCH PASS"

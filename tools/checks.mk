# Simulator command lines of the scan shift and four-state checks, and the spare-cell check, included
# by the Makefile

SIM = poppy sim
SIM_CELLS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SIM_SRAMS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# Kit models, read where the PDK keeps them
# $(call sim_models,MACROS)
sim_models = $(SIM_CELLS)/sg13g2_udp.v -v $(SIM_CELLS)/sg13g2_stdcell.v \
  $(foreach m,$(1),-v $(SIM_SRAMS)/$(m).v) \
  -v $(SIM_SRAMS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  -v $(SIM_SRAMS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

# $(call sim_run,TOP,FILES,PLUSARGS,LOG,RESULT): one shell command that runs a
# bench, prints its result lines and passes only on exit 0 with RESULT PASS
sim_run = mkdir -p $(dir $(4)); \
  $(SIM) --top $(1) -nospecify $(2) $(3) > $(4) 2>&1; status=$$?; \
  grep -E '^(scan |xprop|FIGURE|$(5))' $(4); \
  grep -q '^$(5) PASS' $(4) && test $$status -eq 0 || \
  { grep -q '^$(5) FAIL' $(4) || echo "$(5) FAIL: the simulator exited with $$status, see $(4)"; exit 1; }

SCAN_CHECK = $(BUILD)/scan_check
SCAN_LANE_NETLIST ?= $(BUILD)/ppu_lane/final.v
SCAN_TOP_NETLIST ?= $(BUILD)/borage_ppu/final.v
SCAN_BENCH = scripts/scan_shift/scan_shift_tb.sv
SCAN_LANE_FILES = $(call sim_models,$(ppu_lane_MACROS)) $(SCAN_BENCH)
SCAN_TOP_FILES = -DLEVEL_TOP $(call sim_models,$(ppu_lane_MACROS) $(borage_ppu_MACROS)) $(SCAN_BENCH)

.PHONY: scan-check scan-check-lane scan-check-top scan-check-selftest
scan-check: scan-check-lane scan-check-top

scan-check-lane: $(SCAN_LANE_NETLIST)
	@lengths=$$(tclsh scripts/scan_shift/lengths.tcl $(BUILD)/ppu_lane/scan_chains.txt) || exit 1; \
	$(call sim_run,scan_shift_tb,$(SCAN_LANE_FILES) $(SCAN_LANE_NETLIST),$$lengths +output_latch,$(SCAN_CHECK)/ppu_lane.log,SCAN SHIFT)

scan-check-top: $(SCAN_LANE_NETLIST) $(SCAN_TOP_NETLIST)
	@lengths=$$(tclsh scripts/scan_shift/lengths.tcl $(BUILD)/ppu_lane/scan_chains.txt $(BUILD)/borage_ppu/scan_chains.txt 4) \
	  || exit 1; \
	$(call sim_run,scan_shift_tb,$(SCAN_TOP_FILES) $(SCAN_LANE_NETLIST) $(SCAN_TOP_NETLIST),$$lengths,$(SCAN_CHECK)/borage_ppu.log,SCAN SHIFT)

# Two broken copies of the lane's netlist. In the first, chains 2 and 5
# swap their heads at cell 10, so both keep their lengths and only the
# pattern shows the fault. In the second, chain 3 closes a loop from cell
# 100 to cell 299 and comes out 200 cells short.
scan-check-selftest: $(SCAN_LANE_NETLIST)
	@lengths=$$(tclsh scripts/scan_shift/lengths.tcl $(BUILD)/ppu_lane/scan_chains.txt) || exit 1; \
	for fault in "crossed 2:10 5:10 2" "loop 3:100 3:300 1"; do \
	  set -- $$fault; \
	  bad=$(SCAN_CHECK)/bad/ppu_lane_$$1; \
	  tclsh scripts/scan_shift/swap_scan_inputs.tcl $(SCAN_LANE_NETLIST) $(BUILD)/ppu_lane/scan_chains.txt $$bad.v $$2 $$3 \
	    || exit 1; \
	  ( $(call sim_run,scan_shift_tb,$(SCAN_LANE_FILES) $$bad.v,$$lengths +output_latch,$$bad.log,SCAN SHIFT) ) \
	    > /dev/null 2>&1 && { echo "scan selftest: the $$1 netlist passed"; exit 1; }; \
	  grep -q "^SCAN SHIFT FAIL: $$4 of 8 chains" $$bad.log \
	    || { echo "scan selftest: the $$1 netlist did not fail $$4 chains"; exit 1; }; \
	  echo "scan selftest: the $$1 netlist fails $$4 of 8 chains, as it must"; \
	done

XPROP = $(BUILD)/xprop
XPROP_LANE_NETLIST ?= $(BUILD)/ppu_lane/final.v
XPROP_TOP_NETLIST ?= $(BUILD)/borage_ppu/final.v
XPROP_LANE_FILES = $(call sim_models,$(ppu_lane_MACROS)) scripts/xprop/xprop_lane_tb.sv
XPROP_TOP_FILES = $(call sim_models,$(ppu_lane_MACROS) $(borage_ppu_MACROS)) scripts/xprop/xprop_top_tb.sv

.PHONY: xprop-check xprop-check-top xprop-check-lane xprop-check-lane-netlist xprop-check-top-netlist xprop-selftest
xprop-check: xprop-check-top xprop-check-lane xprop-check-lane-netlist xprop-check-top-netlist

xprop-check-top:
	@$(call sim_run,xprop_top_tb,$(XPROP_TOP_FILES) $(borage_ppu_RTL),,$(XPROP)/borage_ppu.log,XPROP)

xprop-check-lane:
	@$(call sim_run,xprop_lane_tb,$(XPROP_LANE_FILES) $(ppu_lane_RTL),,$(XPROP)/ppu_lane.log,XPROP)

xprop-check-lane-netlist: $(XPROP_LANE_NETLIST)
	@$(call sim_run,xprop_lane_tb,$(XPROP_LANE_FILES) $(XPROP_LANE_NETLIST),,$(XPROP)/ppu_lane_netlist.log,XPROP)

xprop-check-top-netlist: $(XPROP_LANE_NETLIST) $(XPROP_TOP_NETLIST)
	@$(call sim_run,xprop_top_tb,$(XPROP_TOP_FILES) $(XPROP_LANE_NETLIST) $(XPROP_TOP_NETLIST),,$(XPROP)/borage_ppu_netlist.log,XPROP)

# RTL copies with one reset value left out: the APB response flag at the
# top, and the lane's sample index, which then never becomes known
XPROP_BAD = $(XPROP)/bad
xprop-selftest:
	@tclsh scripts/xprop/drop_reset.tcl rtl/ppu_apb.sv apb_slverr $(XPROP_BAD)/ppu_apb.sv
	@( $(call sim_run,xprop_top_tb,$(XPROP_TOP_FILES) $(filter-out rtl/ppu_apb.sv,$(borage_ppu_RTL)) \
	  $(XPROP_BAD)/ppu_apb.sv,,$(XPROP_BAD)/borage_ppu.log,XPROP) ) > /dev/null 2>&1 \
	  && { echo "xprop selftest: the top passed without the reset of apb_slverr"; exit 1; }; \
	grep -q '^xprop: apb_slverr unknown' $(XPROP_BAD)/borage_ppu.log \
	  || { echo "xprop selftest: apb_slverr was not found unknown"; exit 1; }
	@echo "xprop selftest: without its reset, apb_slverr is found unknown, as it must be"
	@tclsh scripts/xprop/drop_reset.tcl rtl/ppu_baseline.sv index_q $(XPROP_BAD)/ppu_baseline.sv
	@( $(call sim_run,xprop_lane_tb,$(XPROP_LANE_FILES) $(filter-out rtl/ppu_baseline.sv,$(ppu_lane_RTL)) \
	  $(XPROP_BAD)/ppu_baseline.sv,,$(XPROP_BAD)/ppu_lane.log,XPROP) ) > /dev/null 2>&1 \
	  && { echo "xprop selftest: the lane passed without the reset of index_q"; exit 1; }; \
	grep -q '^xprop: stat_index unknown' $(XPROP_BAD)/ppu_lane.log \
	  || { echo "xprop selftest: stat_index was not found unknown"; exit 1; }
	@echo "xprop selftest: without the reset of index_q, stat_index is found unknown, as it must be"

# Spare cells and the revision cells of each level, and a placed lane that
# has lost the spare group nearest the middle of its core
SPARE_LEVELS = ppu_lane borage_ppu
SPARE_FAULT = $(CHECKS)/faults/lane_spares

.PHONY: check-spares check-spare-faults $(addprefix check-spares-,$(SPARE_LEVELS))
checks: check-spares
check-spares: $(addprefix check-spares-,$(SPARE_LEVELS))
$(addprefix check-spares-,$(SPARE_LEVELS)): check-spares-%:
	$(call run_check,spares_$*,scripts/checks/spares.tcl,LEVEL=$* LAYOUT=$(call check_layout,$*))

check-faults: check-spare-faults
check-spare-faults: $(BUILD)/ppu_lane/5_3_place.odb
	@mkdir -p $(CHECKS)/faults
	@env PDK_ROOT=$(PDK_ROOT) FLOW_HOME=$(FLOW_HOME) LAYOUT=$< OUTPUT=$(SPARE_FAULT).odb \
	  $(CHECK_SHELL) $(CASES)/checks_spares/drop_group.tcl > $(SPARE_FAULT).log 2>&1 \
	  || { tail -5 $(SPARE_FAULT).log; exit 1; }
	$(call expect_failure,spares,scripts/checks/spares.tcl,LEVEL=ppu_lane LAYOUT=$(SPARE_FAULT).odb,the nearest complete spare group is)

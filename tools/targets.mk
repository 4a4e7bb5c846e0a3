# The project's own checks, run under the router's shell. Included by the
# Makefile, or run alone with make -f tools/targets.mk.

PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
CHECK_SHELL ?= laypnr -exit -no_splash -threads 4
BUILD ?= build
CHECKS = $(BUILD)/checks
CASES = tests/cases

# $(call check_layout,LEVEL): the routed layout, else the latest stage
check_layout = $(firstword $(wildcard $(BUILD)/$(1)/final.odb $(BUILD)/$(1)/final.def) $(lastword $(sort $(wildcard $(BUILD)/$(1)/[0-9]_*.odb))))

# $(call check_spef,LEVEL[,CORNER]): signoff's extraction at the corner (slow
# by default), for a routed layout only
check_spef = $(if $(filter $(BUILD)/$(1)/final.%,$(call check_layout,$(1))),$(firstword $(wildcard build/signoff/$(1)$(SIGNOFF_SUFFIX)/parasitics/$(or $(2),slow)*.spef)))

# $(call run_check,LOG,SCRIPT,SETTINGS): prints the figures and failures, and
# fails where the check fails or cannot run
define run_check
@mkdir -p $(CHECKS)
@env PDK_ROOT=$(PDK_ROOT) FLOW_HOME=$(FLOW_HOME) $(3) $(CHECK_SHELL) $(2) > $(CHECKS)/$(1).log 2>&1; \
  status=$$?; \
  grep -E '^(FIGURE|FAIL) ' $(CHECKS)/$(1).log; \
  if [ $$status -ne 0 ]; then echo "$(1): FAIL, see $(CHECKS)/$(1).log"; exit 1; fi; \
  echo "$(1): PASS"
endef

# $(call expect_failure,LOG,SCRIPT,SETTINGS,MESSAGE): the check must fail on
# a bad input, with this message
define expect_failure
@mkdir -p $(CHECKS)/faults
@! env PDK_ROOT=$(PDK_ROOT) FLOW_HOME=$(FLOW_HOME) $(3) $(CHECK_SHELL) $(2) > $(CHECKS)/faults/$(1).log 2>&1 \
  || { echo "$(1): the bad input passed"; exit 1; }
@grep -q '^FAIL $(4)' $(CHECKS)/faults/$(1).log \
  || { echo "$(1): failed without 'FAIL $(4)', see $(CHECKS)/faults/$(1).log"; exit 1; }
@echo "$(1): failed as it must"
endef

CHECK_LEVELS = ppu_lane borage_ppu
FLAT_RUNS = func-slow func-fast shift-slow shift-fast
CHAIN_RUNS = $(foreach level,$(CHECK_LEVELS),$(level)-slow $(level)-fast)

.PHONY: checks check-flat-timing check-insertion check-port-clocks check-offsets check-hold-buffers \
  check-outline check-ir-drop check-chain-clocks check-lane-clocks check-lane-insertion check-lane-port-clocks check-faults

checks: check-flat-timing check-insertion check-port-clocks check-offsets check-hold-buffers check-outline check-ir-drop \
  check-chain-clocks

# Both levels flat
check-flat-timing: $(addprefix check-flat-timing-,$(FLAT_RUNS))
check-flat-timing-%:
	$(call run_check,flat_timing_$*,scripts/checks/flat_timing.tcl,MODE=$(word 1,$(subst -, ,$*)) CORNER=$(word 2,$(subst -, ,$*)))

check-insertion:
	$(call run_check,insertion,scripts/checks/insertion.tcl,SCOPE=flat)

check-port-clocks:
	$(call run_check,port_clocks,scripts/checks/port_clocks.tcl,SCOPE=flat)

# Each level alone
check-offsets: $(addprefix check-offsets-,$(CHECK_LEVELS))
check-offsets-%:
	$(call run_check,offsets_$*,scripts/checks/offsets.tcl,LEVEL=$* LAYOUT=$(call check_layout,$*) SPEF=$(call check_spef,$*))

check-hold-buffers: $(addprefix check-hold-buffers-,$(CHECK_LEVELS))
check-hold-buffers-%:
	$(call run_check,hold_buffers_$*,scripts/checks/hold_buffers.tcl,LEVEL=$* LAYOUT=$(call check_layout,$*))

# Scan chains in mode shift, each level at the slow and fast corners
check-chain-clocks: $(addprefix check-chain-clocks-,$(CHAIN_RUNS))
check-chain-clocks-%:
	$(call run_check,chain_clocks_$*,scripts/checks/chain_clocks.tcl,LEVEL=$(word 1,$(subst -, ,$*)) \
	  CORNER=$(word 2,$(subst -, ,$*)) LAYOUT=$(call check_layout,$(word 1,$(subst -, ,$*))) \
	  SPEF=$(call check_spef,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*))))

# The lane's run leaves its power for the top's, so it goes first.
check-ir-drop: $(addprefix check-ir-drop-,$(CHECK_LEVELS))
check-ir-drop-%:
	$(call run_check,ir_drop_$*,scripts/checks/ir_drop.tcl,LEVEL=$* LAYOUT=$(call check_layout,$*))

check-outline: check-outline-ppu_lane check-outline-borage_ppu
check-outline-ppu_lane:
	$(call run_check,outline_ppu_lane,scripts/checks/outline.tcl,LEVEL=ppu_lane LAYOUT=$(BUILD)/ppu_lane/2_floorplan.odb)
check-outline-borage_ppu:
	$(call run_check,outline_borage_ppu,scripts/checks/outline.tcl,LEVEL=borage_ppu LAYOUT=$(call check_layout,borage_ppu))

# The lane's clocks alone, before the top has its trunk
check-lane-clocks: check-lane-insertion check-lane-port-clocks
check-lane-insertion:
	$(call run_check,insertion_ppu_lane,scripts/checks/insertion.tcl,SCOPE=level LEVEL=ppu_lane LAYOUT=$(call check_layout,ppu_lane))
check-lane-port-clocks:
	$(call run_check,port_clocks_ppu_lane,scripts/checks/port_clocks.tcl,SCOPE=level LEVEL=ppu_lane LAYOUT=$(call check_layout,ppu_lane))

# Bad inputs
FLAT_CASE = $(CASES)/checks_flat_timing
CLOCK_CASE = SCOPE=level LEVEL=ppu_lane LAYOUT=$(CASES)/checks_clocks/lane.def SDC=$(CASES)/checks_clocks/clocks.sdc

# Two of them need the placed lane and one the routed lane, which the
# Makefile builds.
check-faults: $(BUILD)/ppu_lane/5_3_place.odb $(BUILD)/ppu_lane/final.odb
	$(call expect_failure,flat_timing,scripts/checks/flat_timing.tcl,TOP_NETLIST=$(FLAT_CASE)/top.v LANE_NETLIST=$(FLAT_CASE)/lane.v \
	  TOP_SPEF=$(FLAT_CASE)/top.spef LANE_SPEF=$(FLAT_CASE)/lane.spef TOP_SDC=$(FLAT_CASE)/top.sdc LANE_SDC=$(FLAT_CASE)/lane.sdc \
	  REPORTS=$(CHECKS)/faults/flat_timing,setup slack)
	$(call expect_failure,insertion,scripts/checks/insertion.tcl,$(CLOCK_CASE),clk_core insertion)
	$(call expect_failure,port_clocks,scripts/checks/port_clocks.tcl,$(CLOCK_CASE),adc port registers spread)
	$(call expect_failure,offsets,scripts/checks/offsets.tcl,$(CLOCK_CASE) LISTING=$(CHECKS)/faults/offsets.txt,clk_core at late/CLK)
	$(call expect_failure,hold_buffers,scripts/checks/hold_buffers.tcl,LEVEL=ppu_lane LAYOUT=$(CASES)/checks_hold_buffers/lane.def \
	  HOLD_LIST=$(CASES)/checks_hold_buffers/hold_cells.txt,hold buffers take)
	$(call expect_failure,outline_lane,scripts/checks/outline.tcl,LEVEL=ppu_lane LAYOUT=$(CASES)/checks_outline/lane.def,the lane starts at)
	$(call expect_failure,outline_top,scripts/checks/outline.tcl,LEVEL=borage_ppu LAYOUT=$(CASES)/checks_outline/top.def \
	  LANE_LEF=$(CASES)/checks_outline/ppu_lane.lef,the channel between u_lane1 and u_lane2)
	$(call expect_failure,insertion_no_tree,scripts/checks/insertion.tcl,SCOPE=level LEVEL=ppu_lane LAYOUT=$(BUILD)/ppu_lane/5_3_place.odb,clk_core has no clock tree)
	@env PDK_ROOT=$(PDK_ROOT) FLOW_HOME=$(FLOW_HOME) OUTPUT=$(CHECKS)/faults/lane_tree.odb \
	  $(CHECK_SHELL) $(CASES)/checks_ir_drop/tree.tcl > $(CHECKS)/faults/lane_tree.log 2>&1
	$(call expect_failure,ir_drop,scripts/checks/ir_drop.tcl,LEVEL=ppu_lane LAYOUT=$(CHECKS)/faults/lane_tree.odb \
	  POWER_TABLE=$(CASES)/checks_ir_drop/instances.tsv RESULTS=$(CHECKS)/faults/ir_drop,VDD drops)
	@env PDK_ROOT=$(PDK_ROOT) FLOW_HOME=$(FLOW_HOME) OUTPUT=$(CHECKS)/faults/lane_late.odb \
	  $(CHECK_SHELL) $(CASES)/checks_chain_clocks/late_flop.tcl > $(CHECKS)/faults/lane_late.log 2>&1
	$(call expect_failure,chain_clocks,scripts/checks/chain_clocks.tcl,LEVEL=ppu_lane CORNER=slow \
	  LAYOUT=$(CHECKS)/faults/lane_late.odb,chain 3 flop 100 is clocked)

# Revision B of the top (make revb-checks, after its sign-off run): both
# levels flat at each mode and corner, insertion and the top's scan chain
# clocks on revision B's sign-off extraction, the top's hold buffers and
# spare cells on its layout, and the scan shift through its netlist. Logs
# are named revb_*.
REVB_SIGNOFF = build/signoff/borage_ppu-revb$(SIGNOFF_SUFFIX)
REVB_LAYOUT = $(BUILD)/borage_ppu/10_revb.odb
revb_spef = $(firstword $(wildcard $(REVB_SIGNOFF)/parasitics/$(1)*.spef) $(REVB_SIGNOFF)/parasitics/$(1).spef)

.PHONY: revb-checks
revb-checks: $(addprefix revb-check-flat-timing-,$(FLAT_RUNS)) revb-check-insertion revb-check-hold-buffers \
  $(addprefix revb-check-chain-clocks-,slow fast) revb-check-spares
	$(MAKE) scan-check-top SCAN_TOP_NETLIST=$(REVB_SIGNOFF)/layout/final.v SCAN_CHECK=$(BUILD)/scan_check_revb

revb-check-flat-timing-%:
	$(call run_check,revb_flat_timing_$*,scripts/checks/flat_timing.tcl,MODE=$(word 1,$(subst -, ,$*)) \
	  CORNER=$(word 2,$(subst -, ,$*)) TOP_NETLIST=$(REVB_SIGNOFF)/layout/final.v \
	  TOP_SPEF=$(call revb_spef,$(word 2,$(subst -, ,$*))) REPORTS=$(CHECKS)/revb_flat_timing)

revb-check-insertion:
	$(call run_check,revb_insertion,scripts/checks/insertion.tcl,SCOPE=flat TOP_NETLIST=$(REVB_SIGNOFF)/layout/final.v \
	  TOP_SPEF=$(call revb_spef,slow))

revb-check-hold-buffers:
	$(call run_check,revb_hold_buffers,scripts/checks/hold_buffers.tcl,LEVEL=borage_ppu LAYOUT=$(REVB_LAYOUT))

revb-check-chain-clocks-%:
	$(call run_check,revb_chain_clocks_$*,scripts/checks/chain_clocks.tcl,LEVEL=borage_ppu CORNER=$* \
	  LAYOUT=$(REVB_LAYOUT) SPEF=$(call revb_spef,$*))

revb-check-spares:
	$(call run_check,revb_spares,scripts/checks/spares.tcl,LEVEL=borage_ppu LAYOUT=$(REVB_LAYOUT))

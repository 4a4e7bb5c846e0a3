# Tool command lines, included by the top-level Makefile

SYNTH_THREADS ?= 8
PNR_THREADS ?= 8

SYNTH = gatesyn
PNR = laypnr -exit -no_splash -threads $(PNR_THREADS)
IMAGE = openroad -exit -no_splash -threads 4
EQUIV = eqcheck

# $(call synthesize,LEVEL[,FOLDER,RTL]): the level's RTL into build/LEVEL,
# or other RTL, such as an ECO's patched copy, into another folder
define synthesize
env LEVEL=$(1) LEVEL_DIR=$(or $(2),$(BUILD)/$(1)) SYNTH_THREADS=$(SYNTH_THREADS) PARAMETERS="$($(1)_PARAMETERS)" \
  CELL_LIB=$(CELL_LIB) \
  RTL_FILES="$(or $(3),$($(1)_RTL))" SDC=$($(1)_SDC) BLACK_BOXES="$($(1)_BLOCKS)" \
  MACRO_LIBS="$(call macro_views,$(1),lib)" MACRO_LEFS="$(call macro_views,$(1),lef)" \
  $(SYNTH) tools/synth.tcl > $(or $(2),$(BUILD)/$(1))/1_synth.log 2>&1 || { tail -20 $(or $(2),$(BUILD)/$(1))/1_synth.log; exit 1; }
endef

# $(call stage,LEVEL,SCRIPT,INPUT,NAME[,MORE_ENV])
define stage
env LEVEL=$(1) LEVEL_DIR=$(BUILD)/$(1) MACROS="$($(1)_MACROS)" BLOCKS="$($(1)_BLOCKS)" \
  SDC=$($(1)_SDC) FLOW_HOME=$(FLOW_HOME) PNR_OPTIONS=tools/pnr_options.tcl $(if $(3),STAGE_IN=$(3)) $(5) \
  $(PNR) $(2) > $(BUILD)/$(1)/$(4).log 2>&1 || { tail -20 $(BUILD)/$(1)/$(4).log; exit 1; }
endef

# $(call image,LEVEL,DEF,PNG[,MORE_ENV])
define image
env QT_QPA_PLATFORM=offscreen LEVEL=$(1) LEVEL_DIR=$(BUILD)/$(1) MACROS="$($(1)_MACROS)" BLOCKS="$($(1)_BLOCKS)" \
  DEF=$(2) IMAGE=$(3) $(4) $(IMAGE) flow/image.tcl > $(BUILD)/$(1)/image.log 2>&1 || { tail -20 $(BUILD)/$(1)/image.log; exit 1; }
endef

# $(call constraints_matched,LOG) fails where the constraints that a stage read
# named an object that does not exist, or a port of the other direction
define constraints_matched
! grep -E '^\[WARNING STA-[0-9]+\] .*(not found|does nothing|is left out)' $(1) || { echo "$(1): a constraint matches nothing"; exit 1; }
endef

# $(call equivalence,LEVEL,NETLIST[,FOLDER,RTL,STAGES]) proves a placed or
# routed netlist equal to the level's RTL, or to other RTL such as a patched
# copy, with the inner stages of the synthesis that made the netlist's cells.
# It works in build/FOLDER/equiv (FOLDER defaults to the level).
# The checker refuses paths through a link and inputs in its own folder, so it
# runs in the real build folder with its inputs one folder below. Scan
# outputs come off both designs, since the chains are the flow's, and
# scan_en is held low.
EQUIV_CELLS = $(CELL_LIB)
equiv_dir = $(realpath $(BUILD))/$(or $(3),$(1))/equiv

# An awk program that turns an output of the netlist's top module into a wire
drop_port = NR == 1 { header = 1 } \
  header && $$1 == port "," { next } \
  header && $$1 == port ");" { sub(/,$$/, ");", previous); print previous; held = 0; header = 0; next } \
  header { if (held) print previous; previous = $$0; held = 1; if ($$0 ~ /\);$$/) { print previous; held = 0; header = 0 } next } \
  $$1 == "output" && $$NF == port ";" { sub(/output/, "wire") } \
  { print }

define equivalence
rm -rf $(call equiv_dir,$(1),,$(3)) && mkdir -p $(call equiv_dir,$(1),,$(3))/in
$(SYNTH) ref --top $(1) $(foreach lib,$(EQUIV_CELLS) $(call macro_views,$(1),lib),--lib $(lib)) \
  $(foreach parameter,$($(1)_PARAMETERS),-G $(parameter)) --remove-port scan_out \
  --findings $(call equiv_dir,$(1),,$(3))/in/ref.findings -o $(call equiv_dir,$(1),,$(3))/in/ref.v $(or $(4),$($(1)_RTL)) \
  > $(call equiv_dir,$(1),,$(3))/ref.log 2>&1 || { tail -5 $(call equiv_dir,$(1),,$(3))/ref.log; exit 1; }
awk -v port=scan_out '$(drop_port)' $(2) > $(call equiv_dir,$(1),,$(3))/in/net.v
cp -r $(or $(5),$(BUILD)/$(1)/synth_stages) $(call equiv_dir,$(1),,$(3))/in/st
{ echo "input_paths:"; \
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
  echo "verilog_design1_top: '$(1)'"; \
  echo "verilog_design2_top: '$(1)'"; \
  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(EQUIV_CELLS) $(call macro_views,$(1),lib),'$(abspath $(lib))'))]"; \
  echo "mode: replace"; \
  echo "golden_x: dont_care"; \
  echo "coarse_cells: true"; \
  echo "clock: [$(subst $(eval) ,$(comma) ,$(foreach clock,$($(1)_CLOCKS),'$(clock)'))]"; \
  echo "control_rule: off"; \
  echo "constants: {scan_en: 0}"; \
  echo "hints: ['in/st']"; \
  echo "threads: $(SYNTH_THREADS)"; \
  echo "budget_wall_s: 1800"; \
  echo "report_json: 'report.json'"; } > $(call equiv_dir,$(1),,$(3))/job.yaml
cd $(call equiv_dir,$(1),,$(3)) && $(EQUIV) --config job.yaml > eqcheck.log 2>&1 || { tail -5 eqcheck.log; exit 1; }
@tail -1 $(call equiv_dir,$(1),,$(3))/eqcheck.log
endef
comma := ,

# Revision B's tap nets in the layout that it starts from (at the release
# grade the ECO's, so build that from the current routed top first, or set
# TAPS_START=$(TOP)/final): each candidate with its proof, then the
# slow-corner setup slack through it. flow/revision_b.py's READ table is
# chosen from these lists.
TAPS = $(BUILD)/revision_b_taps
TAPS_START ?= $(REVB_START)
.PHONY: revision-b-taps
revision-b-taps:
	@mkdir -p $(TAPS)
	python3 scripts/revision_b_taps.py $(TAPS_START).v --pins $(abspath $(TAPS))/pins.txt > $(TAPS)/taps.txt
	$(call stage,borage_ppu,scripts/revision_b_slack.tcl,$(TAPS_START).odb,revision_b_slack,SPEF=$(TAPS_START).spef \
	  PINS=$(abspath $(TAPS))/pins.txt OUTPUT_DIR=$(abspath $(TAPS)))
	@grep '^SLACK' $(TOP)/revision_b_slack.log

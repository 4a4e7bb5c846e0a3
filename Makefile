# Borage-PPU build
#
# Each level's stages write build/LEVEL/N_stage.odb and .def. A stage reruns
# when the content of its scripts, settings, constraints or RTL changes, or
# when the stage before it was rebuilt.

SHELL := /bin/bash
.DELETE_ON_ERROR:

PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT
MAC_COLUMNS ?= 4

KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
# Speed grade
# GRADE=g125 builds the 125 MHz grade in build/g125 and signs it off as
# LEVEL-g125. The release grade, g115, builds in build. Constraints and
# checks read the grade from the environment.
GRADE ?= g115
BUILD = $(if $(filter g115,$(GRADE)),build,build/$(GRADE))
SIGNOFF_SUFFIX = $(if $(filter g115,$(GRADE)),,-$(GRADE))
export SPEED_GRADE = $(GRADE)
export BUILD_DIR = $(BUILD)
export SIGNOFF_SUFFIX
CORE_PERIOD = $(if $(filter g125,$(GRADE)),8.0,8.696)

LANE = $(BUILD)/ppu_lane
TOP = $(BUILD)/borage_ppu

# Levels
ppu_lane_RTL ?= $(filter-out rtl/borage_ppu.sv,$(sort $(wildcard rtl/*_pkg.sv)) $(filter-out %_pkg.sv,$(wildcard rtl/*.sv)))
ppu_lane_SDC ?= constraints/ppu_lane.func.sdc
ppu_lane_MACROS = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist
ppu_lane_BLOCKS =
ppu_lane_KIND = lane
ppu_lane_PARAMETERS = MAC_COLUMNS=$(MAC_COLUMNS)
ppu_lane_CLOCKS = clk_core adc_clk test_clk
ppu_lane_ROUTED = 7_3_route_repair

borage_ppu_RTL ?= $(sort $(wildcard rtl/*_pkg.sv)) $(filter-out %_pkg.sv,$(wildcard rtl/*.sv))
borage_ppu_SDC ?= constraints/borage_ppu.func.sdc
borage_ppu_MACROS = RM_IHPSG13_2P_512x32_c2_bm_bist
borage_ppu_BLOCKS = ppu_lane
borage_ppu_KIND = top
borage_ppu_PARAMETERS =
borage_ppu_CLOCKS = clk_core adc_clk ro_clk pclk test_clk
borage_ppu_TRUNK = flow/top_trunk.tcl flow/core_taps.tcl
borage_ppu_ROUTED = 7_3_route_repair

# Cell and SRAM Liberty as sign-off reads them: the platform's, where it has
# a view, else the kit's
PLATFORM_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
CELL_LIB = $(PLATFORM_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib
sram_lib = $(firstword $(wildcard $(PLATFORM_LIB)/$(1)_slow_1p08V_125C.lib) $(KIT)/sg13g2_sram/lib/$(1)_slow_1p08V_125C.lib)

# $(call macro_views,LEVEL,lib|lef): the SRAMs' slow views, then the blocks'
macro_views = $(if $(filter lib,$(2)),$(foreach m,$($(1)_MACROS),$(call sram_lib,$(m))) \
  $(foreach b,$($(1)_BLOCKS),$(BUILD)/$(b)/6_abstract/$(b)_slow.lib),$(foreach m,$($(1)_MACROS),$(KIT)/sg13g2_sram/lef/$(m).lef) \
  $(foreach b,$($(1)_BLOCKS),$(BUILD)/$(b)/6_abstract/$(b).lef))

.DEFAULT_GOAL := all

include tools/tools.mk
include $(filter-out tools/tools.mk,$(wildcard tools/*.mk))
-include model/murphi/model.mk
include flow/handoff.mk

.PHONY: all lane lane-gpl lane-abstract lane-equiv lane-final lane-final-equiv top top-equiv top-final top-final-equiv early clean-lane clean-top FORCE
all: lane top

lane: $(LANE)/5_3_place.odb $(LANE)/5_3_place.png lane-abstract
lane-abstract: $(LANE)/6_abstract/ppu_lane.lef $(foreach c,slow typ fast,$(LANE)/6_abstract/ppu_lane_$(c).lib)
top: $(TOP)/5_3_place.odb $(TOP)/5_3_place.png

# Pictures of the placed and the routed top for the documents, small enough to commit
doc/images/borage_ppu_placed.png: $(TOP)/5_3_place.odb flow/image.tcl
	@mkdir -p $(@D)
	$(call image,borage_ppu,$(TOP)/5_3_place.def,$@,IMAGE_WIDTH=420)
doc/images/borage_ppu_routed.png: $(TOP)/final.odb flow/image.tcl
	@mkdir -p $(@D)
	$(call image,borage_ppu,$(TOP)/final.def,$@,IMAGE_WIDTH=420)

# Routed levels with their GDS
lane-final: $(addprefix $(LANE)/final.,odb def v gds) lane-abstract
top-final: $(addprefix $(TOP)/final.,odb def v gds)

# CI: the lane through global placement, with its chains stitched
lane-gpl: $(LANE)/5_2_scan_stitch.odb

# Equivalence of the stitched netlist with the RTL
lane-equiv: $(LANE)/5_2_scan_stitch.odb
	$(call equivalence,ppu_lane,$(LANE)/5_2_scan_stitch.v)
top-equiv: $(TOP)/5_2_scan_stitch.odb
	$(call equivalence,borage_ppu,$(TOP)/5_2_scan_stitch.v)

# Equivalence of the routed netlists with the RTL
lane-final-equiv: $(LANE)/final.odb
	$(call equivalence,ppu_lane,$(LANE)/final.v)
top-final-equiv: $(TOP)/final.odb
	$(call equivalence,borage_ppu,$(TOP)/final.v)

# Clock arrival at the registers of each of the top's clock taps, in the tree
# stage's estimate and on the routed wires, side by side
.PHONY: tap-arrivals
tap-arrivals: $(TOP)/6_cts.odb $(TOP)/final.odb
	$(call stage,borage_ppu,scripts/tap_arrivals.tcl,$(TOP)/6_cts.odb,tap_arrivals_cts)
	$(call stage,borage_ppu,scripts/tap_arrivals.tcl,$(TOP)/final.odb,tap_arrivals_routed,SPEF=$(TOP)/final.spef)
	@paste <(grep '^TAP' $(TOP)/tap_arrivals_cts.log) <(grep '^TAP' $(TOP)/tap_arrivals_routed.log)

# Placed DEFs for the early sign-off run
early: $(LANE)/5_3_place.def $(TOP)/5_3_place.def

# Content sums
# A sum file is rewritten only when the content of its inputs changes, so
# that make sees a new date only then. $(call sums,,INPUTS,SECTIONS,SETTINGS)
# also takes the named sections of a settings file, whose section headers
# are the comment lines of one or two words.
define sums
	@mkdir -p $(@D)
	@{ sha256sum $(2); echo "MAC_COLUMNS=$(MAC_COLUMNS)"; \
	   $(if $(4),awk -v want='$(3)' '/^# [A-Z][a-z]*( [a-z]+)?$$/{on = index(want, substr($$0, 3)) > 0} on' $(4);) } > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@
endef

# $(call level_rules,LEVEL)
define level_rules
$(1)_DIR = $(BUILD)/$(1)
$(1)_COMMON = flow/open.tcl flow/outline.tcl $$($(1)_SDC)
$(1)_MODE_SDCS = constraints/$(1).func.sdc constraints/$(1).shift.sdc

$(BUILD)/$(1)/sums/synth.sum: FORCE
	$$(call sums,,$$($(1)_RTL) $$($(1)_SDC) tools/synth.tcl)
$(BUILD)/$(1)/sums/floorplan.sum: FORCE
	$$(call sums,,$$($(1)_COMMON) flow/$$($(1)_KIND)_floorplan.tcl,Floorplan Pins,flow/$(1).tcl)
$(BUILD)/$(1)/sums/scan.sum: FORCE
	$$(call sums,,$$($(1)_COMMON) flow/scan_swap.tcl,Scan,flow/$(1).tcl)
$(BUILD)/$(1)/sums/pdn.sum: FORCE
	$$(call sums,,$$($(1)_COMMON) flow/$$($(1)_KIND)_pdn.tcl,Power grid,flow/$(1).tcl)
$(BUILD)/$(1)/sums/global_place.sum: FORCE
	$$(call sums,,$$($(1)_COMMON) flow/global_place.tcl,Placement Routing,flow/$(1).tcl)
$(BUILD)/$(1)/sums/scan_stitch.sum: FORCE
	$$(call sums,,$$($(1)_COMMON) flow/scan_stitch.tcl flow/core_taps.tcl flow/checks.tcl,Scan,flow/$(1).tcl)
$(BUILD)/$(1)/sums/place.sum: FORCE
	$$(call sums,,$$($(1)_COMMON) flow/place.tcl flow/spares.tcl flow/revision_cells.tcl flow/checks.tcl,Placement Routing,flow/$(1).tcl)

$(BUILD)/$(1)/1_synth.v: $(BUILD)/$(1)/sums/synth.sum $$(call macro_views,$(1),lib) $$(call macro_views,$(1),lef)
	$$(call synthesize,$(1))
	@cat $(BUILD)/$(1)/synth_stats.txt

$(BUILD)/$(1)/2_floorplan.odb: $(BUILD)/$(1)/1_synth.v $(BUILD)/$(1)/sums/floorplan.sum
	$$(call stage,$(1),flow/$$($(1)_KIND)_floorplan.tcl,,2_floorplan)
	@cat $(BUILD)/$(1)/floorplan_report.txt

$(BUILD)/$(1)/3_scan.odb: $(BUILD)/$(1)/2_floorplan.odb $(BUILD)/$(1)/sums/scan.sum
	$$(call stage,$(1),flow/scan_swap.tcl,$$<,3_scan)

$(BUILD)/$(1)/4_pdn.odb: $(BUILD)/$(1)/3_scan.odb $(BUILD)/$(1)/sums/pdn.sum
	$$(call stage,$(1),flow/$$($(1)_KIND)_pdn.tcl,$$<,4_pdn)

$(BUILD)/$(1)/5_1_global_place.odb: $(BUILD)/$(1)/4_pdn.odb $(BUILD)/$(1)/sums/global_place.sum
	$$(call stage,$(1),flow/global_place.tcl,$$<,5_1_global_place)

$(BUILD)/$(1)/5_2_scan_stitch.odb: $(BUILD)/$(1)/5_1_global_place.odb $(BUILD)/$(1)/sums/scan_stitch.sum
	$$(call stage,$(1),flow/scan_stitch.tcl,$$<,5_2_scan_stitch)
	@$$(call constraints_matched,$(BUILD)/$(1)/5_2_scan_stitch.log)

$(BUILD)/$(1)/5_3_place.odb: $(BUILD)/$(1)/5_2_scan_stitch.odb $(BUILD)/$(1)/sums/place.sum
	$$(call stage,$(1),flow/place.tcl,$$<,5_3_place)
	@cat $(BUILD)/$(1)/place_report.txt

$(BUILD)/$(1)/sums/clock_tree.sum: FORCE
	$$(call sums,,$$($(1)_COMMON) $$($(1)_MODE_SDCS) flow/clock_tree.tcl flow/scan_late.tcl flow/report.tcl tools/pnr_options.tcl $$($(1)_TRUNK),Clock tree Scan,flow/$(1).tcl)
$(BUILD)/$(1)/sums/global_route.sum: FORCE
	$$(call sums,,$$($(1)_COMMON) $$($(1)_MODE_SDCS) flow/global_route.tcl flow/report.tcl,Clock tree Routing Global route,flow/$(1).tcl)
$(BUILD)/$(1)/sums/route.sum: FORCE
	$$(call sums,,$$($(1)_COMMON) flow/detail_route.tcl,Routing,flow/$(1).tcl)
$(BUILD)/$(1)/sums/route_repair.sum: FORCE
	$$(call sums,,$$($(1)_COMMON) $$($(1)_MODE_SDCS) flow/route_repair.tcl flow/scan_late.tcl flow/report.tcl flow/parasitics.tcl,Routing Global route Scan Route repair,flow/$(1).tcl)
$(BUILD)/$(1)/sums/finish.sum: FORCE
	$$(call sums,,$$($(1)_COMMON) $$($(1)_MODE_SDCS) flow/finish.tcl flow/report.tcl flow/parasitics.tcl,Finish,flow/$(1).tcl)

# Clock tree and repair at both corners, with the blocks' views of every corner
$(BUILD)/$(1)/6_cts.odb: $(BUILD)/$(1)/5_3_place.odb $(BUILD)/$(1)/sums/clock_tree.sum \
  $$(foreach b,$$($(1)_BLOCKS),$$(foreach c,slow typ fast,$(BUILD)/$$(b)/6_abstract/$$(b)_$$(c).lib))
	$$(call stage,$(1),flow/clock_tree.tcl,$$<,6_cts,MODES=func)
	@cat $(BUILD)/$(1)/6_cts_report.txt

$(BUILD)/$(1)/7_1_global_route.odb: $(BUILD)/$(1)/6_cts.odb $(BUILD)/$(1)/sums/global_route.sum
	$$(call stage,$(1),flow/global_route.tcl,$$<,7_1_global_route,MODES="func shift")
	@cat $(BUILD)/$(1)/7_1_global_route_report.txt

$(BUILD)/$(1)/7_2_route.odb: $(BUILD)/$(1)/7_1_global_route.odb $(BUILD)/$(1)/sums/route.sum
	$$(call stage,$(1),flow/detail_route.tcl,$$<,7_2_route)

$(BUILD)/$(1)/7_3_route_repair.odb: $(BUILD)/$(1)/7_2_route.odb $(BUILD)/$(1)/sums/route_repair.sum
	$$(call stage,$(1),flow/route_repair.tcl,$$<,7_3_route_repair,MODES="func shift")
	@cat $(BUILD)/$(1)/7_3_route_repair_report.txt

$(BUILD)/$(1)/final.odb: $(BUILD)/$(1)/$$($(1)_ROUTED).odb $(BUILD)/$(1)/sums/finish.sum
	$$(call stage,$(1),flow/finish.tcl,$$<,8_final,MODES="func shift")
	@cat $(BUILD)/$(1)/8_final_report.txt

$(BUILD)/$(1)/final.def $(BUILD)/$(1)/final.v $(BUILD)/$(1)/final.spef: $(BUILD)/$(1)/final.odb ;

$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/final.def flow/gds.py $$(call macro_views,$(1),lef) $$(foreach b,$$($(1)_BLOCKS),$(BUILD)/$$(b)/final.gds)
	$$(call stream,$(1))

$(BUILD)/$(1)/%.def: $(BUILD)/$(1)/%.odb ;

$(BUILD)/$(1)/5_3_place.png: $(BUILD)/$(1)/5_3_place.odb flow/image.tcl
	$$(call image,$(1),$(BUILD)/$(1)/5_3_place.def,$$@)

clean-$$($(1)_KIND):
	rm -rf $(BUILD)/$(1)/sums $(BUILD)/$(1)/[0-9]_* $(BUILD)/$(1)/final.* $(BUILD)/$(1)/*.log $(BUILD)/$(1)/*.txt $(BUILD)/$(1)/*.rpt $(BUILD)/$(1)/*.png \
	  $(BUILD)/$(1)/synth_stages
endef

$(eval $(call level_rules,ppu_lane))
$(eval $(call level_rules,borage_ppu))

# GDS
# The routed DEF is streamed with every cell's layout merged in: the kit's
# cells and SRAMs, and at the top the lane's own GDS.
KLAYOUT = klayout -b
LAYER_MAP = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map
define stream
$(KLAYOUT) -r flow/gds.py -rd design=$(BUILD)/$(1)/final.def -rd layer_map=$(LAYER_MAP) -rd output=$@ \
  -rd lefs="$(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef $(call macro_views,$(1),lef)" \
  -rd layouts="$(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(foreach m,$($(1)_MACROS),$(KIT)/sg13g2_sram/gds/$(m).gds) \
    $(foreach b,$($(1)_BLOCKS),$(BUILD)/$(b)/final.gds)" > $(BUILD)/$(1)/final_gds.log 2>&1 || { tail -5 $(BUILD)/$(1)/final_gds.log; exit 1; }
@tail -1 $(BUILD)/$(1)/final_gds.log
endef

# Lane views
# Each corner is written in a session of its own from the routed lane, with
# constraints that leave out the slow library's driving cells.
$(LANE)/6_abstract/ppu_lane.view.sdc: $(ppu_lane_SDC)
	@mkdir -p $(@D)
	grep -v '^ *set_driving_cell' $< > $@

# The views follow the routed lane's content, not its date, so that a
# finish stage that writes the same layout again leaves the top alone.
$(LANE)/sums/views.sum: $(LANE)/final.odb $(LANE)/6_abstract/ppu_lane.view.sdc FORCE
	$(call sums,,$(LANE)/final.def $(LANE)/final.spef $(LANE)/6_abstract/ppu_lane.view.sdc flow/abstract.tcl \
	  flow/parasitics.tcl flow/views.tcl)

$(LANE)/6_abstract/ppu_lane_%.lib: $(LANE)/sums/views.sum
	$(call stage,ppu_lane,flow/abstract.tcl,$(LANE)/final.odb,6_abstract_$*,CORNER=$* SDC=$(LANE)/6_abstract/ppu_lane.view.sdc)

$(LANE)/6_abstract/ppu_lane.lef: $(LANE)/6_abstract/ppu_lane_slow.lib ;

# Sign-off
# Every level is rebuilt from its RTL to GDS, then each is judged, the lane
# first, and the project's own checks run on the results. At the release
# grade the ECO of eco/borage_ppu.eco is then built on the routed top, on the
# top's sign-off extraction, and judged whole as borage_ppu-eco. Revision B
# is then built on the release grade's ECO layout (the faster grade's routed
# top), judged whole as borage_ppu-revb, and given the own checks that apply
# to a metal-only change of the top (revb-checks). The top's routed
# netlists (revision A, the ECO's and revision B's) are each proved equal to
# their RTL, since sign-off's rtl check rests the APB registers listed as
# retimed on that proof. The flat own checks judge
# the release grade's ECO layout, that grade's revision A. Every step
# runs even when an earlier one fails, and the target fails if any did.
.PHONY: signoff
# SIGNOFF_FLAGS=--release applies the release bars in every run.
SIGNOFF_FLAGS ?=
signoff:
	$(MAKE) clean-lane clean-top
	@rm -f $(BUILD)/signoff.failed
	$(MAKE) lane-final top-final handoff || echo build >> $(BUILD)/signoff.failed
	signoff run signoff/ppu_lane.toml -D grade=$(GRADE) $(SIGNOFF_FLAGS) || echo ppu_lane >> $(BUILD)/signoff.failed
	signoff run signoff/borage_ppu.toml -D grade=$(GRADE) $(SIGNOFF_FLAGS) || echo borage_ppu >> $(BUILD)/signoff.failed
	$(MAKE) top-final-equiv || echo borage_ppu-equiv >> $(BUILD)/signoff.failed
ifeq ($(GRADE),g115)
	rm -rf $(ECO)
	$(MAKE) eco-signoff SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)" || echo borage_ppu-eco >> $(BUILD)/signoff.failed
	$(MAKE) eco-equiv || echo borage_ppu-eco-equiv >> $(BUILD)/signoff.failed
endif
	rm -rf $(REVB)
	$(MAKE) revb-signoff SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)" || echo borage_ppu-revb >> $(BUILD)/signoff.failed
	$(MAKE) revb-equiv || echo borage_ppu-revb-equiv >> $(BUILD)/signoff.failed
	$(MAKE) -k revb-checks || echo checks-revb >> $(BUILD)/signoff.failed
	$(MAKE) -k checks scan-check xprop-check $(if $(filter g115,$(GRADE)),TOP_RUN=borage_ppu-eco) \
	  || echo checks >> $(BUILD)/signoff.failed
	$(MAKE) -k $(OFFSET_DOC) handoff-compare || echo listing >> $(BUILD)/signoff.failed
	@! test -e $(BUILD)/signoff.failed || { echo "sign-off failed: $$(tr '\n' ' ' < $(BUILD)/signoff.failed)"; exit 1; }

# Tables of the integration notes
# They name the latest sign-off run of the top in runs/runs.csv, so a new
# run is recorded there before the tables are rewritten from its layouts.
NOTES_RUN = $(shell awk -F, '$$2 == "borage_ppu" && $$3 == "sign-off" {run = $$1} END {print run}' runs/runs.csv)
NOTES_TABLES = $(addprefix doc/generated/,pins.rst pin_list.rst straps.rst clocks.rst)
CLOCK_SCENES = func_slow func_typ func_fast shift_slow shift_typ shift_fast
NOTES_NETLISTS = build/signoff/ppu_lane$(SIGNOFF_SUFFIX)/layout/final.v build/signoff/borage_ppu$(SIGNOFF_SUFFIX)/layout/final.v

.PHONY: notes-tables
notes-tables: $(NOTES_TABLES)

doc/generated/pins.rst doc/generated/pin_list.rst doc/generated/straps.rst &: $(TOP)/final.def scripts/pin_table.py runs/runs.csv
	python3 scripts/pin_table.py --def $< --run "$(NOTES_RUN)" --pins doc/generated/pins.rst \
	  --listing doc/generated/pin_list.rst --straps doc/generated/straps.rst

# Both levels flat, one session a mode and corner, on sign-off's extraction
$(BUILD)/notes/clocks_%.tsv: $(NOTES_NETLISTS) scripts/clock_arrivals.tcl scripts/checks/common.tcl
	@mkdir -p $(@D)
	@env PDK_ROOT=$(PDK_ROOT) FLOW_HOME=$(FLOW_HOME) MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) \
	  OUTPUT=$@ $(CHECK_SHELL) scripts/clock_arrivals.tcl > $(BUILD)/notes/clocks_$*.log 2>&1 \
	  || { grep '^FAIL' $(BUILD)/notes/clocks_$*.log || tail -3 $(BUILD)/notes/clocks_$*.log; rm -f $@; exit 1; }

doc/generated/clocks.rst: $(CLOCK_SCENES:%=$(BUILD)/notes/clocks_%.tsv) scripts/clock_table.py runs/runs.csv
	python3 scripts/clock_table.py --run "$(NOTES_RUN)" --output $@ $(filter %.tsv,$^)

# Scan capture
# Not a sign-off mode. Both levels flat on sign-off's netlists and
# extraction, with the shift constraints and scan_en low, at both corners and
# once at the clk_core period. Paths and classes in build/checks/scan_capture_*.log.
.PHONY: scan-capture
scan-capture: $(NOTES_NETLISTS)
	$(call run_check,scan_capture_domains,scripts/scan_capture.tcl,PHASE=domains)
	$(call run_check,scan_capture_slow,scripts/scan_capture.tcl,CORNER=slow)
	$(call run_check,scan_capture_fast,scripts/scan_capture.tcl,CORNER=fast)
	$(call run_check,scan_capture_slow_8.696,scripts/scan_capture.tcl,CORNER=slow PERIOD=8.696)

# Engineering changes
# An ECO edits the frozen routed top with the edits of eco/borage_ppu.eco
# and writes 9_eco.odb beside it, so every earlier stage stays as make built
# it. Its repairs read sign-off's extraction of the frozen top, unless
# ECO_PARASITICS is set empty. Patches in eco/ change a copy of the RTL and
# testbench in build/eco/src, which the ECO's own sign-off reads.
ECO = build/eco
ECO_CHANGES = eco/borage_ppu.eco
ECO_PATCHES = $(filter-out eco/revision_b%,$(sort $(wildcard eco/*.patch)))
ECO_RTL_PATCHES = $(if $(ECO_PATCHES),$(shell grep -l '^+++ b/rtl/' $(ECO_PATCHES)))
ECO_PARASITICS ?= build/signoff/borage_ppu/parasitics
ECO_CHECKS ?= slack,electrical

.PHONY: eco eco-signoff eco-check
eco: $(TOP)/9_eco.gds $(ECO)/1_synth.v

$(ECO)/sums/eco.sum: FORCE
	$(call sums,,$(ECO_CHANGES) $(borage_ppu_COMMON) $(borage_ppu_MODE_SDCS) flow/eco.tcl flow/report.tcl flow/parasitics.tcl \
	  $(wildcard $(ECO_PARASITICS)/*.spef),Placement Routing Global route Finish,flow/borage_ppu.tcl)

$(TOP)/9_eco.odb: $(TOP)/final.odb $(ECO)/sums/eco.sum
	$(call stage,borage_ppu,flow/eco.tcl,$<,9_eco,MODES="func shift" ECO_CHANGES=$(ECO_CHANGES) ECO_PARASITICS=$(ECO_PARASITICS))
	@grep -E '^eco: ' $(TOP)/9_eco.log
	@cat $(TOP)/9_eco_report.txt

$(TOP)/9_eco.v $(TOP)/9_eco.spef: $(TOP)/9_eco.odb ;

$(TOP)/9_eco.gds: $(TOP)/9_eco.def flow/gds.py $(call macro_views,borage_ppu,lef) $(LANE)/final.gds
	$(KLAYOUT) -r flow/gds.py -rd design=$< -rd layer_map=$(LAYER_MAP) -rd output=$@ \
	  -rd lefs="$(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef $(call macro_views,borage_ppu,lef)" \
	  -rd layouts="$(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(foreach m,$(borage_ppu_MACROS),$(KIT)/sg13g2_sram/gds/$(m).gds) \
	    $(LANE)/final.gds" > $(TOP)/9_eco_gds.log 2>&1 || { tail -5 $(TOP)/9_eco_gds.log; exit 1; }
	@tail -1 $(TOP)/9_eco_gds.log

# The patched copy, and a design description that points sign-off at it
$(ECO)/sums/source.sum: FORCE
	$(call sums,,$(borage_ppu_RTL) $(wildcard tb/*.sv) design.json $(ECO_PATCHES))

$(ECO)/design.json: $(ECO)/sums/source.sum
	rm -rf $(ECO)/src && mkdir -p $(ECO)/src && cp -r rtl tb $(ECO)/src
	for patch in $(ECO_PATCHES); do patch -s -d $(ECO)/src -p1 < $$patch || exit 1; done
	sed -e 's#"rtl/#"$(ECO)/src/rtl/#' -e 's#"tb/#"$(ECO)/src/tb/#' design.json > $@

# Without an RTL patch the frozen synthesis stands, since timing edits
# change no function.
$(ECO)/1_synth.v: $(ECO)/design.json $(TOP)/1_synth.v
	$(if $(ECO_RTL_PATCHES),$(call synthesize,borage_ppu,$(ECO),$(patsubst rtl/%,$(ECO)/src/rtl/%,$(borage_ppu_RTL))),cp $(TOP)/1_synth.v $@)

eco-signoff: eco
	signoff run signoff/borage_ppu.eco.toml $(SIGNOFF_FLAGS)

# The ECO's netlist against the RTL, which the ECO leaves as it is
.PHONY: eco-equiv
eco-equiv: eco
	$(call equivalence,borage_ppu,$(TOP)/9_eco.v,eco)

eco-check: eco
	signoff run signoff/borage_ppu.eco.toml --only $(ECO_CHECKS) -j 4 --out $(ECO)/signoff_$(subst $(comma),_,$(ECO_CHECKS))

# Revision B
# A metal-only change of the top on its revision A layout, which is the
# hold ECO's at the release grade and the routed top at the other. The
# change file is written from that layout, and its edits rewire spare and
# revision cells only. The changed nets route below Metal5, nets with
# wires above give way last, and the stage stops if a shape of the masks
# that it must keep moved. The patches eco/revision_b*.patch give its RTL
# and testbench.
REVB = $(BUILD)/revision_b
REVB_START = $(if $(filter g115,$(GRADE)),$(TOP)/9_eco,$(TOP)/final)
REVB_PATCHES = $(sort $(wildcard eco/revision_b*.patch))
REVB_DESIGN = $(if $(filter g115,$(GRADE)),design.json,designs/borage_ppu-g125.json)

.PHONY: revb revb-signoff
revb: $(TOP)/10_revb.gds $(TOP)/10_revb.odb $(REVB)/1_synth.v $(REVB)/design.json

$(REVB)/revision_b.eco: $(REVB_START).def flow/revision_b.py
	@mkdir -p $(@D)
	python3 flow/revision_b.py --def $< --grade $(GRADE) --output $@

$(TOP)/10_revb.odb: $(REVB_START).odb $(REVB)/revision_b.eco flow/metal_eco.tcl flow/metal_shapes.tcl flow/report.tcl \
  flow/parasitics.tcl flow/borage_ppu.tcl
	$(call stage,borage_ppu,flow/metal_eco.tcl,$<,10_revb,MODES="func shift" ECO_CHANGES=$(REVB)/revision_b.eco)
	@grep -E '^eco: ' $(TOP)/10_revb.log | grep -v 'keeps its wires\|loses its wires\|has no wires'
	@cat $(TOP)/10_revb_report.txt

$(TOP)/10_revb.def $(TOP)/10_revb.v $(TOP)/10_revb.spef: $(TOP)/10_revb.odb ;

$(TOP)/10_revb.gds: $(TOP)/10_revb.def flow/gds.py $(call macro_views,borage_ppu,lef) $(LANE)/final.gds
	$(KLAYOUT) -r flow/gds.py -rd design=$< -rd layer_map=$(LAYER_MAP) -rd output=$@ \
	  -rd lefs="$(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef $(call macro_views,borage_ppu,lef)" \
	  -rd layouts="$(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(foreach m,$(borage_ppu_MACROS),$(KIT)/sg13g2_sram/gds/$(m).gds) \
	    $(LANE)/final.gds" > $(TOP)/10_revb_gds.log 2>&1 || { tail -5 $(TOP)/10_revb_gds.log; exit 1; }
	@tail -1 $(TOP)/10_revb_gds.log

$(REVB)/sums/source.sum: FORCE
	$(call sums,,$(borage_ppu_RTL) $(wildcard tb/*.sv) $(REVB_DESIGN) $(REVB_PATCHES))

$(REVB)/design.json: $(REVB)/sums/source.sum
	rm -rf $(REVB)/src && mkdir -p $(REVB)/src && cp -r rtl tb $(REVB)/src
	for patch in $(REVB_PATCHES); do patch -s -d $(REVB)/src -p1 < $$patch || exit 1; done
	sed -e 's#"rtl/#"$(REVB)/src/rtl/#' -e 's#"tb/#"$(REVB)/src/tb/#' $(REVB_DESIGN) > $@

$(REVB)/1_synth.v: $(REVB)/design.json
	$(call synthesize,borage_ppu,$(REVB),$(patsubst rtl/%,$(REVB)/src/rtl/%,$(borage_ppu_RTL)))

revb-signoff: revb
	signoff run signoff/borage_ppu.revb.toml -D grade=$(GRADE) $(SIGNOFF_FLAGS)

# Revision B's routed netlist against the patched RTL
.PHONY: revb-equiv
revb-equiv: revb
	$(call equivalence,borage_ppu,$(TOP)/10_revb.v,revision_b,$(patsubst rtl/%,$(REVB)/src/rtl/%,$(borage_ppu_RTL)),$(REVB)/synth_stages)

# Bad inputs of the ECO stage: a change file that names a missing
# instance, and a sign-off run that read another layout of the top
ECO_FAULT = env LEVEL=borage_ppu LEVEL_DIR=$(CHECKS)/faults/eco MACROS="$(borage_ppu_MACROS)" BLOCKS="$(borage_ppu_BLOCKS)" \
  SDC=$(borage_ppu_SDC) FLOW_HOME=$(FLOW_HOME) STAGE_IN=$(TOP)/final.odb MODES="func shift"

.PHONY: check-eco-faults
check-faults: check-eco-faults
check-eco-faults: $(TOP)/final.odb
	@mkdir -p $(CHECKS)/faults/eco
	@! $(ECO_FAULT) ECO_CHANGES=$(CASES)/eco/missing_instance.eco ECO_PARASITICS= \
	  $(CHECK_SHELL) flow/eco.tcl > $(CHECKS)/faults/eco/missing_instance.log 2>&1 \
	  || { echo "eco: the missing instance passed"; exit 1; }
	@grep -q 'eco: no instance u_nowhere.repeater' $(CHECKS)/faults/eco/missing_instance.log \
	  || { echo "eco: failed without naming the missing instance, see $(CHECKS)/faults/eco/missing_instance.log"; exit 1; }
	@echo "eco: the missing instance stops the stage, as it must"
	@! $(ECO_FAULT) ECO_CHANGES=$(ECO_CHANGES) ECO_PARASITICS=$(CASES)/eco/stale_run/parasitics \
	  $(CHECK_SHELL) flow/eco.tcl > $(CHECKS)/faults/eco/stale_run.log 2>&1 \
	  || { echo "eco: the stale extraction passed"; exit 1; }
	@grep -q 'eco: the sign-off run in $(CASES)/eco/stale_run did not read' $(CHECKS)/faults/eco/stale_run.log \
	  || { echo "eco: failed without refusing the stale extraction, see $(CHECKS)/faults/eco/stale_run.log"; exit 1; }
	@echo "eco: the extraction of another layout stops the stage, as it must"

# Clock offset listing
# The offset check runs on each routed level at the slow corner, where the
# offsets are defined, and again at the fast corner for the paths of the
# pins that the slow corner lists. The listing joins the four runs. It reads
# each level's latest layout with sign-off's extraction, unless
# OFFSET_LAYOUT_LEVEL and OFFSET_PARASITICS_LEVEL name others, such as an
# ECO's database and the folder of its sign-off run.
OFFSETS = $(CHECKS)/offsets
OFFSET_DOC = $(if $(filter g115,$(GRADE)),doc/offsets.rst,doc/offsets_$(GRADE).rst)
OFFSET_LEVELS = ppu_lane borage_ppu
offset_layout = $(or $(OFFSET_LAYOUT_$(1)),$(call check_layout,$(1)))
offset_spef = $(if $(OFFSET_PARASITICS_$(1)),$(firstword $(wildcard $(OFFSET_PARASITICS_$(1))/$(2)*.spef)),$(call check_spef,$(1),$(2)))

# $(call offset_run,LEVEL,CORNER[,PINS])
define offset_run
$(OFFSETS)/$(1)_$(2).tsv: $(call offset_layout,$(1)) $(call offset_spef,$(1),$(2)) constraints/$(1).func.sdc \
  scripts/checks/offsets.tcl scripts/checks/common.tcl $(3)
	$$(call run_check,offsets_$(1)_$(2),scripts/checks/offsets.tcl,LEVEL=$(1) CORNER=$(2) \
	  LAYOUT=$(call offset_layout,$(1)) SPEF=$(call offset_spef,$(1),$(2)) DATA=$$@ LISTING=$(OFFSETS)/$(1)_$(2).txt \
	  $(if $(3),PINS=$(3)))
endef
$(foreach level,$(OFFSET_LEVELS),$(eval $(call offset_run,$(level),slow)))
$(foreach level,$(OFFSET_LEVELS),$(eval $(call offset_run,$(level),fast,$(OFFSETS)/$(level)_slow.tsv)))

$(OFFSET_DOC): $(foreach level,$(OFFSET_LEVELS),$(OFFSETS)/$(level)_slow.tsv $(OFFSETS)/$(level)_fast.tsv) \
  scripts/checks/offset_listing.tcl
	tclsh scripts/checks/offset_listing.tcl $(OFFSETS) $@

# The listing refuses a level whose fast corner is missing.
.PHONY: check-listing-faults
check-faults: check-listing-faults
check-listing-faults: $(foreach level,$(OFFSET_LEVELS),$(OFFSETS)/$(level)_slow.tsv $(OFFSETS)/$(level)_fast.tsv)
	@rm -rf $(CHECKS)/faults/listing && mkdir -p $(CHECKS)/faults/listing
	@cp $(filter-out %/borage_ppu_fast.tsv,$^) $(CHECKS)/faults/listing
	@! tclsh scripts/checks/offset_listing.tcl $(CHECKS)/faults/listing $(CHECKS)/faults/listing/offsets.rst \
	  > $(CHECKS)/faults/listing.log 2>&1 || { echo "offset listing: the bad input passed"; exit 1; }
	@grep -q '^FAIL borage_ppu has no fast corner' $(CHECKS)/faults/listing.log \
	  || { echo "offset listing: failed without 'FAIL borage_ppu has no fast corner', see $(CHECKS)/faults/listing.log"; exit 1; }
	@echo "offset listing: failed as it must"

# Continuous integration: make ci, as .ci/run calls it
include .ci/steps.mk

# The flow's timer against sign-off's
# The flow's worst slack on each routed level, on its own extraction and on
# sign-off's, set beside the figures of the level's last sign-off run
FLOW_AGAINST = $(BUILD)/flow_against_signoff.rst
.PHONY: flow-against-signoff
flow-against-signoff: $(FLOW_AGAINST)
$(BUILD)/%/view_own_report.txt: $(BUILD)/%/final.odb flow/view_report.tcl flow/views.tcl flow/parasitics.tcl
	$(call stage,$*,flow/view_report.tcl,$<,view_own,MODES="func shift" REPORT_NAME=view_own)
$(BUILD)/%/view_signoff_report.txt: $(BUILD)/%/final.odb flow/view_report.tcl flow/views.tcl flow/parasitics.tcl
	$(call stage,$*,flow/view_report.tcl,$<,view_signoff,MODES="func shift" REPORT_NAME=view_signoff \
	  SIGNOFF_PARASITICS=build/signoff/$*$(SIGNOFF_SUFFIX)/parasitics)
$(FLOW_AGAINST): $(foreach level,ppu_lane borage_ppu,$(BUILD)/$(level)/view_own_report.txt $(BUILD)/$(level)/view_signoff_report.txt) \
  scripts/flow_against_signoff.py
	python3 scripts/flow_against_signoff.py --output $@ $(FLOW_AGAINST_BEFORE) \
	  $(foreach level,ppu_lane borage_ppu,--level $(level) $(BUILD)/$(level)/view_own_report.txt \
	    $(BUILD)/$(level)/view_signoff_report.txt build/signoff/$(level)$(SIGNOFF_SUFFIX)/report.json)

# Worst setup paths by class on a level's latest database
# $(BUILD)/LEVEL/path_classes_STAGE.txt, for instance
# make GRADE=g125 build/g125/ppu_lane/path_classes_7_1_global_route.txt
define path_classes_rule
$(BUILD)/$(1)/path_classes_%.txt: $(BUILD)/$(1)/%.odb scripts/path_classes.tcl
	$$(call stage,$(1),scripts/path_classes.tcl,$$<,path_classes_$$*,MODES=func OUTPUT=$$@ \
	  $$(if $$(filter final,$$*),SPEF=$(BUILD)/$(1)/final.spef))
	@head -12 $$@
endef
$(foreach level,ppu_lane borage_ppu,$(eval $(call path_classes_rule,$(level))))

# Hand-off views of the top, included by the Makefile

HANDOFF = $(BUILD)/handoff
HANDOFF_WORK = $(HANDOFF)/work
HANDOFF_CORNERS = slow typ fast
HANDOFF_MODES = func shift
VIEWS = views$(if $(filter g115,$(GRADE)),,/$(GRADE))

HANDOFF_COMMITTED = $(HANDOFF)/borage_ppu.lef $(foreach c,$(HANDOFF_CORNERS),$(HANDOFF)/borage_ppu_$(c).lib) \
  $(foreach m,$(HANDOFF_MODES),$(HANDOFF)/borage_ppu.$(m).sdc)
HANDOFF_VIEWS = $(HANDOFF_COMMITTED) $(HANDOFF)/borage_ppu.gds $(HANDOFF)/borage_ppu.v \
  $(foreach c,$(HANDOFF_CORNERS),$(HANDOFF)/borage_ppu_$(c).spef $(HANDOFF)/ppu_lane_$(c).spef)
HANDOFF_READBACK = $(foreach m,$(HANDOFF_MODES),$(HANDOFF_WORK)/borage_ppu.$(m).read)
HANDOFF_COMPARE = $(HANDOFF)/compare
HANDOFF_RUNS = $(foreach side,model netlist blocks,$(foreach c,$(HANDOFF_CORNERS),$(side)-$(c)))

$(HANDOFF)/%: private PNR_THREADS = 4

.PHONY: handoff handoff-views handoff-compare handoff-faults lane-images
handoff: $(HANDOFF_VIEWS) $(HANDOFF_READBACK)

# Views committed to the repository, LEF, timing models and constraints
handoff-views: handoff
	@mkdir -p $(VIEWS)
	cp $(HANDOFF_COMMITTED) $(VIEWS)/

# Large files are linked, or copied where a link cannot be made.
link_or_copy = ln -f $(1) $(2) 2>/dev/null || cp $(1) $(2)

# GDS
# The top's GDS already has the lanes' and the SRAMs' layouts merged in. It
# is checked against the routed DEFs of both levels before it is taken.
$(HANDOFF)/borage_ppu.gds: $(TOP)/final.gds $(TOP)/final.def $(LANE)/final.def scripts/checks/handoff_gds.py
	@mkdir -p $(@D)
	$(KLAYOUT) -r scripts/checks/handoff_gds.py -rd gds=$< -rd defs="$(TOP)/final.def $(LANE)/final.def"
	$(call link_or_copy,$<,$@)

# Abstract
$(HANDOFF)/borage_ppu.lef: $(TOP)/final.odb flow/handoff_lef.tcl
	@mkdir -p $(@D)
	$(call stage,borage_ppu,flow/handoff_lef.tcl,$<,handoff_lef,OUTPUT=$@)
	@tail -1 $(TOP)/handoff_lef.log

# Timing models
# One corner a session, as for the lane, from constraints without the slow
# library's driving cells.
$(HANDOFF_WORK)/model.sdc: $(borage_ppu_SDC)
	@mkdir -p $(@D)
	grep -v '^ *set_driving_cell' $< > $@

$(HANDOFF)/borage_ppu_%.lib: $(TOP)/final.odb $(HANDOFF_WORK)/model.sdc $(LANE)/6_abstract/ppu_lane_%.lib \
  flow/handoff_model.tcl flow/parasitics.tcl
	$(call stage,borage_ppu,flow/handoff_model.tcl,$<,handoff_model_$*,CORNER=$* SDC=$(HANDOFF_WORK)/model.sdc OUTPUT=$@)

# Constraints of each mode, written out by the timer with every value
# resolved, then read back with the routed netlist
$(HANDOFF)/borage_ppu.%.sdc: $(TOP)/final.odb constraints/borage_ppu.%.sdc flow/handoff_sdc.tcl flow/parasitics.tcl \
  $(foreach c,slow fast,$(LANE)/6_abstract/ppu_lane_$(c).lib)
	@mkdir -p $(@D)
	$(call stage,borage_ppu,flow/handoff_sdc.tcl,$<,handoff_sdc_$*,MODE=$* OUTPUT=$@)

$(HANDOFF_WORK)/borage_ppu.%.read: $(HANDOFF)/borage_ppu.%.sdc $(TOP)/final.v $(TOP)/final.spef scripts/checks/handoff_sdc.tcl
	$(call run_check,handoff_sdc_$*_project,scripts/checks/handoff_sdc.tcl,MODE=$* SDC=constraints/borage_ppu.$*.sdc \
	  FIGURES=$(HANDOFF_WORK)/borage_ppu.$*.project)
	$(call run_check,handoff_sdc_$*,scripts/checks/handoff_sdc.tcl,MODE=$* SDC=$< REFERENCE=$(HANDOFF_WORK)/borage_ppu.$*.project)
	@$(call constraints_matched,$(CHECKS)/handoff_sdc_$*.log)
	@touch $@

# Netlist
# The top's routed netlist and the lane's, in one file
$(HANDOFF)/borage_ppu.v: $(TOP)/final.v $(LANE)/final.v
	@mkdir -p $(@D)
	{ echo "// Routed netlists of ppu_lane and borage_ppu, joined by make handoff"; cat $(LANE)/final.v $(TOP)/final.v; } > $@

# Parasitics
# Each level's extraction, scaled for the corner as the flow reads it. The
# lane's go with each of the four lane instances.
handoff_spef = echo 'source flow/parasitics.tcl; scaled_spef $(1) $(2)' | tclsh && \
  $(call link_or_copy,$(basename $(1))_$(2).spef,$@)

$(HANDOFF)/borage_ppu_%.spef: $(TOP)/final.spef flow/parasitics.tcl
	@mkdir -p $(@D)
	$(call handoff_spef,$<,$*)

$(HANDOFF)/ppu_lane_%.spef: $(LANE)/final.spef flow/parasitics.tcl
	@mkdir -p $(@D)
	$(call handoff_spef,$<,$*)

# Timing model against the netlist
# Every port is timed on the model, on the netlists of both levels with their
# wires, and on the top's netlist with the lanes' models, at every corner
# under the same port constraints. The table gives the worst
# slack of each interface and the largest difference at one port.
handoff-compare: $(addprefix handoff-compare-,$(HANDOFF_RUNS))
	tclsh scripts/checks/handoff_model_table.tcl $(HANDOFF_COMPARE) $(HANDOFF_COMPARE)/table.rst

handoff-compare-%: $(foreach c,$(HANDOFF_CORNERS),$(HANDOFF)/borage_ppu_$(c).lib $(HANDOFF)/borage_ppu_$(c).spef $(HANDOFF)/ppu_lane_$(c).spef) \
  $(HANDOFF)/borage_ppu.v
	$(call run_check,handoff_model_$*,scripts/checks/handoff_model.tcl,SIDE=$(word 1,$(subst -, ,$*)) \
	  CORNER=$(word 2,$(subst -, ,$*)) OUTPUT=$(HANDOFF_COMPARE)/$(subst -,_,$*).txt)

# Bad inputs
# A GDS without one of the lane's SRAMs, and hand-off constraints whose port
# budgets count from the clock pins, must both fail.
handoff-faults: $(HANDOFF)/borage_ppu.gds $(HANDOFF_WORK)/borage_ppu.func.read
	@mkdir -p $(CHECKS)/faults
	$(KLAYOUT) -r tests/cases/handoff/drop_sram.py -rd gds=$(TOP)/final.gds -rd output=$(CHECKS)/faults/handoff.gds \
	  > $(CHECKS)/faults/handoff_gds_copy.log 2>&1
	@! $(KLAYOUT) -r scripts/checks/handoff_gds.py -rd gds=$(CHECKS)/faults/handoff.gds -rd defs="$(TOP)/final.def $(LANE)/final.def" \
	  > $(CHECKS)/faults/handoff_gds.log 2>&1 || { echo "handoff_gds: the bad input passed"; exit 1; }
	@grep -q '^FAIL ppu_lane: u_history.u_sram1.u_macro' $(CHECKS)/faults/handoff_gds.log \
	  || { echo "handoff_gds: failed without naming the missing SRAM, see $(CHECKS)/faults/handoff_gds.log"; exit 1; }
	@echo "handoff_gds: failed as it must"
	sed 's/ -reference_pin \[get_pins {[^}]*}\]//' $(HANDOFF)/borage_ppu.func.sdc > $(CHECKS)/faults/handoff.func.sdc
	$(call expect_failure,handoff_sdc,scripts/checks/handoff_sdc.tcl,MODE=func SDC=$(CHECKS)/faults/handoff.func.sdc \
	  REFERENCE=$(HANDOFF_WORK)/borage_ppu.func.project,func_slow worst min)

# Lane pictures
# The lane lies on its side, so its pictures are wider than the top's and
# about as large a file.
lane-images: doc/images/ppu_lane_placed.png doc/images/ppu_lane_routed.png
doc/images/ppu_lane_placed.png: $(LANE)/5_3_place.odb flow/image.tcl
	@mkdir -p $(@D)
	$(call image,ppu_lane,$(LANE)/5_3_place.def,$@,IMAGE_WIDTH=520)
doc/images/ppu_lane_routed.png: $(LANE)/final.odb flow/image.tcl
	@mkdir -p $(@D)
	$(call image,ppu_lane,$(LANE)/final.def,$@,IMAGE_WIDTH=520)

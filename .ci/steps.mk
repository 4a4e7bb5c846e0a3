# Continuous integration, included by the Makefile
# Every step runs even when another fails (make -k). A step that passes leaves build/ci/STEP.passed,
# and .ci/run counts those marks against the list below.

CI_STEPS = bench mutants lane-mutants lane-flow lane-equiv lane-early top-early lane-floorplan top-floorplan floorplan-faults
CI = build/ci

.PHONY: ci ci-steps $(addprefix ci-,$(CI_STEPS))
ci: $(addprefix ci-,$(CI_STEPS))

ci-steps:
	@echo $(CI_STEPS)

# Specification, design description, testbench and its coverage on RTL
ci-bench:
	@mkdir -p $(CI)
	signoff run signoff/borage_ppu.toml --only lock,design,bench,coverage
	@touch $(CI)/bench.passed

# Mutants of both levels; survivors stand in tb/pending until a run sees them
ci-mutants:
	@mkdir -p $(CI)
	signoff run signoff/borage_ppu.toml --only mutants --out $(CI)/mutants
	@touch $(CI)/mutants.passed

ci-lane-mutants:
	@mkdir -p $(CI)
	signoff run signoff/ppu_lane.toml --only mutants --out $(CI)/lane-mutants
	@touch $(CI)/lane-mutants.passed

# Lane through global placement, with its chains stitched
ci-lane-flow: $(LANE)/5_2_scan_stitch.odb
	@mkdir -p $(CI)
	@touch $(CI)/lane-flow.passed

# Proof of the lane's synthesized netlist against its RTL
ci-lane-equiv: lane-equiv
	@mkdir -p $(CI)
	@touch $(CI)/lane-equiv.passed

# Constraints of both levels against their limits, on the lane once its tree is built and on the
# top's netlist. The lane's spare flops have no clock until they join a leaf of the tree.
ci-lane-early: $(LANE)/6_cts.def
	@mkdir -p $(CI)
	signoff run signoff/ppu_lane.toml --early $<
	@touch $(CI)/lane-early.passed

ci-top-early: $(TOP)/1_synth.v lane-abstract
	@mkdir -p $(CI)
	signoff run signoff/borage_ppu.toml --early $<
	@touch $(CI)/top-early.passed

# Floorplan and scan targets on the lane, once legalized, since global placement may still
# leave cells in the SRAMs' halos
ci-lane-floorplan: $(LANE)/5_3_place.def $(LANE)/2_floorplan.def
	@mkdir -p $(CI)
	env LEVEL=ppu_lane DEF=$< START_DEF=$(LANE)/2_floorplan.def openroad -exit -no_splash scripts/check_floorplan.tcl
	@touch $(CI)/lane-floorplan.passed

ci-top-floorplan: $(TOP)/5_3_place.def
	@mkdir -p $(CI)
	env LEVEL=borage_ppu DEF=$< openroad -exit -no_splash scripts/check_floorplan.tcl
	@touch $(CI)/top-floorplan.passed

# The same check must fail every fault planted in its bad input
FAULTS = tests/cases/floorplan_bad
ci-floorplan-faults:
	@mkdir -p $(CI)
	! env LEVEL=ppu_lane DEF=$(FAULTS)/lane.def START_DEF=$(FAULTS)/lane.def SETTINGS=$(FAULTS)/settings.tcl \
	  openroad -exit -no_splash scripts/check_floorplan.tcl > $(CI)/floorplan_faults.log 2>&1
	@missing=0; for item in $$(cat $(FAULTS)/expected.txt); do \
	  grep -q "^FAIL  $$item " $(CI)/floorplan_faults.log || { echo "planted fault not found: $$item"; missing=1; }; \
	done; test $$missing -eq 0
	@touch $(CI)/floorplan-faults.passed

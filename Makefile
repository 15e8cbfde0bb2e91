# Pencader-PGA build

.DEFAULT_GOAL := place

include flow/flow.mk

.PHONY: early check-floorplan check-floorplan-selftest

early: place
	signoff run signoff/pga.toml --early $(call stage_db,place) --out build/signoff/pga.early

check-floorplan: place
	env CHECK_DB=$(call stage_db,place) FLOORPLAN_DB=$(call stage_db,floorplan) $(OPENROAD) scripts/check_floorplan.tcl

check-floorplan-selftest: synth
	scripts/check_floorplan_selftest.sh

# Sign-off
# Rebuilds the block to GDS and the hand-off views, runs the sign-off command
# on every check in both modes and corners, then our own checks and their
# self-tests. Every check runs even when an earlier one fails. A failing own
# check is open when signoff/pending lists its key, as the command treats its
# own pending rows, and fails the target otherwise. SIGNOFF_ARGS=--record
# renews runs/signoff.csv after a change that moves the main figures.
SIGNOFF_OUT = build/signoff/pga
SIGNOFF_ARGS ?=
FINAL_DB = $(BUILD_DIR)/final/$(DESIGN).odb
OWN_CHECKS = floorplan:check-final-floorplan clock_tree:check-clock-tree \
	scan_flush:scan-flush reset_four_state:reset-four-state \
	handoff_views:handoff-views-compare handoff_trial:handoff-trial \
	selftests:own-selftests

.PHONY: signoff check-final-floorplan check-clock-tree scan-flush reset-four-state own-selftests

signoff: handoff routed-image
	@status=0; \
	signoff run signoff/pga.toml --out $(SIGNOFF_OUT) -j 4 $(SIGNOFF_ARGS) || status=1; \
	for entry in $(OWN_CHECKS); do \
	  key=$${entry%%:*}; target=$${entry#*:}; \
	  if $(MAKE) --no-print-directory $$target; then \
	    echo "own check $$key: PASS"; \
	  elif grep -q "^$$key " signoff/pending; then \
	    echo "own check $$key: FAIL, open in signoff/pending"; \
	  else \
	    echo "own check $$key: FAIL"; status=1; \
	  fi; \
	done; \
	exit $$status

check-final-floorplan:
	env CHECK_DB=$(FINAL_DB) FLOORPLAN_DB=$(call stage_db,floorplan) $(OPENROAD) scripts/check_floorplan.tcl

check-clock-tree:
	env CHECK_DB=$(FINAL_DB) SPEF=$(BUILD_DIR)/final/$(DESIGN).spef CHECK_OUT=build/checks/clock \
		$(OPENROAD) scripts/check_clock_tree.tcl

scan-flush:
	scripts/scan_flush.sh $(FINAL_DB) build/checks/scan_flush

reset-four-state:
	scripts/reset_four_state.sh $(FINAL_DB) build/checks/reset

own-selftests:
	scripts/check_floorplan_selftest.sh
	scripts/check_clock_tree_selftest.sh $(call stage_db,place)
	scripts/scan_flush_selftest.sh
	scripts/reset_four_state_selftest.sh
	$(MAKE) --no-print-directory handoff-views-selftest handoff-trial-selftest

# Continuous integration
# The flow runs in its own folder with a placement that is not timing-driven,
# because CI checks constraints, macros, supplies, floorplan and chains here,
# not slack. The stitched database is legalised before the floorplan check,
# whose keep-out rule needs cells on their rows. The floorplan self-test takes
# its netlist from the CI build.
CI_BUILD = build/ci
CI_DB = $(CI_BUILD)/legal/$(DESIGN).odb

.PHONY: ci ci-model ci-signoff ci-placement

ci: ci-model ci-signoff ci-placement
	$(MAKE) --no-print-directory check-floorplan-selftest BUILD_DIR=$(CI_BUILD)

ci-model:
	python3 -m pytest -q -p no:cacheprovider model/test_model.py
	python3 model/gen_tables.py
	git diff --exit-code -- rtl/pga_twiddle_rom.sv

ci-signoff:
	signoff run signoff/pga.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci -j 4

ci-placement:
	$(MAKE) ci-flow scan_stitch BUILD_DIR=$(CI_BUILD) GPL_TIMING_DRIVEN=0 THREADS=8
	@$(STAGE) $(CI_BUILD)/legal $(OR_COMMON) flow/ci_legalize.tcl $(CI_BUILD)/scan_stitch/$(DESIGN).odb -- \
		env INPUT_DB=$(CI_BUILD)/scan_stitch/$(DESIGN).odb $(OPENROAD) flow/ci_legalize.tcl
	signoff run signoff/pga.toml --early $(CI_DB) --out build/signoff/ci.early -j 4
	env CHECK_DB=$(CI_DB) FLOORPLAN_DB=$(CI_BUILD)/floorplan/$(DESIGN).odb $(OPENROAD) scripts/check_floorplan.tcl

# Hand-off views for the integrator
# The committed views in handoff/ are rebuilt into the build's hand-off folder
# and compared there. Port timing runs one session per corner, like the
# models, and gives the clock arrival table and the figures that the
# hand-off trial compares the models with.
HANDOFF_TRIAL_PINS = s_axis_tdata[0] s_axis_tdata[115] s_axis_tdata[127] s_axis_tvalid s_axis_tlast \
	s_axis_tready m_axis_tdata[0] m_axis_tdata[127] m_axis_tvalid m_axis_tlast m_axis_tready \
	done error rst_n
HANDOFF_VIEWS = pga.lef pga_slow.lib pga_slow_early.lib pga_fast.lib pga_fast_early.lib \
	func.sdc shift.sdc clock_arrivals.csv
port_timing_corner = @$(STAGE) $(BUILD_DIR)/port_timing_$(1) $(OR_COMMON) scripts/port_timing.tcl \
	$(BUILD_DIR)/final/$(DESIGN).odb $(BUILD_DIR)/final/$(DESIGN).spef -- env INPUT_DB=$(BUILD_DIR)/final/$(DESIGN).odb \
	SPEF=$(BUILD_DIR)/final/$(DESIGN).spef PORT_CORNER=$(1) HANDOFF_TRIAL_PINS="$(HANDOFF_TRIAL_PINS)" \
	$(OPENROAD) scripts/port_timing.tcl

.PHONY: handoff-port-timing handoff-arrivals handoff-netlists handoff-views-build handoff-views-compare handoff-views \
	handoff-views-renew handoff-views-selftest handoff-trial handoff-trial-selftest

handoff-port-timing:
	$(call port_timing_corner,slow)
	$(call port_timing_corner,fast)

handoff-arrivals: handoff-port-timing
	mkdir -p $(HANDOFF_DIR)
	{ echo "# Generated by make handoff-arrivals (scripts/port_timing.tcl) from the final database and its SPEF"; \
	  echo "corner,ports,registers,count,arrival,earliest_ps,mean_ps,latest_ps"; \
	  cat $(BUILD_DIR)/port_timing_slow/arrivals.csv $(BUILD_DIR)/port_timing_fast/arrivals.csv; \
	} > $(HANDOFF_DIR)/clock_arrivals.csv

handoff-netlists:
	@$(STAGE) $(BUILD_DIR)/netlists flow/common.tcl scripts/write_netlists.tcl $(BUILD_DIR)/final/$(DESIGN).odb -- \
		env INPUT_DB=$(BUILD_DIR)/final/$(DESIGN).odb $(OPENROAD) scripts/write_netlists.tcl
	mkdir -p $(HANDOFF_DIR)
	cp $(BUILD_DIR)/netlists/$(DESIGN)_logical.v $(BUILD_DIR)/netlists/$(DESIGN)_physical.v $(HANDOFF_DIR)

# Committed views
# The tools write no line naming their generator, so one is put before the
# LEF, the models and the SDC here, and a rebuild gives the same bytes.
HANDOFF_COMMITTED ?= handoff
lef_line = \# Generated by flow/handoff.tcl (write_abstract_lef) from the final database; this line by make handoff-views
lib_line = /* Generated by flow/handoff.tcl (write_timing_model, then scripts/model_derates.py) from the final database and its SPEF; this line by make handoff-views */
sdc_line = \# Copied from constraints/$(1).sdc by make handoff-views

handoff-views-build: handoff-arrivals
	$(call handoff_corner,slow)
	$(call handoff_corner,fast)
	mkdir -p $(HANDOFF_DIR)
	{ echo "$(lef_line)"; cat $(BUILD_DIR)/handoff_slow/$(DESIGN).lef; } > $(HANDOFF_DIR)/$(DESIGN).lef
	{ echo "$(lib_line)"; cat $(BUILD_DIR)/handoff_slow/$(DESIGN)_slow.lib; } > $(HANDOFF_DIR)/$(DESIGN)_slow.lib
	{ echo "$(lib_line)"; cat $(BUILD_DIR)/handoff_fast/$(DESIGN)_fast.lib; } > $(HANDOFF_DIR)/$(DESIGN)_fast.lib
	{ echo "$(lib_line)"; cat $(BUILD_DIR)/handoff_slow/$(DESIGN)_slow_early.lib; } > $(HANDOFF_DIR)/$(DESIGN)_slow_early.lib
	{ echo "$(lib_line)"; cat $(BUILD_DIR)/handoff_fast/$(DESIGN)_fast_early.lib; } > $(HANDOFF_DIR)/$(DESIGN)_fast_early.lib
	{ echo "$(call sdc_line,func)"; cat constraints/func.sdc; } > $(HANDOFF_DIR)/func.sdc
	{ echo "$(call sdc_line,shift)"; cat constraints/shift.sdc; } > $(HANDOFF_DIR)/shift.sdc

compare_views = @status=0; \
	for view in $(HANDOFF_VIEWS); do \
	  if ! cmp -s $(HANDOFF_COMMITTED)/$$view $(HANDOFF_DIR)/$$view; then \
	    diff -u $(HANDOFF_COMMITTED)/$$view $(HANDOFF_DIR)/$$view | head -n 12; \
	    echo "FAIL view $$view: $(HANDOFF_COMMITTED) and $(HANDOFF_DIR) differ"; status=1; \
	  fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "hand-off views: $(words $(HANDOFF_VIEWS)) equal to the build"; fi; \
	exit $$status

handoff-views-compare:
	$(compare_views)

handoff-views: handoff-views-build
	$(compare_views)

handoff-views-renew: handoff-views-build
	mkdir -p handoff
	cp $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_VIEWS)) handoff/

handoff-views-selftest:
	scripts/handoff_views_selftest.sh $(HANDOFF_DIR) $(BUILD_DIR)/handoff_views_selftest

# Hand-off trial
# The tolerance covers the models' rounding and the interpolation of their
# load tables, which came under 0.5 ps on run J's final database, and stays
# well below the hold margin that the flow repairs to (HOLD_MARGIN_PS).
TRIAL_TOLERANCE_PS = 3
STA = sta -no_init -no_splash -exit
trial_corner = env TRIAL_CORNER=$(1) TRIAL_LIB=$(HANDOFF_DIR)/$(DESIGN)_$(1).lib \
	TRIAL_EARLY_LIB=$(HANDOFF_DIR)/$(DESIGN)_$(1)_early.lib TRIAL_LEF=$(HANDOFF_DIR)/$(DESIGN).lef \
	TRIAL_CELL_LIBS="$(2)" TRIAL_ARRIVALS=$(HANDOFF_DIR)/clock_arrivals.csv \
	TRIAL_REFERENCE=$(BUILD_DIR)/port_timing_$(1)/ports.csv TRIAL_OUT=$(BUILD_DIR)/handoff_trial \
	LIMITS=signoff/pga.limits.toml TRIAL_TOLERANCE_PS=$(TRIAL_TOLERANCE_PS) HANDOFF_TRIAL_PINS="$(HANDOFF_TRIAL_PINS)" \
	$(STA) scripts/handoff_trial.tcl

handoff-trial: handoff-arrivals
	@status=0; \
	$(call trial_corner,slow,$(SLOW_LIBS)) || status=1; \
	$(call trial_corner,fast,$(FAST_LIBS)) || status=1; \
	exit $$status

handoff-trial-selftest: handoff-arrivals
	env TRIAL_TOLERANCE_PS=$(TRIAL_TOLERANCE_PS) HANDOFF_TRIAL_PINS="$(HANDOFF_TRIAL_PINS)" \
		scripts/handoff_trial_selftest.sh $(BUILD_DIR) $(HANDOFF_DIR) $(BUILD_DIR)/handoff_trial_selftest

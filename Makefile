# Pencader-PGA build

.DEFAULT_GOAL := place

include flow/flow.mk

.PHONY: early check-floorplan check-floorplan-selftest

early: place
	signoff run signoff/pga.toml --early $(call stage_db,place) --out build/signoff/pga.early

check-floorplan: place
	env CHECK_DB=$(call stage_db,place) $(OPENROAD) scripts/check_floorplan.tcl

check-floorplan-selftest:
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
	env CHECK_DB=$(FINAL_DB) $(OPENROAD) scripts/check_floorplan.tcl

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

# Continuous integration
# The flow runs in its own folder with a placement that is not timing-driven,
# because CI checks constraints, macros, supplies, floorplan and chains here,
# not slack. The stitched database is legalised before the floorplan check,
# whose keep-out rule needs cells on their rows.
CI_BUILD = build/ci
CI_DB = $(CI_BUILD)/legal/$(DESIGN).odb

.PHONY: ci ci-model ci-signoff ci-placement

ci: ci-model ci-signoff ci-placement check-floorplan-selftest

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
	env CHECK_DB=$(CI_DB) $(OPENROAD) scripts/check_floorplan.tcl

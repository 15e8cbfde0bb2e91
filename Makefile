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

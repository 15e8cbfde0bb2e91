# Stage rules of the pga flow
# Each stage reads the previous stage's output and writes its own folder under
# BUILD_DIR. flow/stage.sh reruns a stage only when the content of its inputs
# or its command changes.

include flow/config.mk

export TMPDIR = /tmp
export RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export SDC = constraints/func.sdc
export SETUP_RTLIL = $(BUILD_DIR)/setup/$(DESIGN).rtlil
export SYNTH_NETLIST = $(BUILD_DIR)/synth/$(DESIGN).synth.v

STAGE = flow/stage.sh
YOSYS = yosys -c
OPENROAD = openroad -no_init -no_splash -exit
OR_COMMON = flow/common.tcl flow/config.mk $(SDC)
stage_db = $(BUILD_DIR)/$(1)/$(DESIGN).odb

.PHONY: setup synth floorplan pdn scan_replace global_place scan_stitch place ci-flow placed-image

setup:
	@$(STAGE) $(BUILD_DIR)/setup design.json flow/config.mk flow/setup.tcl $(RTL_FILES) -- $(YOSYS) flow/setup.tcl

synth: setup
	@$(STAGE) $(BUILD_DIR)/synth flow/config.mk flow/synth.tcl flow/abc_delay.script $(SETUP_RTLIL) -- $(YOSYS) flow/synth.tcl

floorplan: synth
	@$(STAGE) $(BUILD_DIR)/floorplan $(OR_COMMON) flow/floorplan.tcl $(SYNTH_NETLIST) -- \
		$(OPENROAD) flow/floorplan.tcl

pdn: floorplan
	@$(STAGE) $(BUILD_DIR)/pdn $(OR_COMMON) flow/pdn.tcl $(call stage_db,floorplan) -- \
		env INPUT_DB=$(call stage_db,floorplan) $(OPENROAD) flow/pdn.tcl

scan_replace: pdn
	@$(STAGE) $(BUILD_DIR)/scan_replace $(OR_COMMON) flow/scan_replace.tcl $(call stage_db,pdn) -- \
		env INPUT_DB=$(call stage_db,pdn) $(OPENROAD) flow/scan_replace.tcl

global_place: scan_replace
	@$(STAGE) $(BUILD_DIR)/global_place $(OR_COMMON) flow/global_place.tcl $(call stage_db,scan_replace) -- \
		env INPUT_DB=$(call stage_db,scan_replace) GPL_TIMING_DRIVEN=$(GPL_TIMING_DRIVEN) $(OPENROAD) flow/global_place.tcl

scan_stitch: global_place
	@$(STAGE) $(BUILD_DIR)/scan_stitch $(OR_COMMON) flow/scan_stitch.tcl $(call stage_db,global_place) -- \
		env INPUT_DB=$(call stage_db,global_place) $(OPENROAD) flow/scan_stitch.tcl

place: scan_stitch
	@$(STAGE) $(BUILD_DIR)/place $(OR_COMMON) flow/place.tcl $(call stage_db,scan_stitch) -- \
		env INPUT_DB=$(call stage_db,scan_stitch) $(OPENROAD) flow/place.tcl

# The clock-tree stage that follows place must set ::clock_tree_built to 1 and
# read the SDC again before its timing repair, so that the port budgets count
# from the mean register arrival of the built tree.

ci-flow: global_place
	@$(STAGE) $(BUILD_DIR)/ci $(OR_COMMON) flow/ci_checks.tcl $(call stage_db,global_place) -- \
		env INPUT_DB=$(call stage_db,global_place) $(OPENROAD) flow/ci_checks.tcl

placed-image: place
	@$(STAGE) $(BUILD_DIR)/image flow/config.mk flow/image.tcl $(call stage_db,place) -- \
		env INPUT_DB=$(call stage_db,place) QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/image.tcl
	@convert $(BUILD_DIR)/image/placed_full.png -resize 600x -colors 64 PNG8:doc/images/placed.png

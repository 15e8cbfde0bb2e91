# Stage rules of the pga flow
# Each stage reads the previous stage's output and writes its own folder under
# BUILD_DIR. flow/stage.sh reruns a stage only when the content of its inputs,
# the settings that its scripts read, or its command changes.

include flow/config.mk

export TMPDIR = /tmp
export RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export SDC = constraints/func.sdc
export SETUP_RTLIL = $(BUILD_DIR)/setup/$(DESIGN).rtlil
export SYNTH_NETLIST = $(BUILD_DIR)/synth/$(DESIGN).synth.v

STAGE = flow/stage.sh
YOSYS = yosys -c
OPENROAD = openroad -no_init -no_splash -exit
OR_COMMON = flow/common.tcl $(SDC)
stage_db = $(BUILD_DIR)/$(1)/$(DESIGN).odb

.PHONY: setup synth floorplan pdn scan_replace global_place scan_stitch place cts global_route detail_route eco_repair eco_route eco_swap final gds handoff ci-flow placed-image routed-image

setup:
	@$(STAGE) $(BUILD_DIR)/setup design.json flow/setup.tcl $(RTL_FILES) -- $(YOSYS) flow/setup.tcl

synth: setup
	@$(STAGE) $(BUILD_DIR)/synth flow/synth.tcl flow/abc_delay.script $(SETUP_RTLIL) -- $(YOSYS) flow/synth.tcl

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

cts: place
	@$(STAGE) $(BUILD_DIR)/cts $(OR_COMMON) flow/cts.tcl $(call stage_db,place) -- \
		env INPUT_DB=$(call stage_db,place) $(OPENROAD) flow/cts.tcl

global_route: cts
	@$(STAGE) $(BUILD_DIR)/global_route $(OR_COMMON) flow/global_route.tcl $(call stage_db,cts) -- \
		env INPUT_DB=$(call stage_db,cts) $(OPENROAD) flow/global_route.tcl

detail_route: global_route
	@$(STAGE) $(BUILD_DIR)/detail_route $(OR_COMMON) flow/routing.tcl flow/detail_route.tcl $(call stage_db,global_route) -- \
		env INPUT_DB=$(call stage_db,global_route) $(OPENROAD) flow/detail_route.tcl

eco_swap: eco_route
	@$(STAGE) $(BUILD_DIR)/eco_swap $(OR_COMMON) flow/eco_size.tcl flow/eco_swap.tcl $(call stage_db,eco_route) -- \
		sh -c 'env INPUT_DB=$(call stage_db,eco_route) ECO_SWAP_STEP=choose $(OPENROAD) flow/eco_swap.tcl && \
		env INPUT_DB=$(call stage_db,eco_route) ECO_SWAP_STEP=apply $(OPENROAD) flow/eco_swap.tcl'

final: eco_swap
	@$(STAGE) $(BUILD_DIR)/final $(OR_COMMON) flow/final.tcl $(call stage_db,eco_swap) -- \
		env INPUT_DB=$(call stage_db,eco_swap) $(OPENROAD) flow/final.tcl

# ECO on the routed database, in two sessions: repair on extracted
# parasitics, global routes for the touched nets and every wire removed, then
# detailed routing of the whole block inside the guides, in a session without
# parasitics. Routing on the routed wires outgrew the machine's memory, at
# 44 to 49 GB (runs: second and third full pass). The ECO's detailed routing,
# like the stage before it, needs the whole machine.
eco_repair: detail_route
	@$(STAGE) $(BUILD_DIR)/eco_repair $(OR_COMMON) flow/eco_repair.tcl flow/eco_size.tcl $(call stage_db,detail_route) \
		$(BUILD_DIR)/detail_route/drc.rpt -- env INPUT_DB=$(call stage_db,detail_route) \
		ROUTE_DRC=$(BUILD_DIR)/detail_route/drc.rpt $(OPENROAD) flow/eco_repair.tcl

eco_route: eco_repair
	@$(STAGE) $(BUILD_DIR)/eco_route $(OR_COMMON) flow/routing.tcl flow/eco_route.tcl $(call stage_db,eco_repair) -- \
		env INPUT_DB=$(call stage_db,eco_repair) $(OPENROAD) flow/eco_route.tcl

# The GDS is streamed by the platform's KLayout script from the final DEF and
# the cells' layouts. The SRAM views have no layout and stay empty cells.
GDS_DIR = $(BUILD_DIR)/gds
gds: final
	@$(STAGE) $(GDS_DIR) flow/gds.sh $(BUILD_DIR)/final/$(DESIGN).def -- \
		env DEF=$(BUILD_DIR)/final/$(DESIGN).def flow/gds.sh

# Hand-off views
# The abstract LEF and the SS models come from one session, the FF models
# from another. The GDS, the netlist and the SPEF are the final stage's; the
# text views, the clock arrival table and the two netlists are written by
# the project's hand-off targets (Makefile), in the form that is committed.
HANDOFF_DIR = $(BUILD_DIR)/handoff
handoff_corner = @$(STAGE) $(BUILD_DIR)/handoff_$(1) $(OR_COMMON) flow/handoff.tcl scripts/model_derates.py $(BUILD_DIR)/final/$(DESIGN).odb \
	$(BUILD_DIR)/final/$(DESIGN).spef -- env INPUT_DB=$(BUILD_DIR)/final/$(DESIGN).odb \
	SPEF=$(BUILD_DIR)/final/$(DESIGN).spef HANDOFF_CORNER=$(1) $(OPENROAD) flow/handoff.tcl

handoff: gds
	$(call handoff_corner,slow)
	$(call handoff_corner,fast)
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)
	cp $(BUILD_DIR)/gds/$(DESIGN).gds $(BUILD_DIR)/final/$(DESIGN).v $(BUILD_DIR)/final/$(DESIGN).spef $(HANDOFF_DIR)
	$(MAKE) --no-print-directory handoff-views-build handoff-netlists

ci-flow: global_place
	@$(STAGE) $(BUILD_DIR)/ci $(OR_COMMON) flow/ci_checks.tcl $(call stage_db,global_place) -- \
		env INPUT_DB=$(call stage_db,global_place) $(OPENROAD) flow/ci_checks.tcl

placed-image: place
	@$(STAGE) $(BUILD_DIR)/image flow/image.tcl $(call stage_db,place) -- \
		env INPUT_DB=$(call stage_db,place) IMAGE_NAME=placed_full.png QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/image.tcl
	@convert $(BUILD_DIR)/image/placed_full.png -resize 600x -colors 64 PNG8:doc/images/placed.png

routed-image: final
	@$(STAGE) $(BUILD_DIR)/routed_image flow/image.tcl $(BUILD_DIR)/final/$(DESIGN).odb -- \
		env INPUT_DB=$(BUILD_DIR)/final/$(DESIGN).odb IMAGE_NAME=routed_full.png QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/image.tcl
	@convert $(BUILD_DIR)/routed_image/routed_full.png -resize 600x -colors 64 PNG8:doc/images/routed.png

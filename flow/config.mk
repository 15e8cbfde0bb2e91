# Flow settings for pga, by stage

# Design and kit
export DESIGN = pga
export PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
export LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
export BUILD_DIR = build/pga
export SCRATCH_DIR = build/flow
export THREADS ?= 4

# Libraries
# The first Vt named gives the flops and the clock cells. The slow corner
# (SS, 0.63 V, 100 C) is the one that synthesis and repair close against.
VT_TAGS = LVT RVT SLVT
lib_set = $(foreach vt,$(VT_TAGS),$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
export MACROS = fakeram_256x128 fakeram_256x64 fakeram7_256x32
export MACRO_LIBS = $(MACROS:%=$(LIB_DIR)/%.lib)
export SLOW_LIBS = $(call lib_set,SS)
export FAST_LIBS = $(call lib_set,FF)
export FLOP_LIB = $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
export TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export CELL_LEFS = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	$(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
export MACRO_LEFS = $(MACROS:%=$(PLATFORM_DIR)/lef/%.lef)

# Synthesis
# DFFHQx4 has no scan twin, so every flop must map to DFFHQNx*.
export DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
# Repair may size the scan flops that hold the lanes' products: SDFHx1 drove
# 26 fF on the worst setup path of the first pass. Falling-edge scan flops,
# clock gates and DFFHQx4 stay barred.
export REPAIR_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4*
export CLOCK_PERIOD_PS = 889
export SLVT_MAX_PCT = 35
export TIE_HI = TIEHIx1_ASAP7_75t_L H
export TIE_LO = TIELOx1_ASAP7_75t_L L

# Floorplan
# The outline is fixed at RTL freeze: 231.12 x 276.48 um, whose 226.8 x
# 272.16 um core the synthesised cells, taps and macros of the frozen RTL fill
# to 46%, at an aspect ratio of 1.20. The floorplan check measures that start
# on the floorplan database and holds the final utilization to 46 +- 5%.
export DIE_WIDTH = 231.12
export DIE_HEIGHT = 276.48
export UTILIZATION_PCT = 46
export UTILIZATION_BAND_PCT = 5
# A step of the 2.16 um core grid moves the start by 0.37 to 0.44 points.
export UTILIZATION_START_BAND_PCT = 0.5
export CORE_MARGIN = 2.16
export SITE = asap7sc7p5t
export MACRO_HALO = 2.16
export PAIR_CHANNEL = 16.2
export CENTRE_BAND = 40.5
export TAP_CELL = TAPCELL_ASAP7_75t_L
export TAP_DISTANCE = 25
export PIN_LAYER_HORIZONTAL = M4
export PIN_LAYER_VERTICAL = M5
export SIGNAL_LAYERS = M2-M7
export CLOCK_LAYERS = M5-M7

# Scan
export SCAN_CHAINS = 16
export SCAN_BALANCE_PCT = 5

# Placement
# Timing-driven global placement took 74 minutes and did not end better after
# repair (runs: first placement), so the placer is routability-driven only.
export GPL_TIMING_DRIVEN ?= 0
export PLACE_DENSITY = 0.62
export SETUP_MARGIN_PS = 0
# Electrical repair keeps a margin below the Liberty limits: in the first
# pass, 111 network pins reached up to 392 ps against 320 after routing, and
# two outputs 24.1 fF against 23.0.
export SLEW_MARGIN_PCT = 20
export CAP_MARGIN_PCT = 10

# Clock tree
# SLVT buffers shorten the insertion delay of a tree over 13,000 flops.
# Clock wires are estimated with the resistance and capacitance per micron
# that the second full pass's extracted tree gave over its 76 nets longer than
# 60 um: 26.8 ohm and 0.152 fF per routed micron, with 16% more routed length
# than the placement estimate, so 31.1 ohm and 0.176 fF per estimated micron.
# M5's 19.3 ohm and 0.172 fF, used until then, had left lane 0's longest
# branch at half its extracted delay, and the routed skew at 141.6 ps against
# 79.2 ps estimated. scripts/clock_wire_rc.py computes these figures.
export CLOCK_WIRE_RES = 0.0311
export CLOCK_WIRE_CAP = 0.176
export CLOCK_PORT_BUFFER = BUFx24_ASAP7_75t_SL
export CLOCK_ROOT_BUFFER = BUFx12f_ASAP7_75t_SL
export CLOCK_BUFFERS = BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
export CLOCK_MACRO_BUFFER = BUFx16f_ASAP7_75t_SL
export CLOCK_GATE_CELL = ICGx4_ASAP7_75t_SL
export CLOCK_CLUSTER_SIZE = 20
export CLOCK_CLUSTER_DIAMETER = 30
export CLOCK_INSERTION_MAX_PS = 350
export CLOCK_SKEW_MAX_PS = 80
# Hold is repaired to 10 ps above zero: the first pass lost 7.6 ps of hold
# between global route and sign-off's extracted timing, and flat timing at a
# top reads a block's hold some picoseconds worse than the block alone.
export HOLD_MARGIN_PS = 10

# Routing
# Signals stay on M2 to M7 and the clock on M5 to M7; M8 and M9 carry power.
export ROUTE_ADJUSTMENTS = M2 0.5 M3 0.3 M4 0.15 M5 0.15 M6 0.15 M7 0.15
# Global routing repairs and routes again this many times (flow/global_route.tcl):
# a second round read worse setup and hold than the first in the trials.
export ROUTE_REPAIR_ROUNDS = 1
# Detailed routing holds 42 GB after its first iteration. At twelve threads
# run E's was killed for memory at 46.7 GiB in its first optimization pass,
# where run D's had peaked at 46.8 GB and finished, so it runs at eight
# (runs: fourth full pass).
export ROUTE_THREADS ?= 8
# The router's last marker, against u_phase_ram's obstruction, stood alone
# from the seventh iteration on in run C and trial 1, and the further
# iterations took ten minutes without moving it: 16 iterations leave margin.
export ROUTE_ITERATIONS = 16
# The ECO repairs with margins of its own, since it routes the whole block
# again after the repair. On run D's routed database it read +0.4 ps of setup
# on its estimate and sign-off read -4.3 ps after the reroute; a network net
# at 256 ps of transition, inside the 20% margin, came back at 361 ps
# (runs: third full pass, ECO trial). 15 ps is three times that setup loss.
# The slew margin was 35% (208 ps) until run G, in which a network net, left
# at 203 ps on the routed database, came back from the reroute with 27.4 fF
# for 17.3 fF and 326 ps at sign-off (u_network/_15363_; runs: sixth pass).
# 40% holds a net at 192 ps, which covers that 61% growth.
export ECO_SETUP_MARGIN_PS = 15
# The setup repair runs in rounds, with the extracted parasitics read again
# after each (flow/eco_repair.tcl): a round's own estimate of the nets that it
# changes is no measure of what it gained. Each round took 4 to 5 minutes on
# run F's database.
export ECO_SETUP_ROUNDS = 6
export ECO_SETUP_ROUND_GAIN_PS = 2
# Sizing on the extracted values after the rounds (flow/eco_size.tcl): a
# larger cell is taken when it gains its endpoint at least this much. A trial
# took 0.05 s on the port path from m_axis_tready and 1.1 s in a lane's
# datapath on run H's final database, so each sizing step stops after
# ECO_SIZE_SECONDS, worst endpoints first; the passes end early when one
# resizes nothing.
export ECO_SIZE_MIN_GAIN_PS = 0.5
export ECO_SIZE_PASSES = 3
export ECO_SIZE_ENDPOINTS = 200
export ECO_SIZE_SECONDS = 900
# Registers that capture from an input port are repaired for hold with this
# much more uncertainty, for the port budgets that sign-off reads at FF alone
# (flow/eco_repair.tcl).
export ECO_PORT_HOLD_MARGIN_PS = 10
export ECO_SLEW_MARGIN_PCT = 40
# The ECO routes the whole block again, with the same threads.
export ECO_ROUTE_THREADS ?= 8
# Threshold voltage swaps after the ECO's routing (flow/eco_swap.tcl) bring
# each endpoint to this slack on the extracted values. The final stage fills
# and extracts again, so a small margin is kept.
export ECO_SWAP_TARGET_PS = 2

# Final
# The rows carry the implant of their cells' Vt, so each Vt has its fillers.
export FILL_CELLS = $(foreach vt,L R SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
export CELL_GDS = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
export PYTHON_EXE ?= /opt/eda/bin/python3

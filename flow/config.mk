export PLATFORM = ihp-sg13g2
export DESIGN_NAME = pn_tracker
export FLOW_VARIANT ?= base

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
export WORK_HOME ?= $(PROJECT_DIR)/build/flow

# SOURCES
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)) \
                        $(sort $(wildcard $(PROJECT_DIR)/rtl/ihp/*.sv))
export SDC_FILE ?= $(PROJECT_DIR)/flow/constraints/pn_tracker_func.sdc
export SYNTH_HDL_FRONTEND = slang

# MACROS AND CORNERS
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_CELLS = RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist

export ADDITIONAL_LEFS = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lef/$(cell).lef)
export ADDITIONAL_GDS = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/gds/$(cell).gds)

export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lib/$(cell)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lib/$(cell)_fast_1p32V_m55C.lib)

# Synthesis maps against the slow corner, which sets the clock.
export LIB_FILES = $(SLOW_LIB_FILES)

# SYNTHESIS
export SYNTH_SCRIPT = $(FLOW_DIR)/synth.tcl
export SYNTH_HIERARCHICAL = 0
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8330
export CLOCK_GATE_CELL = sg13g2_slgcp_1
export CLOCK_GATE_MIN_FLOPS = 4              # smaller groups keep their enable muxes

# The platform bars both clock gates. Synthesis may use sg13g2_slgcp_1, which
# the RTL instantiates for the root gates and clockgate infers, so it is taken
# off the list here. The resizer hooks bar it again, so that repair never
# clones or resizes a gate.
override DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2
export DONT_USE_CELLS
export RESIZER_DONT_USE = sg13g2_slgcp_1
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/resizer_dont_use.tcl
export PRE_RESIZE_TCL = $(FLOW_DIR)/resizer_dont_use.tcl

# FLOORPLAN
# The outline was fixed at RTL freeze from 53% starting utilization at 1.6:1
# (runs r08 and r09), so that a netlist change cannot move it. flow/floorplan.py
# reports the utilization that the netlist gives in this core.
export DIE_AREA = 0 0 2444.64 1538.46
export CORE_AREA = 10.08 11.34 2434.56 1527.12

export REMOVE_ABC_BUFFERS = 1
export MAKE_TRACKS = $(FLOW_DIR)/make_tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1

export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/pin_place.tcl
export POST_TAPCELL_TCL = $(FLOW_DIR)/root_gates.tcl
export PIN_ORDER_FILE = $(FLOW_DIR)/pin_order.cfg
export LANE_CHANNEL = 120                    # correlator lane channels (um)
export SLICE_CHANNEL = 230                   # loop state channels (um)
export COLUMN_GAP = 100                      # between the middle and east columns (um)
export MACRO_HALO_PINS = 20                  # keep-out on a macro's pin edge (um)
export MACRO_HALO = 10                       # keep-out on its other edges (um)
export CHANNEL_MOUTH = 20                    # soft blockage each side of a channel's open end (um)

# WIRE PARASITICS
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/layer_rc.tcl

# POWER GRID
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# PLACEMENT
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# SCAN
# Flops become scan flops right after the floorplan, ahead of the grid step,
# whose global_connect then ties their supplies. After global placement they
# are stitched into eight chains by location and scan_en is buffered. The
# synchronizer stages stay plain flops. The spare clusters go in after the
# stitching, so that no chain holds a spare flop.
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_replace.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/post_global_place.tcl

# ELECTRICAL REPAIR
# Run r05 routed with weak cells on nets of 130 to 210 fF (2.2 to 2.7 ns each at
# the slow corner) that repair had passed on placement estimates, and r14's
# register read path still had drivers at 0.67 to 0.92 ns of slew on routed
# loads of 146 to 254 fF. Repair aims at 20% of Liberty's 2.507 ns slew limit
# (0.50 ns) and 60% of its capacitance limits, after placement and again on
# the global route.
export SLEW_MARGIN = 80
export CAP_MARGIN = 40

# CLOCK TREE
# Liberty's fanout limit of 8 binds the tree too. The leaf clusters are
# driven by sg13g2_buf_8, since sg13g2_buf_16 on eight flops spent most of
# the idle clock power in run r05. CTS_ARGS replaces the flow's arguments,
# so the cluster size and buffer distance are repeated here.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 200
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
                  -sink_clustering_size $(CTS_CLUSTER_SIZE) \
                  -distance_between_buffers $(CTS_BUF_DISTANCE) \
                  -sink_clustering_buffer sg13g2_buf_8
export PRE_CTS_TCL = $(FLOW_DIR)/pre_cts.tcl

# Port budgets follow the built tree, so timing repair moves from the CTS
# step into POST_CTS_TCL, after the func SDC is read again. ORFS no longer
# sets SDC_FILE in that stage.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export FUNC_SDC = $(FLOW_DIR)/constraints/pn_tracker_func.sdc

# REPAIR MARGINS
# With the calibrated wire estimate, global-route slack of sign-off's worst
# endpoints on r10's base read 0.04 ns low at the median and at most 0.22 ns
# low for nine in ten (runs/r10_correlation.rst), so setup repair keeps no
# margin of its own (SETUP_SLACK_MARGIN unset). The paths that it reads high,
# register reads at -0.46 ns on r11's base, are left to the ECO rounds on
# sign-off's extraction. Hold at 0.05 ns left r11's base 0.016 ns over at the
# fast corner on sign-off's extraction.
export HOLD_SLACK_MARGIN = 0.05

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/post_global_route.tcl

# FILL
# Filler goes in after detailed routing, where decap cells are not clean, so
# the list holds plain fill cells only.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

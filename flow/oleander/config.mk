# Oleander-PCM chip on IHP SG13G2, for OpenROAD-flow-scripts
OLEANDER_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(OLEANDER_FLOW)/../..)
PYTHON ?= python3

export PLATFORM = ihp-sg13g2
export DESIGN_NAME = oleander
export DESIGN_NICKNAME = oleander

# lane views: the placed abstract that flow/lane writes
export LANE_VIEWS ?= $(PROJECT_ROOT)/build/lane/results/ihp-sg13g2/lane/base
export LANE_LEF ?= $(LANE_VIEWS)/lane.lef

# scan: the lane's sub-chains, as its own stitch wrote them
export SCAN_BLOCK_ORDER ?= $(PROJECT_ROOT)/build/lane/reports/ihp-sg13g2/lane/base/scan_order.txt

SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
BANK_MACRO = RM_IHPSG13_1P_1024x64_c2_bm_bist
PLAYOUT_MACRO = RM_IHPSG13_2P_1024x32_c2_bm_bist

# synthesis
# The lane is a hardened block: synthesis takes it from its Liberty view, so
# its RTL stays out, and the top never waits on a lane edit that parses alone.
OLEANDER_SOURCES ?= $(shell $(PYTHON) -c 'import json; print(" ".join("$(PROJECT_ROOT)/" + f for f in json.load(open("$(PROJECT_ROOT)/design.json"))["files"]))')
export VERILOG_FILES = $(filter-out $(PROJECT_ROOT)/rtl/lane/%,$(OLEANDER_SOURCES))
export SDC_FILE ?= $(PROJECT_ROOT)/flow/constraints/oleander_func.sdc
# the flow unsets SDC_FILE after synthesis; the post-tree hook reads it again
export OLEANDER_SDC := $(SDC_FILE)
export SYNTH_HDL_FRONTEND = slang

# Units keep their own modules, so that cells can be counted by unit.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)
export ABC_CLOCK_PERIOD_IN_PS = 9766

# The default ABC script gives slow logic on this kit, so map with the area
# script, which maps for delay, and let floorplan strip its buffers.
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1

# Pads would serve ABC as buffers. The platform adds its own list to this one.
export DONT_USE_CELLS = sg13g2_IOPad* sg13g2_Filler* sg13g2_Corner bondpad* sg13g2_antennanp
export DONT_BUFFER_PORTS = 1

# macros: the ten SRAMs and the lane blocks
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(BANK_MACRO).lef \
                         $(SRAM_DIR)/lef/$(PLAYOUT_MACRO).lef \
                         $(LANE_LEF)
export ADDITIONAL_LIBS = $(SRAM_DIR)/lib/$(BANK_MACRO)_typ_1p20V_25C.lib \
                         $(SRAM_DIR)/lib/$(PLAYOUT_MACRO)_typ_1p20V_25C.lib \
                         $(LANE_VIEWS)/lane_typ.lib
export ADDITIONAL_TYP_LIBS = $(ADDITIONAL_LIBS)
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(BANK_MACRO)_slow_1p08V_125C.lib \
                              $(SRAM_DIR)/lib/$(PLAYOUT_MACRO)_slow_1p08V_125C.lib \
                              $(LANE_VIEWS)/lane_slow.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(BANK_MACRO)_fast_1p32V_m55C.lib \
                              $(SRAM_DIR)/lib/$(PLAYOUT_MACRO)_fast_1p32V_m55C.lib \
                              $(LANE_VIEWS)/lane_fast.lib
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(BANK_MACRO).gds \
                        $(SRAM_DIR)/gds/$(PLAYOUT_MACRO).gds \
                        $(LANE_VIEWS)/6_final.gds

# floorplan: die, core, notch, pads and macro places come from the floorplan
# script, which runs whenever make reads this file
export FLOORPLAN_DIR ?= $(or $(WORK_HOME),$(PROJECT_ROOT)/build/oleander)/floorplan
FLOORPLAN_RESULT := $(shell $(PYTHON) $(PROJECT_ROOT)/flow/floorplan/floorplan.py --out $(FLOORPLAN_DIR) --lane-lef $(LANE_LEF) 2>&1 || echo FAILED)
ifneq ($(filter FAILED,$(FLOORPLAN_RESULT)),)
  $(error floorplan script: $(FLOORPLAN_RESULT))
endif
include $(FLOORPLAN_DIR)/floorplan.mk

export FOOTPRINT_TCL = $(OLEANDER_FLOW)/pad_ring.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/scan/scan_replace.tcl
export MAKE_TRACKS = $(OLEANDER_FLOW)/tracks.tcl
export FASTROUTE_TCL = $(OLEANDER_FLOW)/fastroute.tcl
export MACRO_PLACEMENT_TCL = $(OLEANDER_FLOW)/macros.tcl
export TAPCELL_TCL = $(OLEANDER_FLOW)/rows.tcl
export PDN_TCL = $(OLEANDER_FLOW)/pdn.tcl
export POST_PDN_TCL = $(OLEANDER_FLOW)/reserve.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Wire RC of the estimates before routing, fitted on the extraction
# (runs/rc_correlation.rst); every stage's load.tcl reads it.
export LAYER_PARASITICS_FILE = $(OLEANDER_FLOW)/set_rc.tcl

# placement at the slow corner
# The hub spreads along the corridors at this density, which leaves their
# tracks to the bank and lane buses.
export PLACE_DENSITY = 0.35
# Timing-driven global placement stops in its rebuffering on this design
# (RSZ-2008, "wire step options empty"), with or without placement regions,
# so the placer runs without it. The resizer repairs after global placement.
export GPL_TIMING_DRIVEN = 0
# Routability-driven placement spreads the hub where the crossbar's buses
# meet; at a density of 0.6 its inflation diverged (GPL-0305).
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(OLEANDER_FLOW)/place_guides.tcl
export POST_DETAIL_PLACE_TCL = $(OLEANDER_FLOW)/place_repair.tcl
# improve_placement moved hub part cells up to 19 um out of their boxes for
# wire length (probe dpl-probe-1), so detailed placement only legalizes.
export ENABLE_DPO = 0
export SETUP_SLACK_MARGIN = 0.0
export HOLD_SLACK_MARGIN = 0.05

# clock tree: IHP's fanout limit of 8 binds the tree. The tree builder
# balances the lanes' clock pins with the insertion delay of their views.
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUF_DISTANCE = 200
# The tree builder's macro sinks (lanes, playout macros, bank clock gates)
# were clustered four at a time within 1,569 um, so lane 3's clock came over a
# long wire from a leaf it shared, 0.52 ns at the fast corner before routing
# (top-grt-7). Each macro sink now gets its own leaf within 200 um.
# Left to itself the tree builder took sg13g2_buf_16 for every tree buffer and
# dummy load, and those 740 buffers drew 16.3 of the chip's 19.1 mW of clock
# power in release 1.0. The list below keeps buf_16 at the root, buf_8 and
# buf_4 in the tree and buf_4 at the leaves, and repeaters every 200 um in
# place of 100: in probes cts-100, cts-200 and cts-300 on one placement this
# took the clock group's power from 6.2 to 3.4 mW on the flow's estimate, and
# the latest core register from 4.71 to 4.55 ns. CTS_ARGS replaces the flags
# above, so they are repeated.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -distance_between_buffers 200 \
  -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -macro_clustering_size 2 -macro_clustering_max_diameter 200 \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_16 -sink_clustering_buffer sg13g2_buf_4
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(OLEANDER_FLOW)/pre_cts.tcl
export POST_CTS_TCL = $(OLEANDER_FLOW)/post_cts.tcl

# routing: diodes at the lane boundary before the first global route, and
# fill cells only, since decap cells break Metal1 rules
export PRE_GLOBAL_ROUTE_TCL = $(OLEANDER_FLOW)/pre_route.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
export SKIP_REPORT_METRICS = 1

# Global route: repair of slew, capacitance and long wires, one route judged
# for overflow, then setup and hold repair on its parasitics and an
# incremental reroute after each repair (global_route.tcl). A net longer than
# the wire limit gets buffers, so the longest bank and hub buses are buffered
# before detailed routing. 1,600 um is about the delay-optimal repeater
# spacing (RSZ-0065 gave 1,550 um); at 800 um the 2,940 buffers left six
# gcells over (top-grt-5).
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -allow_congestion -verbose
export GRT_MAX_WIRE_LENGTH = 1600
export GRT_SETUP_MARGIN = 0.2
export GRT_HOLD_MARGIN = 0.1

# Detailed routing: the diodes go in at global route, so one antenna repair
# round at most follows.
export MAX_REPAIR_ANTENNAS_ITER_DRT = 1

# The post-route ECO stage leaves every hold endpoint this much slack, since
# sign-off reads the lane boundary up to 0.077 ns optimistic through the
# lane's views (runs/flat_timing_r15.rst).
export ECO_HOLD_MARGIN = 0.08

# ... and every setup endpoint this much, the margin that R15 set for paths
# out of a lane: flat timing reads a lane's clock to output up to 0.136 ns
# later through its netlist than sign-off reads through its view, and with
# 0.1 ns flat timing of top-eco-4 missed func setup by 0.022 ns
# (runs/top_closure.rst).
export ECO_SETUP_MARGIN = 0.17

# Oleander-PCM chip: synthesis, floorplan, placement, clock tree, routing and
# GDS, with their reports.
# Run from the project root as 'make -C flow/oleander TARGET'. Results go to build/oleander.

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FLOW_HOME ?= /opt/orfs/flow
WORK := $(ROOT)/build/oleander
THREADS ?= 4
PYTHON ?= python3

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(ROOT)/flow/oleander/config.mk \
       WORK_HOME=$(WORK) NUM_CORES=$(THREADS)
RESULTS := $(WORK)/results/ihp-sg13g2/oleander/base
LOGS := $(WORK)/logs/ihp-sg13g2/oleander/base
REPORTS := $(WORK)/reports/ihp-sg13g2/oleander/base
LANE_VIEWS ?= $(ROOT)/build/lane/results/ihp-sg13g2/lane/base

.PHONY: synth floorplan global-place place cts route final eco eco2 eco3 eco4 eco5 eco6 eco7 eco8 eco9 reports image check pads-doc ci clean

synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

global-place:
	$(ORFS) $(RESULTS)/3_3_place_gp.odb

place:
	$(ORFS) place

cts: place
	$(ORFS) cts

# The top's own global route step (global_route.tcl), then the flow's
# detailed routing and fill cells.
route: cts
	mkdir -p $(LOGS)
	$(ORFS) --quiet run RUN_SCRIPT=$(ROOT)/flow/oleander/global_route.tcl > $(LOGS)/5_1_grt.log 2>&1
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# fill, extraction, final reports, netlist and the flow's GDS; the seal ring
# and fill shapes are added by flow/gds
final: route
	$(ORFS) do-finish do-gds

# Post-route ECO, a variant of its own that starts from the base variant's
# extracted database (eco.tcl), then the flow's fill, final report and GDS
# steps on its result. A later round would start from eco the same way.
RESULTS_OF = $(WORK)/results/ihp-sg13g2/oleander/$(1)
REPORTS_OF = $(WORK)/reports/ihp-sg13g2/oleander/$(1)
LOGS_OF = $(WORK)/logs/ihp-sg13g2/oleander/$(1)

define eco_round
	mkdir -p $(call RESULTS_OF,$(2)) $(call REPORTS_OF,$(2)) $(call LOGS_OF,$(2))
	cp $(call RESULTS_OF,$(1))/6_final.odb $(call RESULTS_OF,$(2))/5_9_eco_in.odb
	cp $(call RESULTS_OF,$(1))/6_final.spef $(call RESULTS_OF,$(2))/5_9_eco_in.spef
	cp $(call REPORTS_OF,$(1))/scan_order.txt $(call RESULTS_OF,$(2))/5_9_scan_order_in.txt
	cp $(call REPORTS_OF,$(1))/scan_order.txt $(call REPORTS_OF,$(2))/scan_order.txt
	$(if $(4),cp $(call REPORTS_OF,$(1))/$(4) $(call RESULTS_OF,$(2))/5_9_eco_in_drc.rpt)
	echo "# the ECO reads the constraints again after the parasitics" > $(call RESULTS_OF,$(2))/5_9_eco_in.sdc
	$(ORFS) FLOW_VARIANT=$(2) --quiet run RUN_SCRIPT=$(ROOT)/flow/oleander/$(3) > $(call LOGS_OF,$(2))/5_9_eco.log 2>&1
	$(ORFS) FLOW_VARIANT=$(2) ECO_ANTENNA_ROUNDS=$(or $(5),1) --quiet run RUN_SCRIPT=$(ROOT)/flow/oleander/eco_route.tcl > $(call LOGS_OF,$(2))/5_9_eco_route.log 2>&1
	$(ORFS) FLOW_VARIANT=$(2) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
endef

eco: final
	$(call eco_round,base,eco,eco.tcl)

# the second round, on the first's extraction; it also routes again the nets
# in the first round's final shorts (eco2.tcl). It has no antenna round: its
# detailed route took 40 iterations at about 4 minutes each, and a repair
# round with a second detailed route did not fit the time of run top-eco2-try6,
# and a repair started from the saved route stopped with GRT-0232 (top-eco2a-try1).
eco2: eco
	$(call eco_round,eco,eco2,eco2.tcl,5_9_eco_drc.rpt,0)

# the third round, on the second's extraction with each corner's wire
# capacitance (eco3.tcl); one antenna round in its routing session
eco3: eco2
	$(call eco_round,eco2,eco3,eco3.tcl,5_9_eco_drc.rpt,1)

# the fourth round, the third's steps again on its extraction, with buf_1
# and buf_2 barred from the slew repair and 20 routing iterations a pass
eco4: export ECO_REPAIR_DONT_USE = sg13g2_buf_1 sg13g2_buf_2
eco4: export ECO_DRT_ITERS = 20
eco4: eco3
	$(call eco_round,eco3,eco4,eco3.tcl,5_9_eco_drc.rpt,1)

# the fifth round, on the third's extraction: repair by resizing, delay cells
# at hold endpoints, the test clock's buffer and the SPI test clock's delay
# cells, and the margins beside the core closed to the reroute (eco5.tcl);
# up to two antenna rounds
eco5: eco3
	$(call eco_round,eco3,eco5,eco5.tcl,5_9_eco_drc.rpt,2)

# rounds six to eight, each on the previous one's extraction: the timer's
# violators added to the sizing and delay cells at macro inputs (eco6.tcl),
# buffers behind slow gates on the near-critical paths (eco7.tcl), and hold
# with a 0.02 ns margin and the last short routed again away from the lane
# that it crossed (eco8.tcl)
eco6: eco5
	$(call eco_round,eco5,eco6,eco6.tcl,5_9_eco_drc.rpt,2)

eco7: eco6
	$(call eco_round,eco6,eco7,eco7.tcl,5_9_eco_drc.rpt,2)

eco8: eco7
	$(call eco_round,eco7,eco8,eco8.tcl,5_9_eco_drc.rpt,2)

# round nine, tried and stopped before routing (eco9.tcl); not in the chain
eco9: eco8
	$(call eco_round,eco8,eco9,eco9.tcl,5_9_eco_drc.rpt,2)

# slack, paths and cells by unit after global placement, resizing and detailed
# placement, and the global router's congestion after detailed placement
reports: place
	mkdir -p $(WORK)/place
	for stage in 3_3_place_gp 3_4_place_resized 3_place; do \
	  STAGE=$$stage RESULTS_DIR=$(RESULTS) OUT_DIR=$(WORK)/place \
	  $(ORFS) --quiet run RUN_SCRIPT=$(ROOT)/flow/oleander/place_report.tcl \
	    > $(WORK)/place/$$stage.log 2>&1 || exit 1; \
	done
	cat $(WORK)/place/*.summary

image: place
	mkdir -p $(WORK)/place
	QT_QPA_PLATFORM=offscreen RESULTS_DIR=$(RESULTS) OUT_DIR=$(WORK)/place \
	  openroad -gui -no_splash -threads $(THREADS) -exit $(ROOT)/flow/oleander/place_image.tcl \
	  > $(WORK)/place/image.log 2>&1

check:
	$(PYTHON) $(ROOT)/scripts/check_floorplan.py --odb $(RESULTS)/3_place.odb \
	  --lane-lef $(LANE_VIEWS)/lane.lef --lane-odb $(LANE_VIEWS)/3_place.odb
	$(PYTHON) $(ROOT)/flow/floorplan/pads.py --check $(ROOT)/doc/pads.rst

pads-doc:
	$(PYTHON) $(ROOT)/flow/floorplan/pads.py --rst $(ROOT)/doc/pads.rst

# what CI runs: placement, whose legalized cells the floorplan check reads
ci: place check

clean:
	rm -rf $(WORK)/logs $(WORK)/objects $(WORK)/reports $(WORK)/results $(WORK)/place $(WORK)/floorplan

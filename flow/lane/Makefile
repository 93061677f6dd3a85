# Lane block: synthesis, floorplan, placement, clock tree, routing, GDS,
# abstract and timing views, and CI checks.
# Run from the project root as 'make -C flow/lane TARGET'. Results go to build/lane.

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FLOW_HOME ?= /opt/orfs/flow
WORK := $(ROOT)/build/lane
THREADS ?= 4
PYTHON ?= python3
SIGNOFF ?= signoff

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(ROOT)/flow/lane/config.mk \
       WORK_HOME=$(WORK) NUM_CORES=$(THREADS)
RESULTS := $(WORK)/results/ihp-sg13g2/lane/base
LOGS := $(WORK)/logs/ihp-sg13g2/lane/base
REPORTS := $(WORK)/reports/ihp-sg13g2/lane/base

.PHONY: synth floorplan global-place place cts route final abstract views abstract-placed check early ci clean

synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

# what CI runs: through global placement, then the log check
global-place:
	$(ORFS) $(RESULTS)/3_3_place_gp.odb

place:
	$(ORFS) place

cts:
	$(ORFS) cts

route:
	$(ORFS) route

# fill, extraction, final reports, netlist and GDS
final:
	$(ORFS) finish

# Each corner's view is written in a session of its own, because with several
# corners loaded every view gets the slow clock-to-output. 'abstract' writes
# the views of the routed block with its extracted parasitics, and 'views'
# writes them again from the routed block already in WORK (WORK=... on the
# command line for a copy). CI, which does not route, takes 'abstract-placed'
# from the placed database.
define write_views
	mkdir -p $(LOGS)
	for corner in slow typ fast; do \
	  ABSTRACT_CORNER=$$corner ABSTRACT_ODB=$(1) ABSTRACT_SPEF=$(2) RESULTS_DIR=$(RESULTS) \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
	  openroad -no_init -threads $(THREADS) -exit $(ROOT)/flow/lane/abstract.tcl \
	    > $(LOGS)/abstract_$$corner.log 2>&1 || exit 1; \
	done
	$(PYTHON) $(ROOT)/flow/lane/abstract_obstruct.py $(RESULTS)/lane.lef
endef

abstract: final
	$(call write_views,$(RESULTS)/6_final.odb,$(RESULTS)/6_final.spef)

views:
	$(call write_views,$(RESULTS)/6_final.odb,$(RESULTS)/6_final.spef)

abstract-placed: place
	$(call write_views,$(RESULTS)/3_place.odb,)

check:
	$(PYTHON) $(ROOT)/scripts/check_flow_log.py $(LOGS) $(REPORTS)

# constraints and taps on the database that CI placed
EARLY_ODB ?= $(RESULTS)/3_3_place_gp.odb
early: global-place
	cd $(ROOT) && $(SIGNOFF) run signoff/lane.toml --early $(EARLY_ODB) --out build/lane/early -j $(THREADS)

ci: global-place check early

clean:
	rm -rf $(WORK)/logs $(WORK)/objects $(WORK)/reports $(WORK)/results

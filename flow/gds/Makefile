# Seal ring and fill of the chip's GDS.
# Run from the project root as 'make -C flow/gds TARGET'. Results go to build/oleander/gds.

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
PDK_ROOT ?= /opt/pdk
PYTHON ?= python3
PYTHON_EXE ?= python3
THREADS ?= 4

KIT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
KLAYOUT = PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT) klayout -n sg13g2 -zz
RUN_DRC = $(PYTHON) $(KIT)/tech/drc/run_drc.py
SEAL_FILL = $(PYTHON_EXE) $(ROOT)/flow/gds/seal_fill.py --jobs $(THREADS)

TOP_VARIANT ?= eco
TOP_GDS := $(ROOT)/build/oleander/results/ihp-sg13g2/oleander/$(TOP_VARIANT)/6_final.gds
FLOORPLAN := $(ROOT)/build/oleander/floorplan/floorplan.json
OUT := $(ROOT)/build/oleander/gds

LANE_GDS := $(ROOT)/build/lane/results/ihp-sg13g2/lane/base/6_final.gds
TEST := $(ROOT)/build/gds-test
TEST_DIE := 700

.PHONY: chip density sram-wells test test-drc clean
.DELETE_ON_ERROR:

# die size from the floorplan that the top was built with
die = $(or $(shell $(PYTHON) -c 'import json, sys; d = json.load(open(sys.argv[1]))["die"]; \
        print(f"{d[2] - d[0]:g} {d[3] - d[1]:g}")' $(FLOORPLAN)),$(error no die size in $(FLOORPLAN)))

# The lanes carry no fill of their own, and the banks leave Metal5 to the
# top's straps, so the 800 um windows over them fell short of 25% (M1Fil.h to
# M5Fil.h). Fill goes over the lanes' layout on every metal and over the
# SRAMs on Metal5, clear of every drawn shape.
FILL_OVER := --fill-over lane --fill-over RM_IHPSG13_1P_1024x64_c2_bm_bist:Metal5 \
             --fill-over RM_IHPSG13_2P_1024x32_c2_bm_bist:Metal5

chip: $(OUT)/oleander.gds

$(OUT)/oleander.gds: $(TOP_GDS) $(ROOT)/flow/gds/seal_fill.py
	mkdir -p $(OUT)
	$(KLAYOUT) -r $(KIT)/tech/scripts/sealring.py -rd width=$(word 1,$(die)) -rd height=$(word 2,$(die)) \
	  -rd output=$(OUT)/seal_ring.gds > $(OUT)/seal_ring.log 2>&1
	$(SEAL_FILL) --input $< --top oleander --die $(die) --seal-ring $(OUT)/seal_ring.gds $(FILL_OVER) \
	  --output $@ --report $(OUT)/seal_fill.rpt

# the kit's density rules on the finished chip
density: $(OUT)/oleander.gds
	$(RUN_DRC) --path=$< --topcell=oleander --density_only --density_thr=$(THREADS) --run_dir=$(OUT)/density

# The kit's well rules on each SRAM macro's own GDS. Sign-off's chip DRC
# keeps the SRAMs' NWell but not their taps when it black-boxes them, and
# then reads the bit array's NWell stripes as wells of different nets
# (NW.b1); this is the check that stands in for those markers.
SRAMS := RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist
WELL_CHECK = $(PYTHON_EXE) $(ROOT)/flow/gds/well_check.py

sram-wells:
	mkdir -p $(TEST)
	$(WELL_CHECK) --write-bad-case $(TEST)/well_bad.gds
	@if $(WELL_CHECK) --gds $(TEST)/well_bad.gds --top well_bad > $(TEST)/well_bad.log 2>&1; then \
	  echo "well check passed a layout with NWell 1 um apart"; exit 1; fi
	for sram in $(SRAMS); do \
	  $(WELL_CHECK) --gds $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/$$sram.gds --top $$sram || exit 1; \
	done

# The routed lane, placed in the middle of a 700 um die, as a block, as a block
# open to metal fill, and with its cells and wires moved up into the top. Then
# every bad input must be refused with its own message.
test:
	mkdir -p $(TEST)
	$(PYTHON_EXE) $(ROOT)/tests/cases/gds/make_cases.py --lane $(LANE_GDS) --out $(TEST)
	$(KLAYOUT) -r $(KIT)/tech/scripts/sealring.py -rd width=$(TEST_DIE) -rd height=$(TEST_DIE) \
	  -rd output=$(TEST)/seal_ring.gds > $(TEST)/seal_ring.log 2>&1
	$(call filled,lane_block,lane_block)
	$(call filled,lane_open,lane_block,--fill-over lane)
	$(call filled,lane_core,lane_core)
	$(call filled,lane_metal5,lane_block,--fill-over lane:Metal5)
	$(call refused,missing_top,$(TEST)/lane_block.gds --top oleander,no cell 'oleander')
	$(call refused,wrong_die,$(TEST)/lane_block.gds --top gds_test --die 3540 3540,not the expected)
	$(call refused,offset_die,$(TEST)/offset_die.gds --top gds_test,not (0, 0))
	$(call refused,filled_twice,$(TEST)/lane_block.filled.gds --top gds_test,sealed or filled before)
	$(call refused,missing_file,$(TEST)/absent.gds --top gds_test,missing input)
	$(call refused,empty_block,$(TEST)/empty_block.gds --top gds_test,has no layout)
	$(call refused,unknown_block,$(TEST)/lane_block.gds --top gds_test --fill-over ram,names no cell)
	$(call refused,unknown_metal,$(TEST)/lane_block.gds --top gds_test --fill-over lane:Metal9,not a fill metal)

define filled
	$(SEAL_FILL) --input $(TEST)/$(2).gds --top gds_test --die $(TEST_DIE) $(TEST_DIE) $(3) \
	  --seal-ring $(TEST)/seal_ring.gds --output $(TEST)/$(1).filled.gds --report $(TEST)/$(1).rpt
endef

# a bad input must fail with the expected message, never pass or crash
define refused
	@if $(SEAL_FILL) --input $(2) --seal-ring $(TEST)/seal_ring.gds --output $(TEST)/refused_$(1).gds \
	    --report $(TEST)/refused_$(1).rpt > $(TEST)/refused_$(1).log 2>&1; then \
	  echo "$(1): bad input was accepted"; exit 1; fi
	@grep -q "$(3)" $(TEST)/refused_$(1).log || { echo "$(1): failed without the expected message"; \
	  cat $(TEST)/refused_$(1).log; exit 1; }
	@echo "$(1): refused, $$(tail -n 1 $(TEST)/refused_$(1).log)"
endef

# The kit's full rules and its density rules on two of the test layouts. With
# --mp the kit's script only logs a rule deck that crashed, and merges the
# others' reports.
test-drc: test
	status=0; \
	for case in lane_block lane_core; do \
	  rm -rf $(TEST)/drc_$$case $(TEST)/density_$$case; \
	  $(RUN_DRC) --path=$(TEST)/$$case.filled.gds --topcell=gds_test --mp=$(THREADS) --density_thr=1 \
	    --run_dir=$(TEST)/drc_$$case > $(TEST)/drc_$$case.log 2>&1 || status=1; \
	  if grep -q "generated an exception" $(TEST)/drc_$$case.log; then \
	    echo "$$case: a rule deck crashed, see $(TEST)/drc_$$case.log"; status=1; fi; \
	  $(RUN_DRC) --path=$(TEST)/$$case.filled.gds --topcell=gds_test --density_only \
	    --density_thr=$(THREADS) --run_dir=$(TEST)/density_$$case > $(TEST)/density_$$case.log 2>&1 || status=1; \
	  $(PYTHON) -c "$$COUNT_MARKERS" $$case $(TEST)/drc_$$case $(TEST)/density_$$case || exit 1; \
	done; \
	exit $$status

# markers by rule in each run's report, failing on a missing or unreadable one
define COUNT_MARKERS
import collections, pathlib, sys, xml.etree.ElementTree as tree
for folder in sys.argv[2:]:
    reports = sorted(pathlib.Path(folder).glob("*.lyrdb"))
    if len(reports) != 1:
        sys.exit(f"{folder}: expected one report, found {len(reports)}")
    root = tree.parse(reports[0]).getroot()
    if root.find("items") is None:
        sys.exit(f"{reports[0]}: no items section")
    counts = collections.Counter(item.findtext("category").strip("'") for item in root.find("items"))
    print(f"{sys.argv[1]} {pathlib.Path(folder).name}: {sum(counts.values())} markers")
    for rule, count in sorted(counts.items()):
        print(f"  {rule:<20} {count}")
endef
export COUNT_MARKERS

clean:
	rm -rf $(OUT) $(TEST)

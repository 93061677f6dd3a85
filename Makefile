# Oleander-PCM: top-level targets. Every result lands under build/.

SIGNOFF ?= signoff
JOBS ?= 8
THREADS ?= 4
# Thread counts of the full flow, pinned by stage to those of the runs behind
# the figures: the lane of lane-route-3b on 3; the chip's synthesis to clock
# tree, detailed routing and extraction on 8, its global route and ECO stages
# on 4. The lane and the chip through the clock tree came out the same on 3
# and 8 threads (runs signoff-clean-1 and -2, runs/top_closure.rst); the
# later stages were not compared at other counts.
LANE_THREADS ?= 3
TOP_THREADS ?= 8
TOP_GRT_THREADS ?= 4
TOP_ECO_THREADS ?= 4
PYTHON ?= python3

# the chip's synthesis and placement are the base variant; its final
# database is the post-route ECO stage's
TOP_VARIANT ?= eco
SYNTH_RESULTS := build/oleander/results/ihp-sg13g2/oleander/base
TOP_RESULTS := build/oleander/results/ihp-sg13g2/oleander/$(TOP_VARIANT)
# the chip's sign-off run folder, which the own checks and reports read
TOP_SIGNOFF ?= build/signoff/oleander
# the chip's constraints, which an ECO's patched copy replaces
TOP_SDC_DIR ?= flow/constraints

.PHONY: test model-test bench mutants lane-ci lane-place lane-abstract lane-final top-synth top-place handoff \
        early ci-flow four-state cell-count model clean signoff top-final chip-gds \
        signoff-lane signoff-top own-checks

# what CI runs, in order
test: model-test bench eco1-bench mutants lane-ci lane-abstract top-synth early ci-flow

model-test:
	$(PYTHON) -m pytest -q -p no:cacheprovider tests

bench:
	$(SIGNOFF) run signoff/oleander.toml --only lock,design,bench,coverage -j $(JOBS) --out build/signoff/ci-oleander-bench

mutants:
	$(SIGNOFF) run signoff/oleander.toml --only mutants -j $(JOBS) --out build/signoff/ci-oleander-mutants
	$(SIGNOFF) run signoff/lane.toml --only lock,design,mutants -j $(JOBS) --out build/signoff/ci-lane-mutants

# lane through global placement, its log check and its early sign-off
lane-ci:
	$(MAKE) -C flow/lane ci THREADS=$(THREADS)

lane-place:
	$(MAKE) -C flow/lane place THREADS=$(THREADS)

# placed views for CI; the routed lane and its views for the full flow
lane-abstract:
	$(MAKE) -C flow/lane abstract-placed THREADS=$(THREADS)

lane-final:
	$(MAKE) -C flow/lane abstract THREADS=$(LANE_THREADS)

top-synth:
	$(MAKE) -C flow/oleander synth THREADS=$(THREADS)

top-place:
	$(MAKE) -C flow/oleander place reports image THREADS=$(THREADS)

# the top's constraints on its synthesized netlist
early:
	$(SIGNOFF) run signoff/oleander.toml --early $(SYNTH_RESULTS)/1_2_yosys.v -j $(JOBS) --out build/signoff/ci-oleander-early

# the top through global placement, held to the floorplan and scan targets
ci-flow:
	$(MAKE) -C flow/oleander ci THREADS=$(THREADS)

# Every level from a clean checkout to GDS: the lane, release 1.1's chip and
# ECO 1 on both, then the sign-off command on the ECO's lane and chip, and
# the project's own checks and strict antenna check on the ECO's chip. A
# failing step does not stop the others; the target fails at the end if any
# failed. Release 1.1's lane and chip keep their own targets (signoff-lane,
# signoff-top, own-checks); runs/signoff.csv records the ECO's lane.
signoff:
	$(MAKE) lane-final top-final chip-gds
	$(MAKE) eco1-synth eco1-lane eco1 eco1-gds
	status=0; \
	for step in signoff-lane-eco1 signoff-eco1 own-checks-eco1 antenna-eco1 wide-space-eco1; do \
	  $(MAKE) $$step || { echo "make signoff: $$step failed"; status=1; }; \
	done; \
	exit $$status

top-final:
	$(MAKE) -C flow/oleander $(TOP_VARIANT) image THREADS=$(TOP_THREADS) \
	  GRT_THREADS=$(TOP_GRT_THREADS) ECO_THREADS=$(TOP_ECO_THREADS)

chip-gds:
	$(MAKE) -C flow/gds chip TOP_VARIANT=$(TOP_VARIANT) THREADS=$(THREADS)

signoff-lane:
	$(SIGNOFF) run signoff/lane.toml -j $(JOBS) --out build/signoff/lane

signoff-top:
	$(SIGNOFF) run signoff/oleander.toml -D variant=$(TOP_VARIANT) -j $(JOBS) --out $(TOP_SIGNOFF)

# the project's own checks on the final databases and the sign-off reports
LANE_RESULTS := build/lane/results/ihp-sg13g2/lane/base
LANE_REPORTS := build/lane/reports/ihp-sg13g2/lane/base
LANE_SIGNOFF := build/signoff/lane
TOP_REPORTS := build/oleander/reports/ihp-sg13g2/oleander/$(TOP_VARIANT)
TOP_FLOORPLAN := build/oleander/floorplan
SLOW_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_slow_1p08V_125C.lib
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk

own-checks:
	status=0; \
	$(PYTHON) scripts/scan_shift_sim.py --netlist $(LANE_RESULTS)/6_final.v \
	  --order $(LANE_REPORTS)/scan_order.txt || status=1; \
	$(PYTHON) scripts/scan_shift_sim.py --netlist $(TOP_RESULTS)/6_final.v --netlist $(LANE_RESULTS)/6_final.v \
	  --order $(TOP_REPORTS)/scan_order.txt --order $(LANE_REPORTS)/scan_order.txt || status=1; \
	$(PYTHON) scripts/four_state_sim.py --netlist $(TOP_RESULTS)/6_final.v $(LANE_RESULTS)/6_final.v \
	  --out build/four_state_netlist || status=1; \
	$(PYTHON) scripts/utilization.py --top $(TOP_RESULTS)/6_final.odb --min 51 --max 53 || status=1; \
	$(PYTHON) scripts/current_density.py --run $(LANE_SIGNOFF) || status=1; \
	$(PYTHON) scripts/current_density.py --run $(TOP_SIGNOFF) || status=1; \
	$(PYTHON) scripts/ir_sum.py --top $(TOP_SIGNOFF)/report.json --lane $(LANE_SIGNOFF)/report.json || status=1; \
	$(PYTHON) scripts/clock_report.py --odb $(LANE_RESULTS)/6_final.odb --sdc flow/constraints/lane_func.sdc \
	  --spef $(LANE_RESULTS)/6_final.spef --liberty $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib || status=1; \
	$(PYTHON) scripts/clock_report.py --odb $(TOP_RESULTS)/6_final.odb --sdc $(TOP_SDC_DIR)/oleander_func.sdc \
	  --spef $(TOP_RESULTS)/6_final.spef --liberty $(SLOW_LIBS) $(LANE_RESULTS)/lane_slow.lib \
	  --max-insertion core_clk=5.0 --max-spread core_clk=1.0 || status=1; \
	$(PYTHON) scripts/check_floorplan.py --odb $(TOP_RESULTS)/6_final.odb --stage final --only-regions \
	  --regions $(TOP_FLOORPLAN)/floorplan.json || status=1; \
	$(PYTHON) flow/floorplan/floorplan.py --out build/floorplan-budget --lane-lef $(LANE_RESULTS)/lane.lef --budget || status=1; \
	$(PYTHON) scripts/flat_timing.py --top-netlist $(TOP_RESULTS)/6_final.v --top-spef $(TOP_RESULTS)/6_final.spef \
	  --lane-netlist $(LANE_RESULTS)/6_final.v --lane-spef $(LANE_RESULTS)/6_final.spef \
	  --sdc func=$(TOP_SDC_DIR)/oleander_func.sdc --sdc shift=$(TOP_SDC_DIR)/oleander_shift.sdc || status=1; \
	$(PYTHON) scripts/signal_layers.py --def $(TOP_RESULTS)/6_final.def || status=1; \
	$(MAKE) -C flow/gds sram-wells || status=1; \
	$(MAKE) pad-check || status=1; \
	exit $$status

.PHONY: pad-check reports

# the final DEF's pad ring against the bonding order, and doc/pads.rst against both
pad-check:
	$(PYTHON) scripts/check_pads.py --def $(TOP_RESULTS)/6_final.def --rst doc/pads.rst

# Hand-off reports from the final databases of both levels, with no flow step
# run again. The IR figures are the sign-off runs', which must have read these
# very databases. Every report is written even when one fails or shows a
# violation, and the target then fails at the end.
REPORTS_OUT ?= build/reports
REPORT_PATHS ?= 20

reports:
	mkdir -p $(REPORTS_OUT)
	status=0; \
	$(PYTHON) scripts/flat_timing.py --top-netlist $(TOP_RESULTS)/6_final.v --top-spef $(TOP_RESULTS)/6_final.spef \
	  --lane-netlist $(LANE_RESULTS)/6_final.v --lane-spef $(LANE_RESULTS)/6_final.spef \
	  --sdc func=$(TOP_SDC_DIR)/oleander_func.sdc --sdc shift=$(TOP_SDC_DIR)/oleander_shift.sdc \
	  --out $(REPORTS_OUT)/timing --paths $(REPORT_PATHS) --path-list --threads $(THREADS) || status=1; \
	$(PYTHON) scripts/ir_sum.py --top $(TOP_SIGNOFF)/report.json --lane $(LANE_SIGNOFF)/report.json \
	  --top-odb $(TOP_RESULTS)/6_final.odb --lane-odb $(LANE_RESULTS)/6_final.odb --nets \
	  > $(REPORTS_OUT)/ir_drop.txt || status=1; \
	cat $(REPORTS_OUT)/ir_drop.txt; \
	$(PYTHON) scripts/bank_paths.py --top-netlist $(TOP_RESULTS)/6_final.v --top-spef $(TOP_RESULTS)/6_final.spef \
	  --lane-netlist $(LANE_RESULTS)/6_final.v --lane-spef $(LANE_RESULTS)/6_final.spef \
	  --sdc $(TOP_SDC_DIR)/oleander_func.sdc --out $(REPORTS_OUT)/bank_paths --threads $(THREADS) || status=1; \
	exit $$status

four-state:
	$(PYTHON) scripts/four_state_sim.py

cell-count:
	$(PYTHON) scripts/cell_count.py

model:
	$(MAKE) -C model model

clean:
	rm -rf build/*

# Hand-off views of the chip and the lane, written from the final databases
# without running a flow stage again. MANIFEST.tsv lists every view with its
# hash, and work/ keeps the logs and run-time copies.
HANDOFF_RUN ?= handoff-$(TOP_VARIANT)
HANDOFF_OUT ?= build/handoff
# the chip's GDS with seal ring and fill (flow/gds)
CHIP_GDS_DIR ?= build/oleander/gds
HANDOFF_THREADS ?= 2

# A model figure may differ from the flat chip's by 0.05 ns, the hold
# uncertainty. Every compared figure moves by at least 0.79 ns from one corner
# to the next (run handoff-eco8), so a model with another corner's delays fails.
HANDOFF_TOLERANCE ?= 0.05
HANDOFF_WORK = $(HANDOFF_OUT)/work
HANDOFF_STDCELL_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
HANDOFF_IO_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib
HANDOFF_SRAM_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
HANDOFF_LIBERTY_slow = $(SLOW_LIBS) $(LANE_RESULTS)/lane_slow.lib
HANDOFF_LIBERTY_typ = $(HANDOFF_STDCELL_LIBS)/sg13g2_stdcell_typ_1p20V_25C.lib $(HANDOFF_IO_LIBS)/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $(HANDOFF_SRAM_LIBS)/RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C.lib \
  $(HANDOFF_SRAM_LIBS)/RM_IHPSG13_2P_1024x32_c2_bm_bist_typ_1p20V_25C.lib $(LANE_RESULTS)/lane_typ.lib
HANDOFF_LIBERTY_fast = $(HANDOFF_STDCELL_LIBS)/sg13g2_stdcell_fast_1p32V_m40C.lib $(HANDOFF_IO_LIBS)/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
  $(HANDOFF_SRAM_LIBS)/RM_IHPSG13_1P_1024x64_c2_bm_bist_fast_1p32V_m55C.lib \
  $(HANDOFF_SRAM_LIBS)/RM_IHPSG13_2P_1024x32_c2_bm_bist_fast_1p32V_m55C.lib $(LANE_RESULTS)/lane_fast.lib
HANDOFF_ENV = HANDOFF_OUT=$(HANDOFF_OUT)/oleander HANDOFF_WORK=$(HANDOFF_WORK) \
  HANDOFF_COMPARISONS=flow/handoff/comparisons.tsv

# one log per tool session, shown when the session fails
handoff_session = $(2) > $(HANDOFF_WORK)/$(1).log 2>&1 || { tail -n 20 $(HANDOFF_WORK)/$(1).log; exit 1; }

# Each corner's model is written in a session of its own, because with
# several corners loaded every view gets the slow corner's delays.
handoff_corner = $(call handoff_session,model_$(1),$(HANDOFF_ENV) HANDOFF_CORNER=$(1) \
    HANDOFF_ODB=$(TOP_RESULTS)/6_final.odb HANDOFF_SPEF=$(HANDOFF_OUT)/oleander/oleander_$(1).spef \
    HANDOFF_LIBERTY="$(HANDOFF_LIBERTY_$(1))" \
    openroad -no_init -threads $(HANDOFF_THREADS) -exit flow/handoff/model.tcl) && \
  $(call handoff_session,readback_$(1),$(HANDOFF_ENV) HANDOFF_CORNER=$(1) sta -no_init -exit flow/handoff/readback.tcl)

handoff:
	rm -rf $(HANDOFF_OUT)
	mkdir -p $(HANDOFF_OUT)/oleander $(HANDOFF_OUT)/lane $(HANDOFF_WORK)

	$(PYTHON) scripts/handoff.py check-gds --report $(CHIP_GDS_DIR)/seal_fill.rpt --layout $(TOP_RESULTS)/6_final.gds
	cp $(CHIP_GDS_DIR)/oleander.gds $(HANDOFF_OUT)/oleander/oleander.gds
	cp $(LANE_RESULTS)/6_final.gds $(HANDOFF_OUT)/lane/lane.gds
	cp $(LANE_RESULTS)/lane.lef $(LANE_RESULTS)/lane_slow.lib $(LANE_RESULTS)/lane_typ.lib $(LANE_RESULTS)/lane_fast.lib \
	  $(HANDOFF_OUT)/lane/
	cp $(TOP_SDC_DIR)/oleander_func.sdc $(TOP_SDC_DIR)/oleander_shift.sdc $(HANDOFF_OUT)/oleander/
	cp flow/constraints/lane_func.sdc flow/constraints/lane_shift.sdc $(HANDOFF_OUT)/lane/

	tclsh flow/handoff/spef.tcl $(TOP_RESULTS)/6_final.spef $(HANDOFF_OUT)/oleander/oleander
	tclsh flow/handoff/spef.tcl $(LANE_RESULTS)/6_final.spef $(HANDOFF_OUT)/lane/lane

	$(call handoff_session,views_oleander,HANDOFF_NAME=oleander HANDOFF_LEF=1 HANDOFF_ODB=$(TOP_RESULTS)/6_final.odb \
	  HANDOFF_OUT=$(HANDOFF_OUT)/oleander HANDOFF_WORK=$(HANDOFF_WORK) FLOW_HOME=$(FLOW_HOME) \
	  HANDOFF_LIBERTY="$(HANDOFF_LIBERTY_slow)" \
	  openroad -no_init -threads $(HANDOFF_THREADS) -exit flow/handoff/views.tcl)
	$(call handoff_session,views_lane,HANDOFF_NAME=lane HANDOFF_LEF=0 HANDOFF_ODB=$(LANE_RESULTS)/6_final.odb \
	  HANDOFF_OUT=$(HANDOFF_OUT)/lane HANDOFF_WORK=$(HANDOFF_WORK) FLOW_HOME=$(FLOW_HOME) \
	  HANDOFF_LIBERTY="$(HANDOFF_STDCELL_LIBS)/sg13g2_stdcell_slow_1p08V_125C.lib" \
	  openroad -no_init -threads $(HANDOFF_THREADS) -exit flow/handoff/views.tcl)

	$(PYTHON) scripts/handoff.py model-sdc $(TOP_SDC_DIR)/oleander_func.sdc $(HANDOFF_WORK)/oleander_func_model.sdc
	$(PYTHON) scripts/handoff.py readback-top --netlist $(TOP_RESULTS)/6_final.v --module oleander --cell oleander \
	  $(HANDOFF_WORK)/readback_top.v
	$(call handoff_corner,slow)
	$(call handoff_corner,typ)
	$(call handoff_corner,fast)
	$(PYTHON) scripts/handoff.py compare --comparisons flow/handoff/comparisons.tsv --work $(HANDOFF_WORK) \
	  --tolerance $(HANDOFF_TOLERANCE) $(HANDOFF_OUT)/readback.tsv

	$(PYTHON) scripts/handoff.py manifest --views flow/handoff/views.tsv --folder $(HANDOFF_OUT) \
	  --run $(HANDOFF_RUN) --variant $(TOP_VARIANT) $(HANDOFF_OUT)/MANIFEST.tsv

# ECO 1: STATUS.FILL_END and CTRL.FILL_IRQ_EN, made on release 1.1's routed
# chip. The frozen design's RTL and flow stay as released. make applies
# eco/eco1.patch to a copy of the sources, synthesizes the copy with the
# frozen flow's settings for equivalence, and runs the ECO script on release
# 1.1's final database, which it first checks against the release build.
ECO1_SRC := build/eco1/src
ECO1_SYNTH_WORK := $(abspath build/eco1/synth)
ECO1_SYNTH := build/eco1/synth/results/ihp-sg13g2/oleander/base/1_2_yosys.v
# the flow's work folder, which the ECO shares with release 1.1 as a variant
ECO1_WORK_DIR ?= build/oleander
ECO1_WORK = $(abspath $(ECO1_WORK_DIR))
ECO1_RESULTS = $(ECO1_WORK_DIR)/results/ihp-sg13g2/oleander/eco1
ECO1_REPORTS = $(ECO1_WORK_DIR)/reports/ihp-sg13g2/oleander/eco1
ECO1_LOGS = $(ECO1_WORK_DIR)/logs/ihp-sg13g2/oleander/eco1
ECO1_START := build/oleander/results/ihp-sg13g2/oleander/eco
ECO1_SIGNOFF ?= build/signoff/oleander_eco1
ECO1_THREADS ?= 8
# ECO 1's lane: the released lane's database with a diode abutting each gate
# that a lane input drives, routed again whole (eco/lane_diodes.tcl), then
# finished and given its views by the lane's own flow. The ECO's chip, GDS
# and sign-off take it.
ECO1_LANE_WORK := build/eco1/lane
ECO1_LANE := $(ECO1_LANE_WORK)/results/ihp-sg13g2/lane/base
ECO1_LANE_REPORTS := $(ECO1_LANE_WORK)/reports/ihp-sg13g2/lane/base
ECO1_LANE_LOGS := $(ECO1_LANE_WORK)/logs/ihp-sg13g2/lane/base
# the lane's ECO routes the whole lane again, on 8 threads
ECO1_LANE_THREADS ?= 8
ECO1_LANE_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/lane/config.mk) \
  WORK_HOME=$(abspath $(ECO1_LANE_WORK)) NUM_CORES=$(ECO1_LANE_THREADS)
# what every target of the ECO's chip reads of the lane
ECO1_LANE_SIGNOFF ?= build/signoff/lane_eco1
ECO1_LANE_VARS = LANE_RESULTS=$(ECO1_LANE) LANE_REPORTS=$(ECO1_LANE_REPORTS) LANE_SIGNOFF=$(ECO1_LANE_SIGNOFF)
# the patched copy's constraints
ECO1_SDC_DIR = $(abspath $(ECO1_SRC))/flow/constraints
ECO1_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/oleander/config.mk) \
  WORK_HOME=$(ECO1_WORK) NUM_CORES=$(ECO1_THREADS) FLOW_VARIANT=eco1 SDC_FILE=$(ECO1_SDC_DIR)/oleander_func.sdc \
  LANE_VIEWS=$(abspath $(ECO1_LANE))

.PHONY: eco1-copy eco1-synth eco1-start eco1 eco1-timing eco1-gds eco1-bench signoff-eco1 own-checks-eco1 \
        eco1-images handoff-eco1 reports-eco1 latency-eco1 eco1-lane signoff-lane-eco1 \
        antenna-eco1 antenna-release-1-1 antenna-lane-eco1 \
        wide-space-eco1 wide-space-release-1-1 lane-diodes-eco1 tie-layers-eco1

# the lane's ECO, from the released lane's final database
eco1-lane:
	rm -rf $(ECO1_LANE_WORK)
	mkdir -p $(ECO1_LANE) $(ECO1_LANE_REPORTS) $(ECO1_LANE_LOGS)
	cp $(LANE_RESULTS)/6_final.odb $(ECO1_LANE)/5_9_diodes_in.odb
	cp $(LANE_RESULTS)/6_final.sdc $(ECO1_LANE)/5_9_diodes_in.sdc
	cp $(LANE_RESULTS)/1_2_yosys.v $(ECO1_LANE)/1_2_yosys.v
	cp $(LANE_REPORTS)/scan_order.txt $(ECO1_LANE_REPORTS)/scan_order.txt
	$(ECO1_LANE_ORFS) --quiet run RUN_SCRIPT=$(abspath eco/lane_diodes.tcl) > $(ECO1_LANE_LOGS)/5_9_lane_eco1.log 2>&1 \
	  || { tail -n 20 $(ECO1_LANE_LOGS)/5_9_lane_eco1.log; exit 1; }
	grep "^lane ECO: [0-9]" $(ECO1_LANE_LOGS)/5_9_lane_eco1.log
	$(ECO1_LANE_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds \
	  > $(ECO1_LANE_LOGS)/6_lane_eco1_finish.log 2>&1 || { tail -n 20 $(ECO1_LANE_LOGS)/6_lane_eco1_finish.log; exit 1; }
	$(MAKE) -C flow/lane views WORK=$(abspath $(ECO1_LANE_WORK)) THREADS=$(LANE_THREADS)
	$(MAKE) --no-print-directory lane-diodes-eco1

# The lane's diodes: each abuts its gate and joins it on Metal3 or below,
# and no input pin of the lane's views is heavier than release 1.1's by more
# than 10 fF, the diode's 1.12 fF and what the lane's new route moves.
LANE_DIODES_RESULTS ?= $(ECO1_LANE)
STDCELL_LEF = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef
lane-diodes-eco1:
	$(PYTHON_EXE) scripts/lane_diodes.py --def $(LANE_DIODES_RESULTS)/6_final.def --gds $(LANE_DIODES_RESULTS)/6_final.gds \
	  --lef $(STDCELL_LEF)/sg13g2_tech.lef --lef $(STDCELL_LEF)/sg13g2_stdcell.lef --max-gap 0 --max-cap-rise 10 \
	  $(foreach corner,slow typ fast,--lib $(LANE_DIODES_RESULTS)/lane_$(corner).lib $(LANE_RESULTS)/lane_$(corner).lib)

# Tied SRAM inputs whose route rises above the pin's Metal2 to reach the tie
# cell, which no diode guards (listed in doc/antenna.rst)
SRAM_LEF = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
tie-layers-eco1:
	$(PYTHON) scripts/tie_layers.py --def $(ECO1_RESULTS)/6_final.def \
	  --lef $(SRAM_LEF)/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef --lef $(SRAM_LEF)/RM_IHPSG13_2P_1024x32_c2_bm_bist.lef

# strict antenna check of a chip GDS: a diffusion counts only from the metal
# that joins it (doc/antenna.rst)
ANTENNA_TIMEOUT ?= 10800
antenna-eco1:
	$(PYTHON) scripts/antenna_strict.py check --gds build/eco1/gds/oleander.gds --top oleander \
	  --out build/antenna/eco1 --threads $(THREADS) --timeout $(ANTENNA_TIMEOUT)

antenna-release-1-1:
	$(PYTHON) scripts/antenna_strict.py check --gds build/oleander/gds/oleander.gds --top oleander \
	  --out build/antenna/release-1-1 --threads $(THREADS) --timeout $(ANTENNA_TIMEOUT)

# the chip's TopMetal2 against TM2.bR: 5 um beside a line wider than 5 um
# over a run of more than 50 um (scripts/wide_space.py says why the kit's
# form of the rule is not enough)
PYTHON_EXE ?= python3
wide-space-eco1:
	$(PYTHON_EXE) scripts/wide_space.py --gds build/eco1/gds/oleander.gds --top oleander

wide-space-release-1-1:
	$(PYTHON_EXE) scripts/wide_space.py --gds build/oleander/gds/oleander.gds --top oleander

antenna-lane-eco1:
	$(PYTHON) scripts/antenna_strict.py check --gds $(ECO1_LANE)/6_final.gds --top lane \
	  --out build/antenna/lane-eco1 --threads $(THREADS) --timeout $(ANTENNA_TIMEOUT)

signoff-lane-eco1:
	$(SIGNOFF) run signoff/lane.toml -D work=$(ECO1_LANE_WORK) -j $(JOBS) --out $(ECO1_LANE_SIGNOFF)

# the patched copy; fails when the patch does not apply whole
eco1-copy:
	$(PYTHON) scripts/eco_copy.py --patch eco/eco1.patch --out $(ECO1_SRC)

# Synthesized again only when the copy's content changed, not its date.
eco1-synth: eco1-copy
	@if [ -f $(ECO1_SYNTH) ] && cmp -s $(ECO1_SRC)/SOURCES.sha256 build/eco1/synth/SOURCES.sha256; then \
	  echo "eco1-synth: $(ECO1_SYNTH) is from this copy"; \
	else \
	  rm -rf build/eco1/synth && mkdir -p build/eco1/synth && \
	  $(MAKE) -C flow/oleander synth WORK=$(ECO1_SYNTH_WORK) THREADS=$(THREADS) \
	    OLEANDER_SOURCES="$$($(PYTHON) -c 'import json, sys; print(" ".join("$(CURDIR)/" + f for f in json.load(open(sys.argv[1]))["files"] if "/rtl/lane/" not in f))' $(ECO1_SRC)/design.json)" \
	    > build/eco1/synth/synth.log 2>&1 || { tail -n 20 build/eco1/synth/synth.log; exit 1; }; \
	  cp $(ECO1_SRC)/SOURCES.sha256 build/eco1/synth/SOURCES.sha256; \
	fi

# Release 1.1's final database, as the release build signoff-clean-4 wrote
# it; the ECO starts from nothing else.
eco1-start:
	sha256sum --check --strict eco/release_1_1.sha256

eco1: eco1-start
	rm -rf $(ECO1_RESULTS) $(ECO1_REPORTS) $(ECO1_LOGS)
	mkdir -p $(ECO1_RESULTS) $(ECO1_REPORTS) $(ECO1_LOGS)
	cp $(ECO1_START)/6_final.odb $(ECO1_RESULTS)/5_9_eco1_in.odb
	cp build/oleander/reports/ihp-sg13g2/oleander/eco/scan_order.txt $(ECO1_RESULTS)/5_9_scan_order_in.txt
	echo "# the ECO reads the constraints again" > $(ECO1_RESULTS)/5_9_eco1_in.sdc
	$(ECO1_ORFS) --quiet run RUN_SCRIPT=$(abspath eco/eco1.tcl) > $(ECO1_LOGS)/5_9_eco1.log 2>&1 \
	  || { tail -n 20 $(ECO1_LOGS)/5_9_eco1.log; exit 1; }
	$(MAKE) --no-print-directory eco1-timing ECO1_ODB=$(ECO1_RESULTS)/5_9_eco1_route.odb ECO1_TAG=route
	$(ECO1_ORFS) --quiet run RUN_SCRIPT=$(abspath eco/eco1_repair.tcl) > $(ECO1_LOGS)/5_9_eco1_repair.log 2>&1 \
	  || { tail -n 20 $(ECO1_LOGS)/5_9_eco1_repair.log; exit 1; }
	grep "^ECO repair" $(ECO1_LOGS)/5_9_eco1_repair.log
	# up to three antenna rounds, each on the check of the round before
	for round in 1 2 3; do \
	  ECO_ANTENNA_ROUND=$$round $(ECO1_ORFS) --quiet run RUN_SCRIPT=$(abspath eco/eco1_antenna.tcl) \
	    > $(ECO1_LOGS)/5_9_eco1_antenna_$$round.log 2>&1 || { tail -n 20 $(ECO1_LOGS)/5_9_eco1_antenna_$$round.log; exit 1; }; \
	  grep "^ECO antenna: round" $(ECO1_LOGS)/5_9_eco1_antenna_$$round.log; \
	  grep -q "finds 0 nets" $(ECO1_LOGS)/5_9_eco1_antenna_$$round.log && break; \
	done
	$(ECO1_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	$(MAKE) --no-print-directory eco1-timing ECO1_ODB=$(ECO1_RESULTS)/6_final.odb ECO1_TAG=final
	$(PYTHON) scripts/eco_slack_check.py $(ECO1_REPORTS)/5_9_eco1_final_func.tsv $(ECO1_REPORTS)/5_9_eco1_final_shift.tsv

# the ECO's own timing, in a fresh session for each mode on a new extraction
eco1-timing:
	for mode in func shift; do \
	  ECO1_MODE=$$mode ECO1_ODB=$(ECO1_ODB) ECO1_SPEF=$(ECO1_RESULTS)/5_9_eco1_$(ECO1_TAG).spef \
	  ECO1_OUT=$(ECO1_REPORTS)/5_9_eco1_$(ECO1_TAG)_$$mode ECO1_CHANGES=$(ECO1_REPORTS)/5_9_eco1_changes.tsv \
	  ECO1_THREADS=$(ECO1_THREADS) LANE_VIEWS=$(abspath $(ECO1_LANE)) PDK_ROOT=$(PDK_ROOT) FLOW_HOME=$(FLOW_HOME) \
	  ECO_SDC_DIR=$(ECO1_SDC_DIR) \
	  openroad -no_init -no_splash -exit eco/eco1_timing.tcl > $(ECO1_LOGS)/5_9_eco1_$(ECO1_TAG)_$$mode.log 2>&1 \
	    || { tail -n 20 $(ECO1_LOGS)/5_9_eco1_$(ECO1_TAG)_$$mode.log; exit 1; }; \
	  head -2 $(ECO1_REPORTS)/5_9_eco1_$(ECO1_TAG)_$$mode.rpt; \
	done

# the ECO's GDS with seal ring and fill, beside the base chip's
eco1-gds:
	$(MAKE) -C flow/gds chip TOP_VARIANT=eco1 OUT=$(abspath build/eco1/gds) THREADS=$(THREADS) \
	  LANE_GDS=$(abspath $(ECO1_LANE))/6_final.gds

signoff-eco1:
	$(SIGNOFF) run signoff/oleander_eco1.toml -j $(JOBS) --out $(ECO1_SIGNOFF)

# the ECO's design and bench on the patched copy, beside the base's
eco1-bench: eco1-copy
	$(SIGNOFF) run signoff/oleander_eco1.toml --only lock,design,bench -j $(JOBS) --out build/signoff/ci-oleander_eco1-bench

own-checks-eco1:
	$(MAKE) own-checks TOP_VARIANT=eco1 TOP_SIGNOFF=$(ECO1_SIGNOFF) TOP_SDC_DIR=$(ECO1_SRC)/flow/constraints \
	  $(ECO1_LANE_VARS)

# pictures of ECO 1's cells on the chip and where they stand (runs/images)
eco1-images:
	mkdir -p build/eco1/images
	ECO1_ODB=$(ECO1_RESULTS)/6_final.odb ECO1_IMAGES=build/eco1/images \
	  ECO1_CHANGES=$(ECO1_REPORTS)/5_9_eco1_changes.tsv QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_splash -threads $(THREADS) -exit eco/eco1_image.tcl > build/eco1/images/image.log 2>&1

# hand-off views, reports and the latency run of ECO 1's chip
handoff-eco1:
	$(MAKE) handoff TOP_VARIANT=eco1 CHIP_GDS_DIR=build/eco1/gds HANDOFF_OUT=build/handoff-eco1 \
	  TOP_SDC_DIR=$(ECO1_SRC)/flow/constraints $(ECO1_LANE_VARS)

reports-eco1:
	$(MAKE) reports TOP_VARIANT=eco1 TOP_SIGNOFF=$(ECO1_SIGNOFF) REPORTS_OUT=build/reports-eco1 \
	  TOP_SDC_DIR=$(ECO1_SRC)/flow/constraints $(ECO1_LANE_VARS)

latency-eco1: eco1-copy
	$(PYTHON) scripts/latency_run.py --design $(ECO1_SRC)/design.json \
	  --netlist $(ECO1_RESULTS)/6_final.v $(ECO1_LANE)/6_final.v --out build/latency/eco1 --threads $(THREADS)

# Oleander-PCM: top-level targets. Every result lands under build/.

SIGNOFF ?= signoff
JOBS ?= 8
THREADS ?= 4
PYTHON ?= python3

# the chip's synthesis and placement are the base variant; its final
# database is the last post-route ECO round's
TOP_VARIANT ?= eco8
SYNTH_RESULTS := build/oleander/results/ihp-sg13g2/oleander/base
TOP_RESULTS := build/oleander/results/ihp-sg13g2/oleander/$(TOP_VARIANT)

.PHONY: test model-test bench mutants lane-ci lane-place lane-abstract lane-final top-synth top-place \
        early ci-flow four-state cell-count model clean signoff top-final chip-gds \
        signoff-lane signoff-top own-checks

# what CI runs, in order
test: model-test bench mutants lane-ci lane-abstract top-synth early ci-flow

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
	$(MAKE) -C flow/lane abstract THREADS=$(THREADS)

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

# Every level from a clean checkout to GDS, the sign-off command at each
# level and the project's own checks. A failing step does not stop the
# others; the target fails at the end if any failed.
signoff:
	$(MAKE) lane-final top-final chip-gds
	status=0; \
	for step in signoff-lane signoff-top own-checks; do \
	  $(MAKE) $$step || { echo "make signoff: $$step failed"; status=1; }; \
	done; \
	exit $$status

top-final:
	$(MAKE) -C flow/oleander $(TOP_VARIANT) image THREADS=$(THREADS)

chip-gds:
	$(MAKE) -C flow/gds chip TOP_VARIANT=$(TOP_VARIANT) THREADS=$(THREADS)

signoff-lane:
	$(SIGNOFF) run signoff/lane.toml -j $(JOBS) --out build/signoff/lane

signoff-top:
	$(SIGNOFF) run signoff/oleander.toml -D variant=$(TOP_VARIANT) -j $(JOBS) --out build/signoff/oleander

# the project's own checks on the final databases and the sign-off reports
LANE_RESULTS := build/lane/results/ihp-sg13g2/lane/base
LANE_REPORTS := build/lane/reports/ihp-sg13g2/lane/base
TOP_REPORTS := build/oleander/reports/ihp-sg13g2/oleander/$(TOP_VARIANT)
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
	$(PYTHON) scripts/utilization.py --top $(TOP_RESULTS)/6_final.odb --max 52 || status=1; \
	$(PYTHON) scripts/current_density.py --run build/signoff/lane || status=1; \
	$(PYTHON) scripts/current_density.py --run build/signoff/oleander || status=1; \
	$(PYTHON) scripts/ir_sum.py || status=1; \
	$(PYTHON) scripts/clock_report.py --odb $(LANE_RESULTS)/6_final.odb --sdc flow/constraints/lane_func.sdc \
	  --spef $(LANE_RESULTS)/6_final.spef --liberty $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib || status=1; \
	$(PYTHON) scripts/clock_report.py --odb $(TOP_RESULTS)/6_final.odb --sdc flow/constraints/oleander_func.sdc \
	  --spef $(TOP_RESULTS)/6_final.spef --liberty $(SLOW_LIBS) $(LANE_RESULTS)/lane_slow.lib || status=1; \
	$(PYTHON) scripts/flat_timing.py --top-netlist $(TOP_RESULTS)/6_final.v --top-spef $(TOP_RESULTS)/6_final.spef || status=1; \
	$(PYTHON) scripts/signal_layers.py --def $(TOP_RESULTS)/6_final.def || status=1; \
	$(MAKE) -C flow/gds sram-wells || status=1; \
	exit $$status

four-state:
	$(PYTHON) scripts/four_state_sim.py

cell-count:
	$(PYTHON) scripts/cell_count.py

model:
	$(MAKE) -C model model

clean:
	rm -rf build/*

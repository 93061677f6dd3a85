# Oleander-PCM

Oleander-PCM is the downstream half of a V.90 server modem for 480 calls. The
host sends each call's six-symbol data frames over an 8-bit byte bus; four lanes
encode, map and spectrally shape every frame into six mu-law octets; and the
octets leave on four 8.192 Mb/s TDM backplane highways, 120 calls each. It is a
full chip on IHP SG13G2 in a 64-pad QFN at 102.4 MHz, with eight 1024x64
call-record banks behind a 64-bit crossbar, two 1024x32 two-port playout
macros, a hardened lane partition placed four times, and a notched core that
leaves the north-east corner free for a later clock synthesizer.

![Routed chip](runs/images/chip_routed.png)

*A routed chip on its 3,675 um die after the post-route ECO stage (run
top-eco-5, the same floorplan and flow as the release build): banks 0 to 5 on the west edge, the east pair under the empty
notch, the playout macros on the south edge, and the four lane blocks (cyan)
in a column east of the hub with the fourth east of the playout row, so that
no bank bus crosses a lane. The picture is the flow's final routing view.*

**Status: release 1.0 (commit 0025d92, doc/release.rst); the chip is not
signed off.** `make signoff` in a clean checkout of the release commit
(run signoff-clean-2) rebuilt both levels from nothing to GDS and ended with
exit status 0. The lane gives `SIGNOFF PASS`, also at the release bars. The
chip, built on the outline derived at RTL freeze (a 2,955 um core on a
3,675 um die, 13,505,625 um2, the locked die area goal), gives `SIGNOFF OPEN`
with 28 checks passed: setup and hold are met in both modes at every corner
(setup +0.194 ns, hold +0.082 ns), with no slew, capacitance, antenna or
clock fault, clean LVS, crossings, equivalence, gate-level bench, grid, IR
drop and power. Open are only the two tool rows of `signoff/pending`, on
which the command itself is wrong for this design (below); at the release
bars, which take no pending row, those two fail (run release-1.0). Every own
check passes on the release build: scan shift, four-state, utilization
(52.73%), current density, the summed IR drop, the clock report (core clock
insertion at most 5.751 ns against the 6.0 ns target), flat timing in both
modes at slow and fast (func setup +0.115 ns), signal layers, the SRAM wells
and the pad list.

The flow (runs/top_closure.rst): the global route stage repairs slew, setup
and hold on its own parasitics twice; in the release build it ends at setup
-0.659 ns on two hub endpoints, since its last reroute lengthens a net that
nothing repairs after it (a listed weakness, with a tested fix not in this
release). Detailed routing ends with no violation, and one post-route ECO
stage, which sizes with 0.17 ns of setup margin and repeats clock legs that
the router took round, meets every endpoint (+0.209 ns on its own reading).

**Release 1.1, in progress.** The flow now places the hub's parts and each
bank's gated registers in boxes that `flow/floorplan/floorplan.py` sizes from
their cell areas, with the arbiter state in a box of its own among the request
boxes. It builds the clock tree from `buf_4` and `buf_8` with its register
tree balanced against the lanes and the gated trees, and repairs the global
route in a third round (runs/release_1_1.rst). On the release build's
synthesis (run place-hub-7) the global route stage ends with setup and hold
met on its own parasitics (+0.276 ns, +0.055 ns, no overflow, no antenna
net), where release 1.0's ended at -0.659 ns. After detailed routing and the
one ECO stage (eco-hub-7c) sign-off's timing, slew, antenna and power checks
pass. The figures are in the table below, under the release 1.0 table.
Release 1.1 is not cut: its clean build from the release commit and the
whole sign-off run of this layout are still to run.

**RTL freeze** was declared at commit 3d69ea0. Since then the RTL changed
once, for review finding R13 (commit 4ce6f93): the SPI crossing registers
leave a core reset on `spi_sclk`, so that a transfer across the reset's end
is ignored whole. The planned size is the first synthesis's 51,017 logic
cells at LANES = 4, against the first estimate of about 31,000
(doc/specification.rst, Size).

## Targets and results

The chip's and the lane's figures come from the release build, run
signoff-clean-2: `make signoff` in a clean checkout of commit 0025d92 (the RTL
of commit 4ce6f93), with the runs made in that checkout after it
(handoff-clean2, reports-clean2, latency-netlist-clean2-1, release-1.0). The
lane's other figures come from lane-route-3 (commit e7e4435), whose netlist
and layout the release build repeats byte for byte. Each run is recorded in
`runs/runs.rst`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained lane rate `lane_frame_cycles` | at most 480 | 393 | bench-rtl-3 |
| Bank read latency, every lane and bank | at most 6 | 6 on the RTL and on the chip's and lane's final netlists | latency-rtl-1, latency-netlist-clean2-1 |
| Top RTL line and branch coverage | 90% | 98.3%, 98.0% | bench-rtl-3 |
| Mutants caught, top (all, control) | 26 of 30, 14 of 20 | 29 of 30, 18 of 20; 30 of 30 with the extra bench | mutants-4 |
| Lane setup and hold, every mode and corner, extracted, 5% OCV | at least 0 | +0.401 ns, +0.004 ns | lane-route-3 |
| Lane DRC, LVS, antennas, grid, IR drop (1% share) | clean, 1% | clean, 0.066% | lane-route-3 |
| Lane gate-level bench, random starts | pass | 56 of 56 runs pass | lane-route-3 |
| Mutants caught, lane (all, control) | 26 of 30, 14 of 20 | 26 of 30, 16 of 20 | bench-rtl-3 |
| Die area | at most 13,505,625 um2 | 13,505,625 um2 (3,675 um square) | signoff-clean-2 |
| Top global route | no overflow | 0 overflowed gcells, no antenna net before detailed routing; setup -0.659 ns at two hub endpoints (a listed weakness, met after the ECO stage), hold -0.016 ns | signoff-clean-2 |
| Top detailed route | no violation | 0 violations (48 min on 8 threads) | signoff-clean-2 |
| Chip setup and hold, func and shift, extracted, 5% OCV | at least 0 | setup +0.194 ns, hold +0.082 ns, every mode and corner | signoff-clean-2 |
| Chip slew, capacitance, fanout | Liberty's limits | no pin over | signoff-clean-2 |
| Chip clock-pin slew, test clock port skew | 150 ps, 1.2 ns | 130.7 ps, 0.622 ns | signoff-clean-2 |
| Chip antennas | clean | no net over | signoff-clean-2 |
| Chip clock-domain crossings | pass | pass | signoff-clean-2 |
| Chip equivalence with the RTL, RTL and gate-level benches, mutants, structure, constraints | pass | pass | signoff-clean-2 |
| Chip routing, LVS | clean | no short, LVS clean; the bond pads read as routing above Metal5 (tool row) | signoff-clean-2 |
| Chip DRC | clean | 260 NW.b1 markers inside the black-boxed SRAMs (tool row, whose own GDS pass the kit's well rules); every other rule clean, global Metal5 density among them | signoff-clean-2 |
| IR drop, chip (2% share) and both levels (3%) | 2%, 3% | 0.352%, 0.418% (`scripts/ir_sum.py`) | signoff-clean-2 |
| Supply current against the LEF's DC limits | at most 100% | worst 48.85% (`scripts/current_density.py`) | signoff-clean-2 |
| Power on the bench workload, typical corner | - | 45.80 mW (an estimate, doc/integration.rst) | signoff-clean-2 |
| Scan shift through every chain, final netlists | no changed bit | 13,256 shift cycles, no changed bit (`scripts/scan_shift_sim.py`) | signoff-clean-2 |
| No unknown control output after reset (four-state Icarus) | none | none, final netlists (`scripts/four_state_sim.py`) | signoff-clean-2 |
| Pads in bonding order, signal layers | pass | pass (`scripts/check_pads.py`, `scripts/signal_layers.py`) | signoff-clean-2 |
| Core clock insertion, slow corner | at most 6.0 ns (the project's target) | 4.04 to 5.751 ns, every SRAM clock ahead of its read registers, lanes within 0.16 ns of the mean | signoff-clean-2 (`scripts/clock_report.py`) |
| Flat timing, both modes, slow and fast | at least 0 | func setup +0.115 ns slow, func hold +0.043 ns fast; shift setup +1.831 ns, shift hold +0.043 ns | signoff-clean-2, reports-clean2 (`scripts/flat_timing.py`) |
| Utilization (SRAMs and cells of both levels over core less notch) | 52% | 52.73% (`scripts/utilization.py`, within a point) | signoff-clean-2 |
| Timing models of the chip against flat timing | within 0.05 ns | 33 figures within 0.001 ns | handoff-clean2 |

### Release 1.1 so far, against release 1.0

The flow of this checkout, run on the release build's synthesis (place-hub-7
through its ECO stage, eco-hub-7c; runs/release_1_1.rst). Sign-off figures
are from `signoff run --only slack,clocks,electrical,power,antenna,crossings`
on that chip (eco-hub-7c-quick). The whole sign-off run is of eco-hub-5, the
previous layout (signoff-hub-5), until one runs on this layout.

| Figure | Target | Release 1.0 (signoff-clean-2) | eco-hub-7c |
|---|---|---|---|
| Global route stage, end | setup and hold met, with the correlation margin | setup -0.659 ns, hold -0.016 ns | setup +0.276 ns, hold +0.055 ns, no overflow or antenna net; the margin of 1.31 ns (rc-corr-7) is not met |
| Extraction before the ECO stage | - | setup -0.667 ns | setup -0.285 ns, hold +0.023 ns |
| Chip setup and hold, sign-off | at least 0 | +0.194 ns, +0.082 ns | +0.056 ns, +0.011 ns |
| Chip slew, capacitance, antennas | Liberty's limits, the kit's ratios | none over | none over |
| Flat timing, func, slow and fast | at least 0 | setup +0.115 ns, hold +0.043 ns | setup +0.056 ns, hold +0.001 ns |
| Core clock insertion, slow, extracted | at most 5.0 ns | 5.751 ns | 4.625 ns |
| Core clock spread with the lanes | at most 1.0 ns | 1.714 ns | 0.894 ns |
| Every bank's gated registers in its channel | all | 32 to 36 of 173 outside per bank | all (`scripts/check_floorplan.py`); hub boxes at most 0.1% of cells more than 10 um out |
| Clock power, bench workload, typical | at most 17.19 mW | 19.10 mW | 6.32 mW |
| Total power, same run | at most 45.80 mW | 45.80 mW | 32.87 mW |
| Utilization | 51 to 53% | 52.73% | 51.62% |
| Signal layers, pad list | pass | pass | pass |
| Whole sign-off run | open only on the two tool rows | SIGNOFF OPEN, 28 passed | not run on this layout; on eco-hub-5 SIGNOFF FAIL, 26 passed, failing only on that layout's slack and slew misses, with LVS, IR drop (0.294%), grid, crossings, equivalence and the gate-level bench passing (signoff-hub-5) |
| IR drop of both levels, supply current | 3%, 100% | 0.418%, 48.85% | not run on this layout; 0.360%, 37.55% on eco-hub-5 |
| Bank read latency, every lane and bank, final netlists | at most 6 | 6 | not run on this layout; 6 on eco-hub-5 (latency-netlist-hub5-1) |

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/lane/` is the hardened partition |
| `tb/`, `tests/cases/` | the chip's self-checking testbench and its generated vectors |
| `model/` | Python reference model; Murphi models of the record protocol (`make model`) |
| `flow/` | constraints by mode and level, the lane and top flows, floorplan generation, scan insertion |
| `signoff/` | sign-off configuration, locked limits and the open items |
| `scripts/` | the project's own checks: floorplan, flow logs, four-state, scan shift, cell count, utilization, supply current density, summed IR drop, clock report, flat timing, signal layers, pad list, latency, hand-off views |
| `doc/` | specification, interface, budgets, floorplan, constraints, testbench, design review, integration notes, release notes |
| `runs/` | the table of runs, their records, report excerpts and pictures |

## Tools

The flow needs the IHP SG13G2 PDK (`$PDK_ROOT`), OpenROAD-flow-scripts
(`$FLOW_HOME`), OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog,
KLayout, Python 3 with pytest, rumur for the protocol models, and the
`signoff` command, which is the project's sign-off. Only `SIGNOFF PASS` from
it counts as signed off.

## Commands

The test command, which CI runs through `.ci/run`:

    make test

It runs the model's unit tests, `signoff run --only lock,design,bench,coverage`,
the mutants at both levels, the lane flow through global placement with its log
check and `--early` sign-off, the lane's abstract, the top's synthesis and its
`--early` sign-off, and the top through global placement with the floorplan
check. The top's early run gives SIGNOFF PARTIAL with one open item, an
`early/` row in `signoff/pending`: before the scan chains are stitched,
`scan_out` is tied low, so the func bound on it matches no path there; the
whole run judges it on the stitched chip.

`make signoff` rebuilds both levels from a clean checkout to GDS (`make
lane-final`; `make top-final`, which places, builds the clock tree, routes
globally with repair and diodes, routes in detail, extracts and runs the one
post-route ECO stage, `flow/oleander/post_route_eco.tcl`; `make chip-gds`),
runs `signoff run` at the lane and at the top, and then the project's own
checks (`make own-checks`). It takes hours (199 minutes in run
signoff-clean-2) and runs outside CI. The Makefile pins each stage's thread
count (`LANE_THREADS`, `TOP_THREADS`, `TOP_GRT_THREADS`, `TOP_ECO_THREADS`)
to those of the recorded runs. A failing
step does not stop the others, and the target fails at the end if any step
failed. The own checks include the clock report's 5.0 ns insertion and
1.0 ns spread, the hub boxes and bank channels on the final database
(`scripts/check_floorplan.py --stage final`) and the floorplan budget
(`flow/floorplan/floorplan.py --budget`). `make handoff` writes the hand-off
views of both levels with their manifest, and `make reports` the flat timing,
IR and per-bank path reports (`scripts/bank_paths.py`), both from the final
databases without running a flow stage again. `make pad-check` holds
the final DEF's pad ring to the bonding list.

Two sign-off items stand as tool rows in `signoff/pending`, each with an own
check in its place. Sign-off's DRC of the chip keeps the black-boxed SRAMs'
NWell but not their taps, and flags the bit arrays' NWell stripes as wells of
different nets (NW.b1); `make -C flow/gds sram-wells` runs the kit's well
rules on each SRAM's own GDS instead. Its routing check counts the chip's
bond pads as signal routing above Metal5; `scripts/signal_layers.py` checks
the final DEF instead (no signal wire or via above Metal5, and ports above it
only on bond pads).

Other targets: `make lane-place`, `make top-place` (placement, reports and the
layout picture), `make four-state`, `make cell-count`, `make model`.

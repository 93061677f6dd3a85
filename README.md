# Oleander-PCM

Oleander-PCM is the downstream half of a V.90 server modem for 480 calls. The
host sends each call's six-symbol data frames over an 8-bit byte bus; four lanes
encode, map and spectrally shape every frame into six mu-law octets; and the
octets leave on four 8.192 Mb/s TDM backplane highways, 120 calls each. It is a
full chip on IHP SG13G2 in a 64-pad QFN at 102.4 MHz, with eight 1024x64
call-record banks behind a 64-bit crossbar, two 1024x32 two-port playout
macros, a hardened lane partition placed four times, and a notched core that
leaves the north-east corner free for a later clock synthesizer.

![Routed lane](runs/images/lane_routed.png)

*The routed lane block (run lane-route-3), 528 x 525.42 um, with its signal
pins on the west edge. The picture is the flow's final routing view.*

![Routed chip](runs/images/oleander_routed.png)

*The routed chip after the third post-route ECO round (run top-eco3-1), 3,720 um square: banks 0 to 5 on the west
edge, the east pair under the empty notch, the playout macros on the south
edge, the four lane blocks in cyan and the buses in the corridors between
them. The white crosses are the router's remaining markers. The picture is
the flow's final routing view.*

**Status: not signed off.** The lane is signed off: `signoff run
signoff/lane.toml` gives `SIGNOFF PASS` (run lane-route-3). The chip is
routed, filled and sealed on a 3,720 um die. Three post-route ECO rounds
repaired it (runs/top_eco.rst). The third repairs on the extraction itself,
each corner with its own wire capacitance, and its database has been through
a whole sign-off run (top-eco3-1), which gives `SIGNOFF OPEN` with 23 checks
passed: equivalence, crossings, structure, constraints, the power grid, IR
drop, power and the gate-level runs pass, and recovery, removal, slow-corner
hold and the test clock's port skew now pass too. Setup (-2.29 ns, 19
endpoints), fast-corner hold (-0.22 ns, 4 endpoints), shift hold (-1.07 ns,
12 endpoints), slew and capacitance, three clock pins' slew, 7 antenna nets
and 9 routing shorts (3 LVS short groups) do not. Every open item stands in
`signoff/pending`.

**RTL freeze** is declared at commit 3d69ea0, the RTL of every routed
database here. The routed chip places 32,154 standard cells at the top and
11,946 in each lane, taps, clock trees, repair buffers and diodes included
(`scripts/utilization.py`, run top-final-1), and sign-off's own count of all
levels is 50,610 cells. Its utilization is 50.56%; 52% would take a 2,955 um core on a
3,675 um die (13.50 mm2), as doc/floorplan.rst derives. The outline as built,
a 3,000 um core on a 3,720 um die, keeps the extra 45 um for the corridors.
Later RTL changes need a reason from a report, a review or a failing test.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained lane rate `lane_frame_cycles` | at most 480 | 393 | lane-route-3 (sign-off bench) |
| Bank read latency `bank_read_latency_cycles`, every lane and bank | at most 6 | 6 | lane-route-3 (sign-off bench) |
| Lane setup and hold, every mode and corner, extracted, 5% OCV | at least 0 | +0.401 ns, +0.004 ns | lane-route-3 |
| Lane DRC, LVS, antennas, grid, IR drop (1% share) | clean, 1% | clean, 0.066% | lane-route-3 |
| Lane gate-level bench, synthesized and final netlists, random starts | pass | 56 of 56 runs pass | lane-route-3 |
| Lane RTL line and branch coverage | 90% | 99.4% and 97.9% | lane-route-3 |
| Mutants caught, lane (all, control) | 85%, 70% | 86.7%, 80.0% | lane-route-3 |
| Mutants caught, top (all, control) | 85%, 70% | 29 of 30, 18 of 20 (three survivors that the pins cannot show, doc/testbench.rst) | mutants-3 |
| Top global route | no overflow | 1,367 overflowed edges (miss) | top-route-1 |
| Chip setup and hold, func, extracted, 5% OCV | at least 0 | setup -2.29 ns slow on 19 endpoints (9.77 ns in all), hold met slow and -0.22 ns fast on 4, recovery and removal met (miss); -1.85 ns on 237 endpoints (98.4 ns), -0.98 ns fast after the second ECO round; -8.51 ns after the first; -8.73 ns, -2.34 ns before them | top-eco3-1, top-eco2-6b, top-eco-7, top-final-1 |
| Chip setup and hold, shift, slow corner | at least 0 | setup met, hold -1.07 ns at scan_in[1] on 12 endpoints (miss); -0.80 ns after the second ECO round | top-eco3-1, top-eco2-6b |
| Chip equivalence with the RTL, crossings, structure, constraints | pass | pass | top-eco3-1 |
| Chip LVS, antennas, power grid | clean | grid clean; 3 LVS short groups from 9 routing shorts and 7 antenna nets, worst ratio 213.9 against 200 (miss); 6 groups and 79 nets after the second ECO round; all clean before the ECO rounds | top-eco3-1, top-eco2-6, top-final-1 |
| Chip DRC | clean | 260 NW.b1 markers inside black-boxed SRAMs, a tool row, whose own GDS pass the kit's well rules; every fill density window passes | top-eco3-1 |
| IR drop, chip (2% share) and both levels (3%) | 2%, 3% | 0.461%, 0.527% | top-eco3-1 |
| Supply current against the LEF's DC limits | at most 100% | worst 41.58% | top-eco3-1 |
| Power on the bench workload | - | 48.52 mW | top-eco3-1 |
| Utilization (SRAMs and cells of both levels over core less notch) | 52% | 51.17% after three ECO rounds | top-eco3-1 |
| Cell count, both levels | about 31,000 | 51,017 at LANES = 4 (miss) | cell-count-1 |
| Scan shift through every chain, final netlists | no changed bit | 13,256 shift cycles, no changed bit | top-eco3-1 |
| No unknown control output after reset (four-state Icarus) | none | none, RTL and final netlists | four-state-1, top-eco3-1 |

Each run is recorded in `runs/runs.rst`.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/lane/` is the hardened partition |
| `tb/`, `tests/cases/` | the chip's self-checking testbench and its generated vectors |
| `model/` | Python reference model; Murphi models of the record protocol (`make model`) |
| `flow/` | constraints by mode and level, the lane and top flows, floorplan generation, scan insertion |
| `signoff/` | sign-off configuration, locked limits and the open items |
| `scripts/` | the project's own checks: floorplan, flow logs, four-state, scan shift, cell count, utilization, supply current density, summed IR drop, clock insertion, flat timing, signal layers |
| `doc/` | specification, interface, budgets, floorplan, constraints, testbench, design review |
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
lane-final`; `make top-final`, which routes the chip and runs the three
post-route ECO rounds of `flow/oleander/eco.tcl`, `eco2.tcl` and `eco3.tcl`; `make
chip-gds`), runs `signoff run` at the
lane and at the top, and then the project's own checks (`make own-checks`).
It takes hours and runs outside CI. A failing step does not stop the others,
and the target fails at the end if any step failed.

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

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

*The routed chip after the eighth post-route ECO round (runs top-eco8-1 and top-eco8-2), 3,720 um square: banks 0 to 5 on the west
edge, the east pair under the empty notch, the playout macros on the south
edge, the four lane blocks in cyan and the buses in the corridors between
them. The one white cross, over lane 0, is the router's remaining marker.
The picture is the flow's final routing view.*

**Status: not signed off.** The lane is signed off: `signoff run
signoff/lane.toml` gives `SIGNOFF PASS` (run lane-route-3). The chip is
routed, filled and sealed on a 3,720 um die. Seven post-route ECO rounds
repaired it (rounds one to three and five to eight; round four and round
nine were tried and not adopted; runs/top_eco.rst). The last four repair on
the extraction by resizing, keep the global routes of the nets that new
buffers take over, and take the rails' via stacks out of the west core
margin. The eighth round's
database has been through a whole sign-off run with the current
`signoff/pending` (top-eco8-2), which gives `SIGNOFF OPEN` with 25 checks
passed (the first run on it, top-eco8-1, read the old pending file and
failed the slack and antenna checks only on their stale rows). Setup, hold, recovery and removal
are met at every mode and corner, no net breaks an antenna rule, and
equivalence, crossings, structure, constraints, the power grid, IR drop,
power and the gate-level runs pass. Open: one routing short on Metal5 over
lane 0 and the one LVS short group that it makes, two pins of one clock net over the slew limit (3.03 ns at
`clkbuf_leaf_79`), three register clock pins at 160 ps against 150 ps, and
the two tool rows. Every open item stands in `signoff/pending`.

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
| Chip setup and hold, func, extracted, 5% OCV | at least 0 | met at every corner, recovery and removal met; -2.29 ns setup and -0.22 ns fast hold after the third ECO round; -8.73 ns, -2.34 ns before the ECO rounds | top-eco8-1, top-eco3-1, top-final-1 |
| Chip setup and hold, shift | at least 0 | met at every corner; hold -1.07 ns after the third ECO round | top-eco8-1, top-eco3-1 |
| Chip slew, capacitance, clock-pin slew | Liberty's limits, 150 ps | 2 pins of clknet_7_47_0 over the slew limit (3.03 ns against 2.507), 3 clock pins at 160 ps (miss); 122 slew and 146 capacitance pins after the third ECO round | top-eco8-1, top-eco3-1 |
| Chip equivalence with the RTL, crossings, structure, constraints | pass | pass | top-eco8-1 |
| Chip LVS, antennas, power grid | clean | grid clean, no antenna net; 1 LVS short group from the 1 routing short (miss); 3 groups, 9 shorts and 7 antenna nets after the third ECO round; all clean before the ECO rounds | top-eco8-1, top-eco3-1, top-final-1 |
| Chip DRC | clean | 260 NW.b1 markers inside black-boxed SRAMs, a tool row, whose own GDS pass the kit's well rules; nothing else, every fill density window passing | top-eco8-1 |
| IR drop, chip (2% share) and both levels (3%) | 2%, 3% | 0.468%, 0.534% | top-eco8-1 |
| Supply current against the LEF's DC limits | at most 100% | worst 40.76% | top-eco8-1 |
| Power on the bench workload | - | 48.52 mW | top-eco8-1 |
| Utilization (SRAMs and cells of both levels over core less notch) | 52% | 51.21% after the ECO rounds | top-eco8-1 |
| Cell count, both levels (logic cells, first synthesis) | planned 51,017, first estimate about 31,000 | 51,017 at LANES = 4 | cell-count-1 |
| Scan shift through every chain, final netlists | no changed bit | 13,256 shift cycles, no changed bit | top-eco8-1 |
| No unknown control output after reset (four-state Icarus) | none | none, RTL and final netlists | four-state-1, top-eco8-1 |
| Flat timing across the hierarchy, both modes, slow and fast | at least 0 | setup met (+0.324 ns), hold -0.069 ns fast at bank 0's A_DIN[20] (miss) | top-eco8-1 |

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
post-route ECO rounds of `flow/oleander/eco.tcl`, `eco2.tcl`, `eco3.tcl` and
`eco5.tcl` to `eco8.tcl`; `make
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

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

*The routed chip on its 3,675 um die after the post-route ECO stage (run
top-eco-1): banks 0 to 5 on the west edge, the east pair under the empty
notch, the playout macros on the south edge, and the four lane blocks (cyan)
in a column east of the hub with the fourth east of the playout row, so that
no bank bus crosses a lane. The picture is the flow's final routing view.*

**Status: not signed off.** The lane is signed off: `signoff run
signoff/lane.toml` gives `SIGNOFF PASS` (run lane-route-3, commit e7e4435, and
again as lane-route-3b after the RTL change of R13).
The chip is rebuilt on the outline derived at RTL freeze, a 2,955 um core on
a 3,675 um die (13,505,625 um2, the locked die area goal), with what seven
post-route ECO rounds taught built into the ordinary stages
(runs/top_closure.rst): the global route is clean before detailed routing,
detailed routing ends with no violation, and one post-route ECO stage
follows. After that stage (run top-eco-1) functional setup and hold are met
at every corner, routing has no short, and the grid, IR drop and power pass;
LVS, equivalence and the gate-level bench passed on the routed chip before
the stage (top-final-2). Open: shift-mode hold across clock domains (-1.56 ns), test clock port
skew (1.93 ns against 1.2), clock pin slew on the bank trees' leaves (416 ps
against 150), three electrical pins, one antenna net, a scan stitch that ends
a domain's run on a synchronizer's first stage, global Metal5 density, and
the two tool rows. Each stands in `signoff/pending`. The flow changes that
answer the shift hold, the test clock skew and the stitch are committed, but
no routed run has been through them, and a trial through global route
(top-grt-9) did not converge.

The last whole sign-off run on the previous outline, top-eco8-2 (a 3,000 um
core on a 3,720 um die, which the die area goal now fails), gave
`SIGNOFF OPEN` with 25 checks passed after seven post-route ECO rounds
(runs/top_eco.rst). Those rounds' scripts are in the history before commit
7f1221d.

**RTL freeze** was declared at commit 3d69ea0. Since then the RTL changed
once, for review finding R13 (commit 4ce6f93): the SPI crossing registers
leave a core reset on `spi_sclk`, so that a transfer across the reset's end
is ignored whole. The planned size is the first synthesis's 51,017 logic
cells at LANES = 4, against the first estimate of about 31,000
(doc/specification.rst, Size).

## Targets and results

The chip's figures come from the flow of commit 362f428 with the RTL of
commit 4ce6f93 (runs top-grt-8, top-route-2, top-final-2 and top-eco-1), and
the lane's from commit e7e4435. Each run is recorded in `runs/runs.rst`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained lane rate `lane_frame_cycles` | at most 480 | 393 | bench-rtl-3 |
| Bank read latency, every lane and bank | at most 6 | 6 on the RTL and on the previous layout's netlists | latency-rtl-1, latency-netlist-eco8-1 |
| Top RTL line and branch coverage | 90% | 98.3%, 98.0% | bench-rtl-3 |
| Mutants caught, top (all, control) | 26 of 30, 14 of 20 | 29 of 30, 18 of 20; 30 of 30 with the extra bench | mutants-4 |
| Lane setup and hold, every mode and corner, extracted, 5% OCV | at least 0 | +0.401 ns, +0.004 ns | lane-route-3 |
| Lane DRC, LVS, antennas, grid, IR drop (1% share) | clean, 1% | clean, 0.066% | lane-route-3 |
| Lane gate-level bench, random starts | pass | 56 of 56 runs pass | lane-route-3 |
| Mutants caught, lane (all, control) | 26 of 30, 14 of 20 | 26 of 30, 16 of 20 | bench-rtl-3 |
| Die area | at most 13,505,625 um2 | 13,505,625 um2 (3,675 um square) | top-final-2 |
| Top global route | no overflow | 0 overflowed gcells, 13.4% used | top-grt-8 |
| Top detailed route | no violation | 0 after 16 passes, 0 after the antenna round | top-route-2 |
| Chip setup and hold, func, extracted, 5% OCV | at least 0 | met at every corner | top-eco-1 |
| Chip setup and hold, shift | at least 0 | setup met; hold -1.563 ns slow, 115 endpoints (miss) | top-eco-1 |
| Chip slew, capacitance | Liberty's limits | 2 slew pins, 1 capacitance pin (miss) | top-eco-1 |
| Chip clock-pin slew, test clock port skew | 150 ps, 1.2 ns | 416 ps on 210 pins, 1.93 ns (miss) | top-eco-1 |
| Chip equivalence with the RTL, gate-level bench, structure, constraints | pass | pass | top-final-2 |
| Chip clock-domain crossings | pass | scan stitch ends a domain's run on a synchronizer's first stage (miss) | top-final-2 |
| Chip routing, LVS | clean | no short, LVS clean; the bond pads read as routing above Metal5 (tool row) | top-eco-1, top-final-2 |
| Chip antennas | clean | 1 net (miss); 21 before the ECO stage | top-eco-1 |
| Chip DRC | clean | global Metal5 density over 60% (M5.k, fill changed since, the kit's density rules pass on top-eco-1's GDS) and 260 NW.b1 markers inside black-boxed SRAMs (tool row, whose own GDS pass the kit's well rules) | top-final-2 |
| IR drop, chip (2% share) and both levels (3%) | 2%, 3% | 0.353%, 0.419% (`scripts/ir_sum.py`) | top-eco-1 |
| Supply current against the LEF's DC limits | at most 100% | worst 48.60% (`scripts/current_density.py`) | top-eco-1 |
| Scan shift through every chain, final netlists | no changed bit | 13,256 shift cycles, no changed bit (`scripts/scan_shift_sim.py`) | top-eco-1 |
| No unknown control output after reset (four-state Icarus) | none | none, final netlists (`scripts/four_state_sim.py`) | top-eco-1 |
| Pads in bonding order, signal layers | pass | pass (`scripts/check_pads.py`, `scripts/signal_layers.py`) | top-eco-1 |
| Power on the bench workload | - | 45.46 mW | top-final-2 |
| Core clock insertion, slow corner | at most 6.0 ns | 4.43 to 5.73 ns, every SRAM clock ahead of its read registers, lanes within 0.15 ns | top-eco-1 (`scripts/clock_report.py`) |
| Flat timing, both modes, slow and fast | at least 0 | func met (+0.143 ns setup, +0.027 ns hold); shift hold -1.563 ns (miss) | top-eco-1 (`scripts/flat_timing.py`) |
| Utilization (SRAMs and cells of both levels over core less notch) | 52% | 52.53% (`scripts/utilization.py`, within a point) | top-eco-1 |

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/lane/` is the hardened partition |
| `tb/`, `tests/cases/` | the chip's self-checking testbench and its generated vectors |
| `model/` | Python reference model; Murphi models of the record protocol (`make model`) |
| `flow/` | constraints by mode and level, the lane and top flows, floorplan generation, scan insertion |
| `signoff/` | sign-off configuration, locked limits and the open items |
| `scripts/` | the project's own checks: floorplan, flow logs, four-state, scan shift, cell count, utilization, supply current density, summed IR drop, clock report, flat timing, signal layers, pad list, latency, hand-off views |
| `doc/` | specification, interface, budgets, floorplan, constraints, testbench, design review, integration notes |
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
checks (`make own-checks`). It takes hours and runs outside CI. A failing
step does not stop the others, and the target fails at the end if any step
failed. `make handoff` writes the hand-off views of both levels with their
manifest, and `make reports` the flat timing and IR reports, both from the
final databases without running a flow stage again. `make pad-check` holds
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

Testbench, coverage and mutants on RTL
======================================

``bench-rtl-1`` was the first ``signoff run signoff/oleander.toml --only
lock,design,bench,coverage,mutants`` on the complete RTL. The six runs passed
in 20 s and printed the two figures that the specification bounds:

.. code-block:: text

   PASS  bench        13 of 13 items passed, 26 s
   PASS  coverage     3 of 3 items passed, 26 s
   FAIL  mutants      1 of 2 items passed, 263 s
           fail all: 83.333 % (at least 85), 25 of 30 caught
   figures: bench_lane_frame_cycles=393 bench_bank_read_latency_cycles=6

Coverage was 98.3% of lines (1,232 of 1,253) and 97.4% of branches (490 of
503). Five mutants of the general draw and three of the control draw
survived. Before that, the latency run had failed on the RTL as Yosys writes
it for mutants: Verilator 5.046 misreads the indexed part-select that updated
the lane's latency registers, so the update became one comparator a bank.

Each survivor got a better test in ``bench-rtl-2``: a seventh run in test
mode, with every domain on ``test_clk`` (the core clock mux's test input stuck
at 0 had survived), loud calls and near ties so that an error in one partial
product of the squarer changes decisions, a burst of frame syncs that moves
the 12-bit frame count past 128 within 0.8 ms, and a four-byte register read
for the SPI auto-increment. The runs take about 21.5 s together.

.. list-table:: Mutants caught
   :header-rows: 1

   * - Level
     - General draw (at least 85%)
     - Control draw (at least 70%)
   * - oleander, bench-rtl-1
     - 25 of 30
     - 17 of 20
   * - oleander, mutants-2
     - 29 of 30
     - 17 of 20
   * - lane, mutants-2
     - 27 of 30
     - 17 of 20

The survivors that no pin can reach are listed with their reasons in
doc/testbench.rst: adders of a constant to every candidate's metric, a clock
gate enable whose register is never read two cycles running, RESET_CUT's clear
(a correct chip never cuts a drain), and two events that need a decision
placed within a few core cycles of a frame boundary.

``four-state-1`` ran ``scripts/four_state_sim.py`` on the RTL: 31,057 samples
of every output over 300 us after reset, through the idle fill and an SPI
read, with none unknown. A copy of ``host_if`` whose ``host_ready`` register
resets to X and then holds failed with all 31,057 samples unknown.

Not run: gate-level simulation (no final netlist yet), the bench on netlists.

bench-rtl-3 and mutants-4
-------------------------

After the SPI reset change of R13, the bench has a run ``spi_reset``: 40
core resets, each with an SPI transfer placed against it, its first edge
stepped from 46 to 246 ns after the reset's assertion and its resumed edge
stepped over one ``spi_sclk`` period, with reads and writes of REC_CALL and
IRQ_EN. On the RTL before the change it failed with 28 errors (reads served
in part, REC_CALL written as 0x055 for 0x155), and on the changed RTL it
passes. Run ``resets`` step 5 now waits 25 us after CTRL = 7 before its next
transfer, since a transfer across the core reset is ignored.

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  coverage     lines 98.341 %, branches 98.035 %
   PASS  mutants      29 of 30 (96.667 %) and 18 of 20 (90 %), survivors 0, 102, 103

With the extra bench of ``tb/gate_checks.sv`` (R14), which sign-off counts
for mutants but not at a release, mutant 0 is caught and the count is 30 of
30. Mutants 102 and 103 are left, since no reachable state shows them.

Not run: the gate-level runs, which need a netlist with the R13 change.

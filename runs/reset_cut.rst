RESET_CUT at the pins: a core reset with host_clk stopped
=========================================================

Release 1.2's core reset waits after its drain until it sees ``host_ready``
stop on ``host_clk``. With ``host_clk`` stopped it never sees that, so it
goes ahead at the drain's cut, 4,096 cycles after the CTRL write takes
effect, and sets STATUS.RESET_CUT. The sign-off mutant of RESET_CUT's clear
(106 on ECO 1's patched copy, 103 on release 1.1) had been listed as
unkillable on the grounds that no pin sequence sets RESET_CUT. That was no
longer true, so the patched bench gets a program that sets it and checks its
clear, ``core_reset_host_stopped``. No RTL, constraint or layout changed.

The program
-----------

After the fill, with no call running and the host bus idle, ``host_clk``
stops low (opcode 0x40) and CTRL = 0x01 starts a core reset. CTRL and STATUS
are read 20 us after the last rising edge of the write's data byte (0x01 and
0x60) and 45 us after it (0x00 and 0x30). CTRL = 0x80 must then raise
``irq``, and a write of 0x10 to STATUS must leave 0x20 and drop ``irq``. When
``host_clk`` runs again ``host_ready`` rises, and two calls decide one frame
each, checked on the highways. It joins the last run,
``+test=spi_pin_reset+spi_core_stopped+soft_reset_edges+core_reset_host_stopped``,
since sign-off allows twelve runs.

The pin monitor's finding (R36)
-------------------------------

The first version of the program (cut-bench-1, sign-off's bench build) failed
on the design at one check only, the pin monitor:

.. code-block:: text

   BENCH FAIL 306794.0 ns, program core_reset_host_stopped line 49: host_ready
   changed to 0000 42414.007 ns after the last rising edge of host_clk,
   outside the 12.0 ns window

That is 40.04 us after the write's last rising edge, the cut. The core
reset's clear reaches the host side through ``u_host_crossing_sync`` and
``u_host_sync``, which clear ``host_ready`` asynchronously, and with the
clock stopped there is no edge to stop it on first. The specification had
said that at every soft reset ``host_ready`` changes only just after a
``host_clk`` edge. We keep the RTL, since nothing samples the pin while the
clock is stopped and it is low at the first edge once the clock returns, and
state the exception in the specification, the interface and the integration
notes, with a rule for a host that restarts the clock near the cut
(doc/design_review.rst, R36). sign-off's bench on that version
(tb35-bench) failed 18 of 19 items for the same line.

The monitor now allows that one fall only while ``host_clk`` is stopped and
only within the generator's span for the assertion, which opcode 0x41 opens
right after the write (39,769 to 40,301 ns after it), and a second 0x41 checks
that ``host_ready`` fell there exactly once and is low.

.. list-table::
   :header-rows: 1

   * - Run
     - Design
     - Result
   * - cut-bench-1
     - release 1.2 RTL, first program
     - BENCH FAIL, the pin monitor alone (above)
   * - cut-bench-2
     - release 1.2 RTL, LANES = 4
     - BENCH PASS, the program alone (2.0 s) and the whole last run (5.9 s,
       3.0 ms simulated); ``host_ready`` fell 39,843 and 39,849 ns after the
       window opened
   * - cut-bench-2 (LANES = 6)
     - a scratch copy with LANES = 6
     - BENCH PASS, the fall 39,843 ns after the window opened
   * - cut-fault-1
     - fault ``eco1_reset_cut_kept``: the STATUS write no longer clears
       RESET_CUT (mutant 106 exactly)
     - BENCH FAIL, 4 errors: STATUS reads 0x30 where 0x20 is due, ``irq`` is
       1 where 0 is due, after each clear
   * - cut-fault-2
     - fault ``eco1_cut_first_pass``: the cut on the drain count's first
       pass (2,048 cycles)
     - BENCH FAIL, 3 errors: ``host_ready`` fell 22,419 ns after the last
       ``host_clk`` edge, CTRL read 0x00 at 20 us, and no fall in the cut's
       window
   * - cut-synth-1
     - ``make eco1-synth`` on the new copy, whose digest covers the bench
     - the netlist byte for byte as before (sha256 d8d34880...)

Other stopped-clock cases (probe-r36-1)
---------------------------------------

A reading of the RTL against the corrected documents found that a host reset
with ``host_clk`` stopped, and a TDM reset with ``tdm_clk`` stopped, cannot
stop their pins first either. The probe ran short programs (the opening of
``core_reset_host_stopped``, then one reset) on a scratch copy of the bench
with a module that prints the reset sequencer's signals. Neither the programs
nor the module are in the repository.

* CTRL = 0x02 with ``host_clk`` stopped: the pin monitor failed with
  ``host_ready`` falling 2,656.6 ns after the last ``host_clk`` edge, 244 ns
  after the write took effect (cycle 25 of the host reset).
* CTRL = 0x01, ``host_clk`` restarted 20 to 41 us after the last rising edge
  of the write's data byte (10 ns steps from 39.6 to 40.1 us): ``host_ready``
  fell between two edges, 14 ns after one, only for restarts 39,970 to
  40,010 ns after that edge. Up to 39,930 ns it fell at an edge, and from
  40,050 ns on while the clock was still stopped.
* With ``host_clk`` stopped the assertion came 40,043 ns and the release
  40,199 ns after that edge, 4,096 cycles after CTRL.CORE_RST first read 1.
  With it running, the release came 18.16 to 18.72 cycles after the fall.

The TDM case was read from the RTL and not simulated. The specification,
the interface and the integration notes now state all three cases, and the
restart rule counts from the last rising edge of the write's data byte.

The host reset then joined the program as a fifth step (cut-bench-3): with
``host_clk`` stopped again, CTRL = 0x02, a window for the fall from 43 to
505 ns after the write's end, CTRL read as 0x00, and the calls decide once
more after the restart. The fall came 91.5 ns into the window, and the
program (2.6 ms simulated) and the whole last run pass. The window is wide,
since the generator knows the write's effect only to within 200 ns: with the
late clear moved in a scratch copy from cycle 25 to cycle 29 the program
still passed, and moved to cycle 5 it failed (the monitor, and no fall in the
window). The two faults fail the new program as before, and ``make
eco1-synth`` again gave the same netlist.

Sign-off (reset-cut-whole-1)
----------------------------

``signoff run signoff/oleander_eco1.toml --record`` on the working build
(mends-eco-4), with the two faults above added under ``[[fault]]``, before
the host reset joined the program.

The verdict is ``SIGNOFF OPEN`` with 30 checks passed. Open are only the two
tool rows of ``signoff/pending`` (36 bond pads read as routing above Metal5,
260 NW.b1 markers in the black-boxed SRAMs), as in mends-whole-3. The figures
written to ``runs/signoff.csv`` are those of mends-whole-3, digit for digit.

.. list-table::
   :header-rows: 1

   * - Check
     - mends-whole-3
     - reset-cut-whole-1
   * - bench
     - 19 of 19, 16 programs
     - 19 of 19, 17 programs (the runs took 100 s in all)
   * - mutants, main bench (all, control)
     - 29 of 30, 19 of 20; 106 survives
     - 29 of 30, 20 of 20; 106 caught by the last run
   * - mutants with the extra bench (all)
     - 30 of 30
     - 30 of 30
   * - faults
     - 11 of 11
     - 13 of 13
   * - coverage (lines, branches)
     - 98.4%, 98.1%
     - 98.6%, 98.3%
   * - gatesim
     - 24 of 24
     - 24 of 24
   * - goals
     - 7 of 8 (nets_rerouted 413 against 400)
     - 8 of 8 (84 cells, 413 nets)
   * - setup, hold, power, IR, clock-pin slew
     - +0.054003 ns, +0.01032 ns, 32.97 mW, 0.323%, 74.2 ps
     - the same

The main bench alone still misses mutant 0 in the general draw (lane 0's
low-count gate), which only the extra bench catches and which does not count
at a release, as in release 1.1 (doc/design_review.rst, R14). Excerpt:
runs/excerpts/reset_cut_whole_1.txt.

Not run again: the own checks, the hand-off rehearsal, the reports and the
latency run, whose inputs (netlist, layout, SDC) did not change. The restart
rule for a host that restarts ``host_clk`` within 39 to 41 us of the write is
derived, not simulated.

Function checks with the host reset (reset-cut-function-1)
----------------------------------------------------------

After the host reset joined the program, ``signoff run
signoff/oleander_eco1.toml --only lock,design,bench,coverage,mutants,gatesim,faults``
ran again on the working build. Every check passes: bench 19 of 19 (the runs
took 67 s in all), coverage 98.6% of lines and 98.3% of branches, gate-level
24 of 24, mutants 29 of 30 and 20 of 20 by the main bench (30 of 30 with the
extra bench, mutant 106 caught by the last run), faults 13 of 13. The other
checks of reset-cut-whole-1 read only the netlist, layout and constraints,
which did not change. Excerpt: runs/excerpts/reset_cut_function_1.txt.

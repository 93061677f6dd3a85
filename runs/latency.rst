Bank read latency on RTL and netlists
=====================================

A bank read must take at most six core cycles from a lane's request register
to its operand register, at any bank, without contention. The bench's
``latency`` run streams 27 calls over all banks so that every lane reads every
bank with no other master on it, then reads the 32 LAT registers over SPI,
prints one line a lane and bank and prints ``FIGURE
bank_read_latency_cycles``, the largest of them. The bench itself fails any
value other than 6.

``scripts/latency_run.py`` runs that case alone, on the RTL or on the final
netlists, and fails unless every lane and bank is printed exactly once with a
value from 1 to 6, the figure is the largest of them and the bench ends with
``BENCH PASS``. Both runs below used Verilator 5.046 and one random start
(``+verilator+rand+reset+2``, seed 1).

.. code-block:: text

   python3 scripts/latency_run.py --rtl --out build/latency/rtl
   python3 scripts/latency_run.py --out build/latency/netlist_eco8 --netlist \
     build/oleander/results/ihp-sg13g2/oleander/eco8/6_final.v \
     build/lane/results/ihp-sg13g2/lane/base/6_final.v

Runs
----

Both runs are of commit edd26b6. They ran these commands in a clean export
of its ``rtl/``, ``tb/``, ``tests/cases/`` and ``design.json`` (``git
archive``) with the script beside them, because the working tree held other
uncommitted work at the time, some of it in ``tb/``. The netlists were read
from the checkout's ``build/``. The netlist run reads no RTL, and its
netlists predate the SPI reset change of that commit, since they come from
the RTL frozen at 3d69ea0. It simulates the eighth ECO round's routed chip
(``6_final.v``, SHA-256 ``ddd91935c59663ca...``) with four copies of the
signed-off lane's final netlist (SHA-256 ``39be327d2be3c7db...``), and the
kit's cell, pad and SRAM models copied into the run's folder.

.. list-table:: Runs
   :header-rows: 1

   * - Run
     - Design
     - Lines at 6 cycles
     - Figure
     - Verdict
     - Time
   * - latency-rtl-1
     - RTL of ``design.json``
     - 32 of 32
     - 6
     - ``LATENCY PASS``
     - 1.3 ms simulated in 3.8 s, 21 s with the build
   * - latency-netlist-eco8-1
     - chip eco8 and lane final netlists
     - 32 of 32
     - 6
     - ``LATENCY PASS``
     - 1.3 ms simulated in 12 min, 7.6 min to build

Every lane reads every bank in exactly six cycles in both runs, which print
the same lines. Each cell below gives the RTL's value, then the netlist's.

.. list-table:: Read latency in core cycles (RTL, netlist)
   :header-rows: 1

   * - Lane
     - Bank 0
     - Bank 1
     - Bank 2
     - Bank 3
     - Bank 4
     - Bank 5
     - Bank 6
     - Bank 7
   * - 0
     - 6, 6
     - 6, 6
     - 6, 6
     - 6, 6
     - 6, 6
     - 6, 6
     - 6, 6
     - 6, 6
   * - 1
     - 6, 6
     - 6, 6
     - 6, 6
     - 6, 6
     - 6, 6
     - 6, 6
     - 6, 6
     - 6, 6
   * - 2
     - 6, 6
     - 6, 6
     - 6, 6
     - 6, 6
     - 6, 6
     - 6, 6
     - 6, 6
     - 6, 6
   * - 3
     - 6, 6
     - 6, 6
     - 6, 6
     - 6, 6
     - 6, 6
     - 6, 6
     - 6, 6
     - 6, 6

The end of the netlist run's log:

.. code-block:: text

   read latency lane 3 bank 6: 6 cycles
   read latency lane 3 bank 7: 6 cycles
   FIGURE bank_read_latency_cycles 6
   highway frames checked: 10
   core cycles: 134888
   BENCH PASS
   - Verilator: $finish at 1ms; walltime 720.165 s; speed 1.829 us/s

Earlier tries in the working tree at commit 52582a2, on the RTL and on the
netlists, printed the same 32 lines and figure. The netlist try used the same
script except that it wrote the log only at the end. The check that stops a
run when the model edits find nothing to change was added after all these
runs. Their model copies had 21 flop and latch outputs delayed and 57 groups
of delayed signals driven, as the script's copy of the same kit has now.

Against the gate-level runs that sign-off already makes, the new run adds
the lanes' own netlists:

.. list-table:: Largest bank read latency by design simulated
   :header-rows: 1

   * - Design simulated
     - Run
     - Largest
     - Lines at 6
   * - RTL
     - latency-rtl-1
     - 6
     - 32 of 32
   * - chip final netlist, lanes as RTL, four starts
     - top-eco8-2 (sign-off's ``gatesim``)
     - 6
     - 32 of 32 in each
   * - chip and lane final netlists
     - latency-netlist-eco8-1
     - 6
     - 32 of 32

Netlist of the chip at the outline (latency-netlist-eco3-1)
-----------------------------------------------------------

The same script on the routed chip of run top-eco-3 (``6_final.v``, SHA-256
``77994f83148145ea...``, the flow of commit 5b9925c with the RTL of commit
4ce6f93, which holds R13's change) and the signed-off lane's final netlist
(``39be327d2be3c7db...``, as before), in the checkout at commit 24dac56:

.. code-block:: text

   python3 scripts/latency_run.py --out build/latency/netlist_eco3 --threads 2 --netlist \
     build/oleander/results/ihp-sg13g2/oleander/eco/6_final.v \
     build/lane/results/ihp-sg13g2/lane/base/6_final.v

It printed 32 of 32 lines at 6 cycles, ``FIGURE bank_read_latency_cycles 6``
and ``BENCH PASS``, and the script ended ``LATENCY PASS``; 1 ms simulated in
640 s. This is the first latency run on a netlist of the 3,675 um outline.
The table of each bank's wire delay against its cycle that R17 asks for was
not made: the run has no delays, and the slack check of the same layout
(top-eco-3) is what shows that each stage meets the clock.

.. list-table:: Largest bank read latency on the netlist at the outline
   :header-rows: 1

   * - Design simulated
     - Run
     - Largest
     - Lines at 6
   * - chip (top-eco-3) and lane final netlists
     - latency-netlist-eco3-1
     - 6
     - 32 of 32

Why a script of our own
-----------------------

Sign-off's ``gatesim`` simulates a hardened block as its RTL at the top, so
its final-netlist runs of the chip leave the lane's netlist out, and it runs
every case from four starts at both netlists. The script runs the one case
with both levels' netlists.

Kit models in Verilator
-----------------------

The kit's Verilog models needed three edits in their run-time copies.

The first RTL try stopped in Verilator on the pad models, which declare
``pad`` as an inout:

.. code-block:: text

   %Error-ASSIGNIN: rtl/oleander.sv:63:10: Assigning to input/const variable: 'host_data'

The copy gives each input and output pad its direction and turns the pad
cells' supply pins into inputs.

A probe of one ``sg13g2_sdfrbpq_1`` then held Q at 0 after a clock edge with
D at 1. The cell's UDP reads ``delayed_D``, ``delayed_CLK`` and the like,
which only the ``$setuphold`` checks of its specify block drive, and Verilator
ignores specify blocks (``SPECIFYIGN``). Icarus makes them copies of the pins
by itself. The Verilator copy assigns each from its pin, and the probe then
gave Q = 1.

The netlist's clock trees are zero-delay buffers in this simulation, so a
register on a deep leaf could take the new value of a register on a shallow
leaf at the same edge. The copy gives every flop and latch output a delay of
100 ps. No run was made without it, so we do not know whether it was needed.

Not checked
-----------

- One start state. Sign-off's ``gatesim`` uses three random starts and all
  ones, with the lanes as RTL.
- Timing. The runs have no cell or wire delays, so they show that the read
  pipeline has six register stages in the netlist, not that each stage meets
  the clock. That is the slack check of top-eco8-2 and the flat timing of
  top-eco8-1 (hold -0.069 ns at bank 0's ``A_DIN[20]``, still open).
- Icarus on the netlist was not run.

Netlist of the release build (latency-netlist-clean2-1)
-------------------------------------------------------

The same script on the final netlists of run signoff-clean-2, the clean
``make signoff`` of commit 0025d92 (chip ``6_final.v``, SHA-256
``b1d5f7f376acaa05...``; lane ``6_final.v``, SHA-256 ``39be327d2be3c7db...``, the
same lane netlist as before), in that clean checkout:

.. code-block:: text

   python3 scripts/latency_run.py --out build/latency/netlist_clean2 --threads 2 --netlist \
     build/oleander/results/ihp-sg13g2/oleander/eco/6_final.v \
     build/lane/results/ihp-sg13g2/lane/base/6_final.v

It printed every lane and bank at 6 cycles (32 of 32),
``FIGURE bank_read_latency_cycles 6`` and ``BENCH PASS``, and the script
ended ``LATENCY PASS``, in 18 min 35 s alongside the sign-off runs.

.. list-table:: Largest bank read latency on the release build's netlists
   :header-rows: 1

   * - Design simulated
     - Run
     - Largest
     - Lines at 6
   * - chip (signoff-clean-2) and lane final netlists
     - latency-netlist-clean2-1
     - 6
     - 32 of 32

Netlist of eco-hub-5 (latency-netlist-hub5-1)
---------------------------------------------

The same script on the final netlists of run eco-hub-5, the flow of release
1.1 as it stands (chip ``6_final.v``, SHA-256 ``58314692ff128ea6...``; the same
lane netlist as before):

.. code-block:: text

   python3 scripts/latency_run.py --out build/latency/netlist_hub5 --threads 2 --netlist \
     build/oleander/results/ihp-sg13g2/oleander/eco/6_final.v \
     build/lane/results/ihp-sg13g2/lane/base/6_final.v

It printed every lane and bank at 6 cycles (32 of 32) and ended
``LATENCY PASS``.

Netlist of the release 1.1 build (latency-netlist-clean4-1)
-----------------------------------------------------------

The same script on the final netlists of run signoff-clean-4, the clean
``make signoff`` of commit 747b817 (chip ``6_final.v``, SHA-256
``888c95a258856508...``, byte for byte eco-hub-7c's; lane ``6_final.v``,
SHA-256 ``39be327d2be3c7db...``, the same lane netlist as before), in that
clean checkout:

.. code-block:: text

   python3 scripts/latency_run.py --out build/latency/netlist_clean4 --threads 2 --netlist \
     build/oleander/results/ihp-sg13g2/oleander/eco/6_final.v \
     build/lane/results/ihp-sg13g2/lane/base/6_final.v

It printed every lane and bank at 6 cycles (32 of 32),
``FIGURE bank_read_latency_cycles 6`` and ``BENCH PASS``, and the script
ended ``LATENCY PASS``, in 17 min 15 s, beside the sign-off runs of that build (it started once the
chip's GDS was written).

.. list-table:: Largest bank read latency on the release 1.1 build's netlists
   :header-rows: 1

   * - Design simulated
     - Run
     - Largest
     - Lines at 6
   * - chip (signoff-clean-4) and lane final netlists
     - latency-netlist-clean4-1
     - 6
     - 32 of 32

ECO 1's chip
------------

``make latency-eco1`` runs the patched copy's bench (``build/eco1/src``, from
``eco/eco1.patch``) on the ECO's final netlist and the lane's, on the working
build (run latency-eco1-1):

.. code-block:: text

   python3 scripts/latency_run.py --design build/eco1/src/design.json \
     --netlist build/oleander/results/ihp-sg13g2/oleander/eco1/6_final.v \
     build/lane/results/ihp-sg13g2/lane/base/6_final.v --out build/latency/eco1 --threads 3

Every lane and bank read at 6 cycles (32 of 32), and the script ended
``LATENCY PASS``. The run on the release build of 1.2 is still to be made.

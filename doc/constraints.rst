Timing constraints
==================

Oleander-PCM is timed in two modes at each of its two levels, the chip
(``oleander``) and the hardened lane (``lane``). Each mode at each level has
one SDC file of its own in ``flow/constraints``, and sign-off reads the same
files that the flows use.

.. list-table:: SDC files
   :header-rows: 1

   * - Level
     - Mode
     - File
   * - oleander
     - func
     - ``oleander_func.sdc``
   * - oleander
     - shift
     - ``oleander_shift.sdc``
   * - lane
     - func
     - ``lane_func.sdc``
   * - lane
     - shift
     - ``lane_shift.sdc``

Each file is written in the same order: clocks, case analysis, drivers and
loads, derates, then the port budgets and the exceptions, grouped by
interface. The chip's budgets are pin timing: each counts from its clock's
edge at the clock pad, as a board sees it, so the chip's own clock tree
latency is part of every port path. The lane is a block inside the chip, and
its budgets count from the mean clock arrival at its registers
(``at_mean_arrival`` from the sign-off tool's ``sdc.tcl``). Before the lane's
tree is built that is the ideal clock edge. After it, the budget is referred
to the register nearest the mean latency, so the lane's flow sources its SDC
again once the tree is built.

Clocks
------

Every clock is defined on its own pad. Setup uncertainty is 3% of the period
and hold uncertainty is 50 ps.

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Port
     - Period (ns)
     - Setup uncertainty (ns)
     - Mode
   * - ``core_clk``
     - ``core_clk``
     - 9.765625
     - 0.293
     - func
   * - ``host_clk``
     - ``host_clk``
     - 40.0
     - 1.2
     - func
   * - ``tdm_clk``
     - ``tdm_clk``
     - 122.0703125
     - 3.662
     - func
   * - ``spi_sclk``
     - ``spi_sclk``
     - 100.0
     - 3.0
     - func
   * - ``test_clk``
     - ``test_clk``
     - 40.0
     - 1.2
     - shift
   * - ``clk`` (lane)
     - ``clk``
     - 9.765625 in func, 40.0 in shift
     - 0.293, 1.2
     - both

In ``func`` the clock mux at each domain root (``clock_mux`` in
``clock_reset``) passes the pad clock, so ``test_clk`` reaches no register and
is not defined. In ``shift`` every mux selects ``test_clk``, so it is the only
clock. No generated clocks are needed, because the muxes are held by case
analysis and OpenSTA propagates the selected input.

All cells and nets carry a 5% derate, early and late. No instance has only a
typical view (the SRAMs have slow, typical and fast Liberty, and the lane's
views are written for all three corners), so no 10% derate is applied.

Case analysis
-------------

.. list-table:: Pins held by case analysis
   :header-rows: 1

   * - Pin
     - func
     - shift
     - Reason
   * - ``test_mode``
     - 0
     - 1
     - selects the clock at every domain root and the reset bypass
   * - ``scan_en``
     - 0
     - 1
     - scan flops take functional data in func and scan data in shift; clock
       gates are open in shift
   * - ``scan_in[3:0]``
     - 0
     - free
     - the board ties them low outside test
   * - ``rst_n``
     - free
     - 1
     - the tester holds reset inactive through shift, so no shifted bit is
       cleared
   * - lane ``scan_en``
     - 0
     - 1
     - as at the chip
   * - lane ``rst_n``
     - free
     - 1
     - in test mode the chip drives the lane reset straight from ``rst_n``

The lane's ``scan_en`` and ``rst_n`` follow the chip's pins, so each lane mode
is the chip mode of the same name seen from the lane's boundary.

The lane's flow leaves ``scan_en`` free, with an input delay of zero, so that
repair buffers its net to every scan flop and clock gate and the shift paths
get hold repair once the chains are stitched. Without that the net stays
unbuffered behind the case analysis, with a slew of 18.7 ns at 1,700 scan
enable pins. Sign-off reads the SDC files as written.

Port budgets at the pins
------------------------

The budgets are pin timing at the padded chip, with the board's 10 pF on
every output and ``sg13g2_buf_4`` driving every input, clocks included.
Output delays of 12 ns clock-to-out are turned into output delays against
the capturing edge. For example, ``host_ready`` must be valid 12 ns after the
rising edge of ``host_clk`` and the host samples it on the next rising edge,
so the output delay is 40 - 12 = 28 ns.

.. list-table:: Port budgets in func
   :header-rows: 1

   * - Ports
     - Clock and edge
     - Max (ns)
     - Min (ns)
     - Derivation
   * - ``host_data[7:0]``, ``host_start``, ``host_valid``
     - ``host_clk`` rising
     - 18.0
     - 2.0
     - input delay and hold of the host bus
   * - ``host_ready``
     - ``host_clk`` rising
     - 28.0
     - 0.0
     - 40 - 12 ns clock-to-out
   * - ``tdm_fsync``
     - ``tdm_clk`` rising
     - 50.0
     - 2.0
     - backplane input delay and hold
   * - ``tdm_hwy[3:0]``
     - ``tdm_clk`` rising
     - 110.0703125
     - 0.0
     - 122.0703125 - 12 ns clock-to-out
   * - ``spi_mosi``, ``spi_cs_n``
     - ``spi_sclk`` rising
     - 40.0
     - 0.0
     - SPI master's input delay
   * - ``spi_miso``
     - launched on ``spi_sclk`` falling, captured rising
     - 38.0
     - 0.0
     - launched at 50 ns, 12 ns clock-to-out before the edge at 100 ns
   * - ``irq``
     - ``core_clk`` rising
     - 0.0, and at most 20 ns by ``set_max_delay``
     - 0.0
     - see below
   * - ``scan_out[3:0]``
     - ``core_clk`` rising
     - 0.0, and at most 20 ns by ``set_max_delay``
     - 0.0
     - not read in func; bounded like ``irq``

``scan_out`` carries the last flop of each chain in func and nothing reads it
(doc/interface.rst). Held to one core cycle from the clock pad, it missed by
up to 1.93 ns in run top-final-1b: the core tree's latency (3.9 ns at the
hub, 2.8 ns at a lane's clock pin) and the output pad into 10 pF (4.6 to
4.8 ns at the slow corner) leave no cycle for the wire. It is bounded like
``irq`` instead. Before the chains are stitched after placement,
``scan_out`` is tied low, so in the early sign-off run on the synthesized
netlist this bound matches no path; that item stands as an ``early/`` row in
``signoff/pending``, and the whole run judges it on the stitched chip. A
negative output delay in its place (-10.234375 ns, the same 20 ns) was tried
in run top-eco2-6 and failed the whole run's sdc check, which asks every
output delay for a port entry with ``output_ns``, and an entry's maximum
cannot be below its minimum.

In ``shift`` the tester drives every data input like the host bus (18 ns,
hold 2 ns) and strobes ``scan_out`` 10 ns before the next rising edge of
``test_clk``. It masks the functional outputs through shift, since they
follow the shifted bits; they keep an output delay of 2 ns so that they stay
constrained ports. The MISO register, on the falling edge, then has
20 - 2 - 1.2 = 16.8 ns to reach its pad, of which the output pad takes about
4.6 ns into 10 pF at the slow corner. With 10 ns it missed by 1.24 ns in run
top-final-1b, once the test clock's tree latency was counted.

Asynchronous pins
-----------------

``rst_n`` has no input delay. It asserts every domain asynchronously and is
released through each domain's reset synchronizer (``reset_sync``), or
directly into the SPI shift logic while ``spi_sclk`` is stopped. It is bounded
by ``set_max_delay 20`` from the pin with ``-ignore_clock_latency``, and has
no hold check. Its assertion therefore reaches every reset pin within 20 ns,
well inside the 250 ns minimum pulse of the specification. The release is
safe by structure, which the sign-off crossings check verifies for every
synchronizer chain.

``spi_cs_n`` is an input on ``spi_sclk`` with the SPI input delay. It holds
the SPI shift logic and ``spi_started`` in reset while high
(``spi_shift_rst_n`` in ``clock_reset``), and its falling edge releases the
reset half a period before the first rising edge. That release is an ordinary
recovery check against the next rising edge of ``spi_sclk``: 100 - 40 = 60 ns
for the pad, the reset gating and the recovery time, less uncertainty.

The core reset does not reach the SPI crossing registers directly. It clears
``spi_armed`` and ``spi_crossing_released`` on a ``core_clk`` to ``spi_sclk``
path under the one-period bound below, and their release is safe by structure
(:doc:`specification`, Resets). The crossing registers then leave reset from
``spi_crossing_released``, an ordinary recovery check within ``spi_sclk``.

``irq`` is a level that the host reads without a clock, so one core cycle is
no requirement for it. It keeps an output delay on ``core_clk`` so that it is
a constrained port with a hold check, and ``set_max_delay 20`` from its
register's clock pin to the pad replaces the setup requirement.

Clock-domain crossings
----------------------

Every crossing of the specification's crossing table is bounded in both
directions by ``set_max_delay`` of one core period (9.765625 ns) with
``-ignore_clock_latency``, together with ``set_false_path -hold``. No clock
groups and no full false paths are used, so every crossing path stays timed.
One core period is the shortest period on either side of every crossing. It
keeps the skew between the bits of a Gray count below one sampling period of
the destination, so the far side sees at most one bit change at a time, and
it lets held data settle well before the synchronized flag that qualifies it
arrives two destination cycles later.

.. list-table:: Crossings and their bounds
   :header-rows: 1

   * - From, to
     - Signals
     - Scheme
     - Check
   * - host, core
     - FIFO write pointer
     - Gray count into ``u_wr_ptr_sync``
     - crossings (synchroniser); workload run
   * - host, core
     - FIFO words
     - held in the write-side store, read after the synchronized pointer
     - crossings (qualified)
   * - core, host
     - FIFO read pointer
     - Gray count into ``u_rd_ptr_sync``
     - crossings (synchroniser)
   * - host, core
     - protocol error
     - toggle into ``u_host_err_sync``
     - crossings (synchroniser); host protocol error run
   * - tdm, core
     - frame counter f, fill done
     - Gray count into ``u_frame_sync``, level into ``u_fill_sync``
     - crossings (synchroniser); playout window runs
   * - spi, core
     - request toggle; write, record, address and data fields
     - toggle into ``u_req_sync``; fields held until the next request
     - crossings (synchroniser, qualified); SPI runs
   * - core, spi
     - answer toggle; read data
     - toggle into ``u_rsp_sync``; data held from before the toggle
     - crossings (synchroniser, qualified); SPI runs
   * - core, host and tdm
     - host and TDM stops (release 1.2)
     - ``host_stopping`` into ``u_host_stop_sync``, ``tdm_hold`` into
       ``u_tdm_stop_sync``
     - crossings (synchroniser); ``soft_reset_edges`` and the pin monitor in
       every run
   * - host, core
     - host stop seen (release 1.2)
     - ``host_stopped`` into ``u_host_stopped_sync``
     - crossings (synchroniser); ``soft_reset_edges``, reset runs
   * - core, host and tdm
     - soft resets
     - asynchronous clear of the host and TDM reset synchronizers, from
       release 1.2 only after the stop
     - crossings (reset); reset runs
   * - core, spi
     - core reset of the SPI crossing registers
     - clears ``spi_armed`` and ``spi_crossing_released``, which release the
       crossing registers on ``spi_sclk`` in the next transfer
     - crossings (other, listed with its reason); bench ``spi_reset``

The ``[[crossing]]`` entries in ``signoff/oleander.toml`` name the first stage
of each synchronizer, which keeps them independent of how synthesis names the
registers that drive it. Gray coding and the stability of held data are not
structural properties, so the testbench runs named above cover them.

Exceptions
----------

Every exception has its reason in a comment right above it in the SDC. None
is a false or multicycle path inside one clock, so none needs a proof of its
own.

.. list-table:: Exceptions
   :header-rows: 1

   * - Exception
     - Mode
     - Reason
   * - ``set_max_delay 9.765625`` and ``set_false_path -hold`` between each
       pair of crossing clocks, four directions
     - func
     - crossings, as above
   * - ``set_max_delay 9.765625`` and ``set_false_path -hold`` from
       ``core_clk`` to the host side's synchronizers only: the FIFO's read
       pointer (``u_rd_ptr_sync`` first stage), the host reset
       (``u_host_sync``, both stages) and the host stop
       (``u_host_stop_sync`` first stage)
     - func
     - crossings, as above. No timed ``core_clk`` data path reaches another
       host-side register or the ``host_ready`` pad, which keeps its 12 ns
       clock-to-out on ``host_clk`` (release 1.2's SDC; release 1.1 bounds
       every ``core_clk`` to ``host_clk`` path)
   * - ``set_max_delay 9.765625`` and ``set_false_path -hold`` from
       ``core_clk`` to the TDM side's synchronizers only: the TDM reset
       (``u_tdm_sync``, both stages) and the TDM stop (``u_tdm_stop_sync``
       first stage)
     - func
     - as above, for the ``tdm_hwy`` pads (release 1.2's SDC; release 1.1
       bounds every ``core_clk`` to ``tdm_clk`` path)
   * - ``set_max_delay 20`` and ``set_false_path -hold`` from ``rst_n``
     - func
     - asynchronous assertion, synchronized release
   * - ``set_max_delay 20`` to ``irq``
     - func
     - level read without a clock
   * - ``set_max_delay 20`` to ``scan_out[3:0]``
     - func
     - not read in func

Lane boundary
-------------

Every lane input goes straight to a register and every output comes from one,
so each path across the lane boundary is a register-to-register path in one
core cycle with the top's wire, and at the hub the arbiter or return mux, in
its middle. The cycle is divided as follows.

.. list-table:: One core cycle across the lane boundary
   :header-rows: 1

   * - Share
     - ns
   * - core period
     - 9.766
   * - setup uncertainty
     - 0.293
   * - inside the sending lane: clock-to-output and the pin's buffer
     - 1.473
   * - inside the receiving lane: the pin's buffer and setup
     - 1.473
   * - outside, for the top's wire and logic
     - 6.527

Seen from the lane, the outside takes 9.766 - 0.293 - 1.473 = 8.0 ns, which
is the input and output delay at every data pin. For example, on the return
path the hub return register's clock-to-output and the wire to the lane must
take at most 8.0 ns, and the lane's operand register must capture within the
remaining 1.473 ns. On the request path the lane's request register leaves
8.0 ns for the wire, the hub's arbitration and its (LANES + 1):1 mux.

The lane's ``rst_n`` is the exception to this rule. It comes from the top's
core reset synchronizer and fans out to every register in the lane, so it
gets 4.0 ns outside and 5.473 ns inside for its buffer tree and the recovery
check. The top must deliver it within 4.0 ns of the synchronizer's clock.

.. list-table:: Lane port budgets
   :header-rows: 1

   * - Ports
     - Max (ns)
     - Min (ns)
   * - ``frm_valid``, ``frm_call``, ``frm_magnitude``, ``frm_sign``,
       ``mem_req_grant``, ``mem_rsp_*``, ``out_take``, ``play_frame``,
       ``scan_in``
     - 8.0
     - 0.0
   * - every output
     - 8.0
     - 0.0
   * - ``rst_n`` (func only)
     - 4.0
     - 0.0

The minimum delays of zero make the lane meet hold on its own inputs against
the ideal or mean clock edge, so the top adds no delay at the lane's pins.
Every input is driven by ``sg13g2_buf_4`` and every output sees 50 fF, which
stands for a repeater of the top within about 250 um of the pin. The same
budgets hold in ``shift``, where the 40 ns period leaves them ample.

The lane's timing views are written without the drivers, derates and
uncertainty of this SDC, because the chip's constraints apply their own, and
with ``scan_en`` free, so that one view holds the arcs of both modes.

Lane outline, layers and pins
-----------------------------

The lane is a fixed block, so its outline is set from its synthesized area
and set again at RTL freeze. Synthesis of the lane gives 157,080 um2 of
cells once the ABC buffers are removed. At about 60% that needs 262,000 um2
of core, which we take as whole sites and rows: 518.4 by 517.86 um (1,080
sites of 0.48 um and 137 rows of 3.78 um), 268,459 um2, so the synthesized
cells fill 59% of it. A margin of 4.8 um at the sides and 3.78 um at top and
bottom gives a die of 528.0 by 525.42 um. The scan flops then raise the cell
area to 68% and the port and repair buffers of placement to 71%. We take
the lower end of the usual 60 to 65% because the lane routes on three
layers only.

Signals and clock route on Metal2 to Metal4, so the top can run its buses
across the lane on Metal5. The supply is Metal1 rails under the rows and
TopMetal1 straps, 2.2 um wide, alternating VDD and VSS every 37.8 um, which
are the block's supply pins. The top joins them from its TopMetal2 straps.
The abstract blocks Metal1 to Metal4 and TopMetal1 over the whole block and
keeps only the via landings of the straps on Metal5, 1.93 by 0.62 um every
7.56 um along each strap, so the top's Metal5 wires pass between them.

Every signal pin is on Metal3 on the west edge, the side that faces the hub.
A lane placed west of the hub is mirrored (MY). The pins stand in groups
from north to south, each with a share of the edge in proportion to its
pins: ``frm_``, ``done_``, ``play_frame`` and ``lat_``, then ``clk``,
``rst_n`` and ``scan_`` in the middle, then ``out_``, ``mem_rsp_`` and
``mem_req_``.

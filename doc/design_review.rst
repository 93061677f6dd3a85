Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and who worked concrete cases through it. A second review of the plan found
three more cases (R10 to R12). Each finding below has its failing case, its
severity, the fix in the specification, and the test or run in this
repository that covers it. Findings R13 to R15 came later, from the chip's
sign-off reports and its own checks. Findings R16 to R19 came from reading the
floorplan at the outline against the requirements, by a reviewer who had no
part in it, after its first routed run (top-eco-1). Findings R20 to R23 came
from one reviewer's review of the budgets of the plan for release 1.1 (hub
place, bank clock channels and clock power), before its first run. Findings
R24 to R26 came from two reviewers' review of the plan for release 1.2 (ECO 1,
STATUS.FILL_END), on limits, errors and mode changes, and are in the plan. The
findings from R27 on came from one reviewer's reading of the specification
change and of ``eco/eco1.patch`` against the requirements, before the ECO ran
on the database. Findings R31 to R34 are faults of release 1.1's RTL that
ECO 1's patch left in place, and R35 is a fault in the specification's drain
bound, all found by reading the patched RTL against the specification after
ECO 1 was signed off on its working build. Release 1.2 mends all five. R36 is
a fault in the specification, found by the pin monitor on the release 1.2
bench's run of a core reset with ``host_clk`` stopped and widened by a
reading of the RTL against the corrected documents. Bench
runs are named by their ``+test`` argument
(:doc:`testbench`), and the runs of release 1.2 are those of the patched
bench.

.. list-table:: Findings
   :header-rows: 1
   :widths: 4 36 8 28 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The SPI slave's reset was released by a synchronizer on ``spi_sclk``,
       which stops between transfers. After a reset the first two command bits
       of the next transfer fell into the reset and a read decoded as another
       command.
     - serious
     - The slave's shift logic is reset asynchronously while ``spi_cs_n`` is
       high or ``rst_n`` is low, and ``spi_cs_n`` falling releases it half a
       period before the first rising edge. The SDC times it as a recovery
       check.
     - bench ``resets``: an SPI read is the first transfer after every reset
       at its minimum length. SDC: recovery check on ``spi_cs_n``.
   * - R2
     - A resynchronization set P = f + 2, the late edge of the window. A
       decision six microseconds late fell to P - f = 1, played a frame of
       idle and lost the call's framing. Seven of sixteen new calls were
       flagged at start-up.
     - serious
     - A call's first output and every resynchronization set P = f + 6, the
       middle of the window. Only a resynchronization of a running call is
       flagged.
     - bench ``window``: decisions jittered by up to four frames either way
       with nothing lost or flagged, and a call start at every f from 0
       to 15.
   * - R3
     - After ``rst_n`` the TDM side played whatever the two-port macros held
       at power-up for sixteen frames, X on every highway in simulation.
     - serious
     - After ``rst_n`` or a TDM reset port B writes 0xFF to all 2,048 words
       while the highways send idle, and the core's window stays closed
       until the fill ends.
     - bench ``resets``: every slot of the first frames after each reset is
       0xFF. The four-state Icarus run (RTL freeze) checks that no highway bit
       is unknown after reset.
   * - R4
     - In scan shift the soft-reset bits and reset synchronizers are scan
       flops, so a 1 shifted through the core reset bit cleared the core in
       the middle of a shift.
     - serious
     - While ``test_mode`` is high every domain reset comes straight from
       ``rst_n``, bypassing soft resets and synchronizers.
     - Scan shift simulation through every chain with random patterns, after
       scan insertion. Crossings check with a test-mode entry.
   * - R5
     - "Chain k holds lane k's chain" left lanes 4 and 5 on no chain for
       LANES of 5 or 6, and two whole lanes on one chain put it 23% to 73% off
       balance.
     - serious
     - Each lane has four sub-chains, and chain k takes sub-chain k of every
       lane and a quarter of the top's flops.
     - Chain balance in the floorplan and scan check, and the scan shift
       simulation at the chosen LANES, after scan insertion.
   * - R6
     - ``lane_frame_cycles`` was the most cycles a lane spent on one frame.
       Through three stages in series that is at least 630 cycles at K = 37
       and L = 3, so the goal of 480 failed although throughput was met.
     - serious
     - The figure is the lanes' sustained rate, LANES x core cycles / frames,
       over a burst with the host held back by ``host_ready``, and each stage
       takes at most 480 cycles a frame.
     - bench ``workload`` prints the figure; the goal holds it to 480.
   * - R7
     - K could be 43, but six moduli of at most 128 give only 2^42 values, so
       the last index could reach 255 and the mapper found no set bit of that
       rank.
     - minor
     - K is at most 42 (larger values act as 42), and a frame whose value is
       not below the product of the moduli is dropped and flagged.
     - bench ``errors``: out-of-range frames are dropped, flagged with their
       call, and the call goes on. Model tests of the encoder at the product.
   * - R8
     - The first floorplan gave 50.4% utilization, not 52%, and a die that
       assumed an unstated core gap. Macros along the south edge did not fit
       unless the east pair stood above the playout row.
     - minor
     - Core 2,820 um square from the revised cell area, a stated 40 um gap,
       and the east pair above the playout row. The core later grew to
       3,000 um for the corridors' routing (runs/top_route.rst).
     - The floorplan check script, and the utilization script at RTL freeze,
       which sets the outline.
   * - R9
     - The top's estimate left out about 1,000 hold buffers on SRAM inputs,
       about 1,500 tie cells on SRAM BIST and delay pins, and undercounted the
       hub.
     - minor
     - Top estimate of 10,500 cells, with hold buffers and ties counted as
       added by the flow.
     - Cell count at the first synthesis, by level and unit (runs/).
   * - R10
     - The throughput figure was averaged over frames accepted while each call
       sent its first four frames, of which three only fill the lookahead. A
       deciding frame of 600 cycles and filling frames of 300 average to 375
       and pass, although the lane is 25% too slow.
     - serious
     - Every record is preloaded with three held frames before the burst, and
       the figure divides by frames decided.
     - bench ``workload``; the FRAMES register counts decided frames.
   * - R11
     - A core reset during a lane's four-word write-back left a record that
       was part old and part new, and the host continued the call with a
       mixed held frame.
     - serious
     - A core reset drains first: the dispatcher stops, and the reset waits
       until every lane, the loader and the playout writer are idle (R31),
       cut at 4,096 cycles (2,048 in release 1.1, R35). A drain cut short
       sets RESET_CUT.
     - bench ``resets``: records read back after a core reset in mid-traffic
       are each wholly the model's state before or after the frame. The
       protocol model checks that a drained reset never leaves a mixed
       record and that an undrained one can.
   * - R12
     - A call 12 to 20 TDM frames late passed the modulo-16 window check, so
       its underrun went unflagged, it played 16 frames of idle, and a later
       early frame caused a false overrun.
     - serious
     - P and f are 12 bits, the record's call state holds P, and the window
       test uses the full difference. A call paused for more than 4,000
       frames must be restarted.
     - bench ``window``: a call 12 frames late is flagged UNDERRUN and
       resynchronized. Model tests of every row of the window table.
   * - R13
     - The SPI crossing registers (``req_toggle``, the request fields and
       ``u_rsp_sync``, on ``spi_sclk``) left a core reset with the core, on
       the core clock, which has no timing relation to ``spi_sclk``. A
       transfer that began in the reset or ran across its release was served
       in part: a read of ID whose first edge came 130 ns before the release
       returned 0x4F and 0x04, and a REC_CALL write of 0x155 across the
       release wrote 0x055. The release could also fall between two edges of
       a running transfer, a recovery hazard that no timing check covers.
     - serious
     - The crossing registers are released on ``spi_sclk``, at the second
       rising edge of the first transfer that starts after the core reset
       (``spi_armed`` and ``spi_crossing_released`` in ``clock_reset``). A
       transfer that overlaps the core reset is ignored whole, with MISO at 0
       and no register changed, and the next transfer works from its first
       bit.
     - bench ``spi_reset``: 40 core resets with a transfer placed against
       each, its first edge stepped from 46 to 246 ns after the reset's
       assertion and its resumed edge stepped over one ``spi_sclk`` period,
       reads and writes of REC_CALL and IRQ_EN; 28 failures on the old RTL,
       none after the fix. Bench ``resets`` waits 25 us after CTRL = 7.
   * - R14
     - Top mutants 0 (lane 0's low-count clock gate enable inverted), 102
       (``tail`` stuck at 0 for ``previous_root``) and 103 (the STATUS write
       no longer clears RESET_CUT) survived the bench. Mutant 0 changes
       nothing at the pins, because the hub never grants a master in two
       cycles in a row. Mutant 102 changes an arm that no reachable state
       selects. Mutant 103 needs RESET_CUT set, which release 1.1 does only
       when a drain reaches its 2,048-cycle cut, and no run of its bench
       brings a drain there.
     - minor
     - None in the RTL. A checker bound inside the bench
       (``tb/gate_checks.sv``: the low-count gate opens only while its
       encoder holds a frame) runs as an extra bench, since sign-off refuses
       a bind in the main bench. No test can reach 102. Release 1.2 sets
       RESET_CUT at a core reset with ``host_clk`` stopped, so its bench
       reaches 103 (106 on the patched copy).
     - sign-off mutants: 29 of 30 and 18 of 20 with the main bench, 30 of 30
       with the extra bench, which does not count at a release. Release 1.2:
       ``+test=core_reset_host_stopped`` and fault ``eco1_reset_cut_kept``;
       on the patched copy 29 of 30 and 20 of 20 with the main bench, 30 of
       30 with the extra bench (runs reset-cut-whole-1,
       reset-cut-function-1)
   * - R15
     - On the eighth ECO round's chip, flat timing read fast hold -0.069 ns at
       bank 0's ``A_DIN[20]`` where sign-off read it met. The flat script
       timed the typical extraction at both corners and read the kit's newer
       cell Liberty. Sign-off, in turn, reads the lane boundary through the
       lane's views, whose check arcs are single numbers at ideal slew
       without the lane's own 5% derate, so it reads boundary hold up to
       0.077 ns and setup out of lane 1 0.161 ns optimistic.
     - serious
     - The flat script scales each corner's capacitance as sign-off does
       (1.12 slow, 0.88 fast) and reads the flow's cell Liberty, and then
       agrees with sign-off to 1 ps off the lane boundary. The views cannot
       be written better with the installed tools, so hold is repaired
       against the worse of the two: 0.08 ns of margin at the fast corner on
       paths into a lane and 0.03 ns out of one, and 0.17 ns of setup margin
       on paths out of a lane, which the ECO stage applies to every setup
       endpoint since top-eco-5 (``ECO_SETUP_MARGIN``).
     - runs flat-r15-1 to -3 (runs/flat_timing_r15.rst),
       ``tests/test_flat_timing.py``
   * - R16
     - Lane 3 stands east of the playout row, 1.45 mm from the hub point
       (lanes 0 to 2: 0.69, 0.43 and 0.97 mm), and its request into the hub's
       request register for a bank, which must fit arbitration and the 5:1
       mux in one cycle, was the chip's worst path: -3.08 ns after global
       route and -2.2 ns on the extraction, closed only by the post-route
       ECO stage (+0.143 ns flat).
     - serious
     - Open in part. The hub's request parts now stand in boxes between
       lanes 0 and 1, within about a millimetre of every lane, and its return
       parts at the hub point (doc/floorplan.rst, "Hub parts and bank
       channels"); at the end of the global route stage of place-hub-5 each
       lane's worst request into the hub keeps +0.53 to +1.39 ns, and the
       stage ends at +0.234 ns with no hub endpoint among its worst twenty.
       ``floorplan.py --budget`` checks each lane-to-box wire against the
       cycle less uncertainty, OCV and the 0.9 ns correlation margin and
       still fails on lanes 2 and 3, since on this layout the extraction
       read the worst paths up to 1.31 ns worse than the global route
       estimate (rc-corr-7). On eco-hub-5 sign-off read setup -0.103 ns
       on the path from the arbiter state to bank 3's request register.
       The arbiter state now has a box of its own among the request boxes
       (place-hub-7), and after the ECO stage sign-off reads setup
       +0.056 ns and hold +0.011 ns (eco-hub-7c, and the release 1.1 build
       signoff-clean-4, whose chip is byte for byte the same). Lane 3 keeps
       its slot. The budget still fails on lane 2's requests and the banks'
       read paths with the whole correlation spread as margin
       (``floorplan_budget``).
     - runs top-grt-7, top-grt-8, top-final-2, top-eco-1, top-grt-12,
       top-eco-4, top-eco-5 (runs/top_closure.rst,
       excerpts/top_flat_eco4_worst.txt); place-hub-1 to -5, eco-hub-5
       (runs/release_1_1.rst); place-hub-7, eco-hub-7c, signoff-clean-4;
       ``flow/floorplan/budget.py``
   * - R17
     - No region places the hub, and the farthest banks' pin ends are 2.25 to
       2.48 mm from the hub point, two of them beyond the plan's 2.3 mm. The
       latency record on a netlist is of the previous outline.
     - serious
     - Answered. The hub's parts stand in boxes that the flow finds by
       hierarchy and register name, and ``scripts/bank_paths.py`` (``make
       reports``) gives each bank's request and read path, wire and cell
       delay against the cycle, from the final extraction; the table of
       the release 1.1 build (reports-clean4) is in doc/floorplan.rst
       (request paths 5.6 to 6.5 ns of slack, read paths 0.20 to 1.65 ns;
       on eco-hub-5 the read paths kept 1.1 to 2.0 ns). The six-cycle bound
       holds on the RTL and on the netlists of both release builds and of
       eco-hub-5 (every lane and bank at 6 cycles).
     - latency-rtl-1, latency-netlist-eco3-1, latency-netlist-clean2-1,
       latency-netlist-hub5-1, latency-netlist-clean4-1 (runs/latency.rst);
       top-eco-3, signoff-clean-2; eco-hub-5, reports-clean4,
       ``tests/test_bank_paths.py``
   * - R18
     - Only the registers on a bank's ``A_DOUT`` and the drivers of its inputs
       are moved to the macro's pins, so a bank's gated tree spans the pin row
       and the hub field, and its leaves reach 416 ps of clock pin slew.
     - minor
     - Answered. Every register that a bank's clock gate drives now stands
       in its pair's channel, placed in the bank's half of it and held there
       by the floorplan check on the placed and on the final database
       (``scripts/check_floorplan.py``, which fails on a register moved out).
       Each bank's gated registers come within 0.06 ns of each other, and the
       core clock spans 3.91 to 4.65 ns on eco-hub-5's extraction (spread
       0.86 ns with the lanes, against 5.0 and 1.0 ns targets), where
       release 1.0 spanned 4.04 to 5.75 ns. The SRAM clocks lead their read
       registers by 0.65 to 0.72 ns, under the macro's 1.03 ns input hold,
       and the hold cells that this costs (745 after global route in all,
       against 2,434 in release 1.0) fit in the channels. In the release 1.1
       build (signoff-clean-4) the core clock spans 3.83 to 4.63 ns (spread
       0.894 ns with the lanes), the SRAM clocks lead by 0.63 to 0.72 ns,
       and no gated register stands outside its channel.
     - top-eco-1, top-eco-2, top-eco-3, top-eco-4, top-eco-5
       (runs/top_closure.rst), ``scripts/clock_report.py``; place-regions-5,
       eco-hub-5, signoff-clean-4 (runs/release_1_1.rst),
       ``scripts/check_floorplan.py``, ``tests/test_check_floorplan.py``
   * - R19
     - The floorplan check in CI fails utilization only above 55%, with no
       lower bound, while the own checks hold 51 to 53%.
     - minor
     - Fixed: the check now fails below 49% as well (``--min-margin``, 3
       points under the 52% target). It reads the placed database, before
       the tree and the repairs add their cells: 49.7% on top-grt-10's
       placement, 49.6% in CI. Given a lane cell area of 1,000 um2 in place
       of the lane's database it read 39.9% and failed.
     - ``scripts/check_floorplan.py`` (``make -C flow/oleander check``, run
       by CI), ``make own-checks``

   * - R20
     - With each lane's return part beside its pins, lane 3's would need all
       eight read buses (600 nets) in the 227 um corridor east of lane 0, on
       top of lane 3's other pins. The corridor's exits, the 122 um throat at
       bank 6's south-west corner and the 100 um channel under lane 0, hold
       about 880 tracks for at least 884 nets, and the throat already
       overflowed by one track with 359 nets in top-grt-1, -2 and -6.
     - serious
     - The return parts of every master stay together in one box at the hub
       point (``hub_return``). The floorplan budget counts the nets that
       must leave the corridor against the tracks of both exits: 359 of 877
       with the return parts at the hub point, and it fails with 884 when a
       return part stands in the corridor.
     - ``flow/floorplan/budget.py`` (``floorplan.py --budget``, in ``make
       own-checks``), ``tests/test_floorplan_budget.py``
   * - R21
     - A request part for banks 4 and 5 at their channel's mouth puts lane
       3's request 3.0 mm away: 5.9 ns of cells as built and 1.3 to 1.8 ns
       of wire, uncertainty, OCV and skew give 9.0 to 9.5 ns, which passes a
       9.766 ns check but misses the global route stage's bar by up to
       0.6 ns.
     - moderate
     - The floorplan budget checks every lane-to-box, box-to-bank,
       bank-to-box and box-to-lane wire, and each grant loop, against one
       cycle less the setup uncertainty, 5% OCV and the 0.9 ns margin
       between the global route estimate and the extraction. The request
       boxes stand between lanes 0 and 1, within reach of every lane.
     - ``flow/floorplan/budget.py``, ``tests/test_floorplan_budget.py``;
       runs place-hub-1 to -5 and the global route of place-hub-5
       (runs/release_1_1.rst)
   * - R22
     - With the gated registers in the channel, a bank's gated tree spans
       only the pin row (0.45 to 0.7 ns), below the macro's 1.03 ns
       ``A_DIN`` hold at the slow corner, so up to about 77 hold cells a
       bank can land in the channel.
     - note
     - The floorplan budget counts 77 hold cells a bank in the area left
       below 53%, and the channel keeps room for them (about a quarter of
       it used with them). The clock report fails a bank whose macro clock
       comes after its earliest read register.
     - ``flow/floorplan/budget.py``, ``scripts/clock_report.py`` (``make
       own-checks``)
   * - R23
     - Release 1.0's 52.73% leaves about 21,000 um2 below 53%, and the hub
       split can add an estimated 14,000 to 36,000 um2 of wire repair and
       hold cells.
     - note
     - The floorplan budget sets the added cells against the room below
       53%, and the utilization check holds the final chip to 51 to 53%.
     - ``flow/floorplan/budget.py``, ``scripts/utilization.py`` (``make
       own-checks``)
   * - R24
     - A fill end racing a TDM reset. The host writes CTRL = 0x84 while a
       fill is ending. ``tdm_fill_done`` rises just before ``tdm_hold``, the
       new synchronizer, which a TDM reset does not clear, passes the 1 on,
       and FILL_END is set two cycles later while ``u_fill_sync`` has
       already been cleared. The host reads STATUS = 0x40 with FILL_DONE at
       0, sends frames that are dropped for 250 us, and gets a second
       FILL_END when the new fill ends.
     - serious
     - A TDM reset clears FILL_END, and that clear wins over a fill end from
       the core cycle after the CTRL write until CTRL.TDM_RST reads 0. The
       new crossing sits on a reset that a TDM reset asserts.
     - ``+test=fill_race`` (a TDM reset at each core cycle from 8 before to 8
       after the fill's end, one FILL_END each, never with FILL_DONE at 0);
       a check on every STATUS read of every run; faults
       ``eco1_tdm_clear_dropped`` and ``eco1_tdm_clear_late``
   * - R25
     - The new crossing on ``por_n``. A reset of either side of a crossing
       must reset the crossing's registers on both sides, and a synchronizer
       on ``por_n`` is cleared by neither a TDM reset nor a core reset.
     - moderate
     - The synchronizer and its edge register sit on
       ``fill_crossing_rst_n``, from a core-clock reset synchronizer that
       ``rst_n`` and a TDM reset assert and a core reset does not, bypassed
       to ``rst_n`` in test mode.
     - ``+test=fill_irq`` and ``+test=fill_resets`` (a core reset alone and a
       host reset alone in mid-traffic with the fill done set no FILL_END);
       fault ``eco1_core_reset_crossing``; the crossing's row in
       ``signoff/oleander_eco1.toml``
   * - R26
     - A release 1.1 host keeps ``irq`` high. Bit 6 read 0 in release 1.1,
       so a service routine that clears STATUS & 0x1F never clears
       FILL_END, and after the old power-up sequence ``irq`` would stay
       high.
     - minor
     - FILL_END raises ``irq`` only with its own enable, CTRL bit 6
       (FILL_IRQ_EN), cleared like IRQ_EN.
     - ``+test=fill_irq`` (the release 1.1 power-up and service sequence,
       with no ``irq`` from FILL_END); fault ``eco1_irq_without_enable``
   * - R27
     - A host that follows the release 1.2 power-up sequence and starts a
       core reset during the fill waits for ``irq`` for ever: a fill end
       during the drain or hold sets nothing, and a FILL_END set before it
       is cleared with the core, so after CTRL = 0xC0 STATUS reads 0x20 and
       ``irq`` never rises.
     - moderate
     - The RTL stays as specified. The integration notes tell the host to
       write the enables again after a core reset and then read STATUS, and
       to take FILL_DONE at 1 as the fill's end.
     - ``+test=fill_race`` (a core reset asserted 9 cycles before the fill's
       ``irq`` edge: nothing set, CTRL and STATUS then read 0x00 and 0x20);
       ``tests/test_eco1_model.py``
   * - R28
     - The specification said that a host written for release 1.1 sees no
       change, but STATUS reads 0x60 after every fill where release 1.1
       read 0x20, so a release 1.1 check of STATUS against 0x20 fails.
     - minor
     - The interface and integration notes say that STATUS bit 6 is set
       after each fill whatever the enables, and that such a host must mask
       STATUS with 0x3F.
     - ``+test=fill_irq`` (STATUS read as 0x60 after the release 1.1
       sequence); the locked runs compare STATUS under 0x3F
   * - R29
     - The reset tables said that host and TDM resets keep FILL_IRQ_EN, but
       the CTRL write that starts either reset loads bits 7 and 6, so a host
       reset written as 0x82 clears FILL_IRQ_EN.
     - minor
     - Both tables say that the write loads bits 7 and 6, and the
       integration notes give 0xC2 and 0xC4 to keep both enables.
     - ``+test=fill_irq`` (CTRL read back after each soft reset)
   * - R30
     - The reference model took a core reset as instantaneous, so a fill end
       during the reset set FILL_END there (STATUS 0x60) where the RTL sets
       nothing (0x20).
     - minor
     - The model holds a core reset as running until ``core_reset_ended``,
       and a fill end in that time sets only FILL_DONE.
     - ``tests/test_eco1_model.py``
   * - R31
     - A core reset whose drain ends on a frame that the playout writer took
       after the lanes' last write-back cuts the writer's six port A writes:
       the reset clears ``port_men`` before octet 5 reaches the macro. The
       call's record has moved on by six frames, and its frame P + 5 plays
       0xFF or an octet of an earlier decision.
     - serious
     - The drain also waits until the writer is idle (nothing taken, nothing
       written, no port A write pending). The core reset now also waits for
       the host stop (R34), at least ten cycles, which alone would outlast
       the writer's seven.
     - ``+test=drain_writer`` (fails on the unmended RTL, run
       mends-tests-1). A fault that drops the writer from the drain shows at
       no pin in a zero-delay run: after a core reset alone the host stop's
       wait covers the writer, and after CTRL = 0x03, whose host reset has
       already stopped ``host_ready``, the dispatcher's three quiet cycles end
       on the edge that stores the writer's last octet, with no margin left
       (runs/eco1_mends.rst).
   * - R32
     - ``rst_n`` inside an SPI transfer cleared ``spi_started``, so the
       crossing was released at the next ``spi_sclk`` edge while the shift
       logic, restarted by ``rst_n``, decoded the rest of the transfer as a
       new one. Bytes of the host's own transfer could then write any
       register, CTRL's soft resets included.
     - serious
     - ``spi_started`` is cleared by ``spi_cs_n`` alone (by ``rst_n`` in test
       mode), so the crossing stays in reset to the end of the cut transfer.
       The crossing entry for ``rst_n`` into the SPI slave names only the
       shift registers and says why their release may meet ``spi_sclk``.
     - ``+test=spi_pin_reset`` (``rst_n`` inside byte 2 of a write burst,
       released with ``spi_sclk`` low and inside a 1.5 us pause; REC_CALL and
       CTRL read 0); fault ``eco1_spi_start_on_reset``
   * - R33
     - With ``core_clk`` stopped, an SPI data byte carried a stale earlier
       answer instead of 0x00. The slave took an answer as arrived when the
       echo's parity matched the request toggle, which two unanswered
       requests restore.
     - moderate
     - A request counts as answered only once the echo has differed from its
       toggle since it was sent and then matches it (``rsp_moved`` in
       ``spi_slave``).
     - ``+test=spi_core_stopped`` (reads after a read burst, an unanswered
       record read and an unanswered write, every data byte 0x00); fault
       ``eco1_answer_parity``
   * - R34
     - A host or core reset cleared ``host_ready`` through the host reset
       synchronizer's clear, at a ``core_clk`` edge and not at a
       ``host_clk`` edge, and a TDM reset set the highways to idle in the
       middle of a bit cell. The SDC's ``core_clk`` to ``host_clk`` and
       ``tdm_clk`` bounds also covered these paths to the pads.
     - moderate
     - Each soft reset first stops ``host_ready`` or the highways through a
       synchronizer on their own clock and clears the domain only late in
       its pulse, and a core reset waits until it sees ``host_ready`` stopped.
       Release 1.2's SDC bounds ``core_clk`` into the host and TDM sides only
       at their synchronizers.
     - ``+test=soft_reset_edges`` and the pin monitor, on in every run, that
       lets ``host_ready`` and ``tdm_hwy`` change only within 12 ns after a
       rising edge of their own clock; faults ``eco1_host_ready_unstopped``,
       ``eco1_highway_unstopped`` and ``eco1_core_reset_no_wait``
   * - R35
     - The specification bounded a drain at 1,920 cycles by letting the held
       frame enter its lane once the first stage is free, but a lane never
       takes a frame of a call still inside one. Counted from the RTL with
       every wait at its worst, a drain can take 2,206 cycles, beyond the
       2,048-cycle cut, so a correct drain could be cut and set RESET_CUT.
     - moderate
     - The cut is moved to 4,096 cycles, the second pass of the 11-bit drain
       count (``drain_long``), and the bound is derived in :doc:`budgets`.
     - the derivation in :doc:`budgets`, Resets. No run brings a drain to
       the cut. ``+test=core_reset_host_stopped`` reaches it with
       ``host_clk`` stopped and checks that ``host_ready`` falls within the
       generator's span for the assertion, 4,096 cycles after CTRL.CORE_RST
       first reads 1; fault
       ``eco1_cut_first_pass`` (the cut at 2,048 cycles)
   * - R36
     - With its clock stopped, a soft reset cannot stop its pins first. A
       core reset with ``host_clk`` stopped goes ahead at the drain's cut and
       clears the host side through its reset synchronizer, so ``host_ready``
       falls with no ``host_clk`` edge. A host reset does the same from its
       25th cycle, and a TDM reset with ``tdm_clk`` stopped sets a highway
       that holds 0 to 1 from its 57th. The specification said that at every
       soft reset these pins change only just after an edge, and the bench's
       pin monitor failed ``+test=core_reset_host_stopped`` on the release
       1.2 RTL, 42.4 us after the last edge.
     - minor
     - None in the RTL. With the clock stopped nothing samples the pins, and
       they hold their new level at the first edge once the clock returns.
       The specification, the interface and the integration notes state the
       exceptions, and the integration notes ask a host not to restart
       ``host_clk`` 39 to 41 us after the last rising edge of a core reset's
       CTRL write, where the fall could come between two edges.
     - ``+test=core_reset_host_stopped``, a core and then a host reset with
       ``host_clk`` stopped, whose monitor allows each fall only while
       ``host_clk`` is stopped and within the generator's span for it
       (opcode 0x41); fault ``eco1_cut_first_pass``. The restart window was
       simulated only in a probe outside the bench (runs/reset_cut.rst), and
       the TDM case is read from the RTL and not simulated.

Testbench
=========

The chip's testbench drives and checks ``oleander`` at its pins only, from
:doc:`specification` and :doc:`interface`. It has no knowledge of the RTL's
insides and no model of its own: each run plays a program that
``tests/cases/generate_cases.py`` writes from the reference model
(``model/oleander_model.py``), and checks every highway octet against a table
that the same script writes.

How it works
------------

``tb/oleander_tb.sv`` instantiates the chip as ``dut`` with three bench modules:

.. list-table:: Bench modules
   :header-rows: 1

   * - Module
     - Job
   * - ``oleander_tb``
     - clocks, rst_n, the program interpreter, register and record checks,
       figures, the verdict
   * - ``host_driver``
     - host bus master with a queue of messages, so that host traffic runs
       while the program does other things; idle gaps of a set length; flags
       ``host_ready`` high while ``rst_n`` is low
   * - ``spi_master``
     - SPI mode 0 transfers at 10 MHz; flags ``spi_miso`` high while the chip is
       not selected; transfers placed against the fall of ``host_ready`` at a
       core reset; in test mode, one register read that runs on ``test_clk``
       from each release of ``rst_n``
   * - ``highway_checker``
     - drives ``tdm_fsync`` every 1,024 ``tdm_clk`` cycles, or as a burst of
       pulses, samples the four highways on the falling edge and compares each
       frame with the table

The clocks run at the periods of ``design.json``. The core clock takes its
period from ``+period_ns`` and the others are fixed. ``scan_en`` and
``scan_in`` stay low. ``test_mode`` and ``test_clk`` stay low too, except in the
``testmode`` run described below. Bench frame j starts at the ``tdm_clk``
rising edge 512 + 1,024 j (counted from 1), where ``tdm_fsync`` is sampled
high. The first reset is placed so that the idle fill ends in the middle of
bench frame 1, so chip frame 0 is bench frame 2.

Nothing is judged before ``rst_n`` has been low once, because gate-level runs
start from a random state. From then on every highway bit must be 1 before
bench frame 0 and while ``rst_n`` is low, and every frame from bench frame 0
on is compared slot by slot.

A run passes when its program reaches its end with no error, the highway
checker has compared at least the number of frames that the program states,
and neither the host driver nor the SPI master has flagged anything. The last line is then ``BENCH PASS``.
Every run has a watchdog, and every wait for the chip (host bus drained,
``host_ready`` low or high) has its own time-out.

Frame-sync burst
~~~~~~~~~~~~~~~~

The chip's 12-bit frame count would take 16 ms to reach 128 and half a second
to wrap, far beyond the time a run may take. An early ``tdm_fsync`` starts a
new frame at once, so the checker can replace the frame sync of one bench
frame by a train of n pulses two edges apart. The count then moves on by n
in 2n edges, the bench frame starts at the last pulse, and every later bench
frame moves by 2 (n - 1) edges. The short frames in between play slot 0 of
each buffer frame, which holds idle after the fill, so the highways must stay
high during the train. The ``window`` run uses 3,265 pulses (0.8 ms) to start
its calls at f = 0xCC0, where the Gray count is 0xAA0.

Test mode
~~~~~~~~~

In the ``testmode`` and ``fill`` runs ``test_mode`` is high and ``scan_en``
low, so every domain runs on ``test_clk`` (40 ns) and takes its reset straight
from ``rst_n``. The bench stops ``core_clk``, ``host_clk``, ``tdm_clk`` and
``spi_sclk`` and clocks its own host master and highway checker from
``test_clk``. The SPI slave is then clocked by ``test_clk`` and is no longer
held by ``spi_cs_n``, so it decodes from the first rising edge after ``rst_n``
rises. The bench releases ``rst_n`` just after a falling edge of ``test_clk``
and sends one register read (0x80, address 0x00) at once. That read only ends
when ``rst_n`` falls again, and a new one starts with the next release. It
fetches the next address at every byte, so each register comes round every 256
bytes (82 us). A stream check waits for the next fetch of a register that
began after the check, and compares up to four consecutive registers from that
sweep. The register answer arrives within six ``test_clk`` cycles of its
request, inside the 7.5 that the slave allows, but a record read needs the
loader and a six-cycle bank read on top of the two synchronizers, so the run
reads no record.

With one clock for every domain the chip's timing repeats to the cycle from
each release of ``rst_n``. The ``fill`` run uses this to place the end of the
idle fill among the playout writer's writes. On the functional clocks the
core sees the fill end only to within a ``tdm_clk`` cycle and a synchronizer,
and every trial would cost a 250 us fill.

Transfers across a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``spi_reset`` run places SPI transfers against the end of a core reset.
The bench cannot see the release, but it can see the fall of ``host_ready``.
After the drain the core reset stops ``host_ready`` on ``host_clk`` and is
asserted two to four core cycles after the fall. The release comes after 14
cycles asserted and the two-stage synchronizer, 18 to 20 cycles after the
fall. On the RTL a first rising edge 176 ns after the fall is ignored and one
at 186 ns is served (run mends-whole-3), and the generator allows 16 to 20
cycles.

Each trial sends one frame of a call at L = 3 with three held frames just
before it writes CTRL.CORE_RST, so the drain lasts at least the frame's search
of 384 cycles. The SPI master starts its transfer in the drain, clocks a set
number of bits, holds ``spi_sclk`` low until ``host_ready`` falls and gives the
next rising edge a set offset after that fall. With no bits before the pause
the offset places the transfer's first rising edge. In a third form the whole
transfer, ``spi_cs_n`` included, starts at the offset. The master fails the run
if ``host_ready`` has fallen before the pause, since the release would then
not land where the trial says.

The specification counts a transfer as started at its first rising edge, and
the generator sorts each trial by that edge:

.. list-table:: Transfers against a core reset
   :header-rows: 1

   * - Class
     - First rising edge
     - What the transfer must do
   * - running
     - in the drain
     - zeros from the assertion on (a data byte already begun goes out whole),
       and write nothing after it
   * - ignored
     - less than 15 core cycles after the fall
     - zeros, and write nothing
   * - either
     - 15 to 21 core cycles after the fall
     - zeros and write nothing, or the whole answer and write everything
   * - served
     - more than 21 core cycles after the fall
     - the whole answer, and write everything

The transfer after each trial reads ID and CONFIG and must be right from its
first bit. After a write the run reads REC_CALL or CTRL back. For example, a
read of the five registers from ID whose first rising edge comes 146 ns after
the fall must read zeros, and the same read at 216 ns must read 0x4F, 0x04,
0x00, 0x20 and 0x00.

Programs and tables
-------------------

``tests/cases/<run>.hex`` is the program of a run, one command a line of 96
bits: an 8-bit opcode, a 24-bit argument and 64 bits of data.
``tests/cases/<run>_highways.hex`` lists the slots that differ from an exact
0xFF, one a line as {kind, bench frame, highway, slot, octet}. The kinds are:

.. list-table:: Highway table kinds
   :header-rows: 1

   * - Kind
     - Used for
     - The slot must carry
   * - 0
     - a certain octet
     - exactly the octet
   * - 1
     - an octet that may not be written
     - the octet or 0xFF
   * - 2
     - a slot that timing leaves open
     - any octet
   * - 3
     - octet 0 of a frame that the idle fill may have dropped
     - the octet or 0xFF
   * - 4
     - octets 1 to 5 of such a frame
     - the octet if octet 0 played, else 0xFF

Kinds 3 and 4 hold a frame to all six octets or none, because the playout
writer drops a frame taken before the core sees the end of the fill, and
writes every octet of one taken after it. Both files are generated, and say
so in their first line. To rebuild them, or to check that the committed ones
are current::

   python3 tests/cases/generate_cases.py
   python3 tests/cases/generate_cases.py --check

The generator feeds every host message to the model's ``process_frame`` in
the order the chip must keep for its call, at a decision time that it bounds
from the bench's timing and from limits that the specification sets:

.. list-table:: Timing bounds of the generator
   :header-rows: 1

   * - Quantity
     - Bound
   * - host message
     - 40 ns a byte, plus up to one ``host_clk`` period to start; held back by
       the four-message FIFO
   * - message to dispatcher
     - 30 to 200 ns after its last byte
   * - frame, dispatch to leaving the lane
     - 60 to 1,600 core cycles (three stages of at most 480 cycles, dispatch
       and crossings)
   * - frames in a row
     - at least 384 / LANES and at most 480 / LANES core cycles apart for
       frames that run the full search
   * - record write through the loader
     - 3 to 30 core cycles
   * - core view of f and of the fill
     - up to 120 ns behind the TDM side
   * - idle fill
     - 2,040 to 2,090 ``tdm_clk`` cycles after the release of a TDM reset
   * - CTRL write
     - takes effect within 200 ns of the last rising edge of its data byte
   * - frame with the full search
     - at least 384 core cycles from dispatch to leaving the lane
   * - core reset release
     - 18 to 20 core cycles after ``host_ready`` falls in the host stop (the
       generator allows 16 to 20)

In the ``testmode`` and ``fill`` runs the core, host and TDM periods are all
40 ns, the cycle counts above scale with them, the message crossing may take
up to 200 ns and the core's view of f may lag by 200 ns.

For every decision the generator runs the model at each frame f that the core
may see within these bounds. If the outcome differs, the schedule is rejected,
unless the run is about a reset, where both outcomes become allowed states.
A decision that may come before or after the core sees the end of the idle
fill gets kinds 3 and 4. Register reads are placed where every event before
them is settled, and a record read accepts each state that the record may
hold while it is read. So a run does not depend on how fast the RTL is
within the specification. The ``fill`` run's send times are the one place
where the RTL's speed is used: they come from the latency that the RTL shows,
so that the fill ends among the writer's writes. On a chip of other speed the
run still passes, but it may miss those writes.

Runs
----

Every run starts with ``rst_n`` low and an SPI read of ID as the first
transfer after it. Findings R1 to R14 are those of :doc:`design_review`.

.. list-table:: Runs
   :header-rows: 1
   :widths: 12 52 16 20

   * - Run
     - What it checks
     - Covers
     - Figures
   * - ``workload``
     - 480 calls at L = 3, every record written over the host bus with three
       held frames, A = 1 and P in the middle of the window, so that every
       timed frame decides with the full search of 16 candidates. A burst of
       one frame a call, one real-time group of 80 calls after another, with
       the lanes holding the host back. Then real-time traffic, each call a
       frame every six TDM frames. Every highway octet of every frame is
       compared, and at the end STATUS has no flag and FRAMES reads 960.
       Every odd call is loud: codes from 64 or 96 up, and either both poles
       near 1 with positive zeros or small poles with strongly negative zeros,
       so that the filter error runs in the hundreds and thousands and
       about one decision in ten turns on the squarer's rows for errors of
       256 and more.
     - R6, R10; throughput; activity for power
     - ``lane_frame_cycles``, ``traffic_start_ns``, ``traffic_end_ns``
   * - ``latency``
     - 27 calls over all banks, four frames each, streamed so that every
       lane meets every bank. The last round decides within one TDM frame and
       is checked on the highways. LAT of every lane and bank must read
       exactly 6, printed one line a lane and bank.
     - bank read latency at every bank
     - ``bank_read_latency_cycles``
   * - ``resets``
     - ``rst_n`` for 250 ns with a record write waiting on the host bus; a
       core reset with frames in the lanes, each record then read back wholly
       before or after its frame, and the octets decided in the drain played
       after it; four host resets in the middle of a stream of record writes,
       one core cycle apart; a TDM reset while the highways play, with
       FILL_DONE low during the fill and every call resynchronized and
       flagged after it; CTRL = 7 with frames in the lanes, after which the
       bench waits 25 us before its first SPI transfer, because
       ``host_ready`` rises after the host reset and so can rise during the
       drain; ``rst_n`` in
       mid-traffic, then one to four core cycles after a host message and
       after an SPI register write. After each reset the first SPI transfer is
       a read of ID, the waiting host message takes effect, and after
       ``rst_n`` or a TDM reset every slot carries 0xFF until new octets are
       due.
     - R1, R3, R11; each reset alone and together
     -
   * - ``contention``
     - 20 calls of bank 0 deciding with the full search while the loader
       writes six more records of bank 0; SPI record reads during the calls,
       each word whole; three frames of one call sent back to back, which
       must fill its held frames in order; a record write between two frames
       of a call, which the second frame must use; SPI record reads among a
       stream of record writes, one of them of the record being written.
     - contention outcomes of :doc:`interface`; protocol model cases
     -
   * - ``window``
     - A frame-sync burst first moves the count to f0 = 0xCC0. A call start at
       every f from f0 to f0 + 15 (L from 0 to 3), and the next frame of each
       call decided up to four frames early or late, with no octet lost and no
       flag. Calls preloaded with P - f = 0, 1, 2, 10, 11, 2,047, 2,048 and
       4,084 (12 frames late): the two edges pass, the others are flagged
       UNDERRUN or OVERRUN with their call in EVENT_CALL and play from f + 6.
       Word 12 of four calls is read back at the end, so P is checked as a
       number and not only through the buffer frame P mod 16.
     - R2, R12; Gray count
     -
   * - ``errors``
     - Registers (ID, CONFIG, unused addresses, ignored writes, REC_CALL,
       IRQ_EN) and unknown SPI commands (0x00, 0x81, 0xFF) that read zeros.
       Host messages of type 0, 3 and 5, for call 480 and 511, cut by
       ``host_start`` before their last byte, and bytes outside a message:
       each sets HOST_ERR and raises ``irq``, and changes no record and no
       FRAMES. Reserved bits are ignored. A frame above the product of the
       moduli and a frame with an empty mask are dropped with RANGE and their
       call in EVENT_CALL, and the call goes on. K = 50 acts as 42, bits at
       and above K are ignored, and two calls drive both filter sections into
       saturation both ways. STATUS bits clear only where a 1 is written.
       A register read of four consecutive addresses (EVENT_CALL and
       REC_CALL), which shows that the address moves on with each byte.
       Then 48 calls at L = 0 with a loud filter state, each with a frame
       drawn so that its two candidates end within 2^21 of each other while
       some error reaches 4,032 or more, so the decision turns on the upper
       rows of the squarer. Their octets are compared, and words 12 and 13
       of eight inverted and four upright calls are read back, because with
       H = 0 the state written after an inversion is the second thread's.
     - R7; protocol errors; metric arithmetic
     -
   * - ``testmode``
     - ``test_mode`` high, every domain on ``test_clk``: ID, CONFIG and CTRL
       from the SPI stream, five records and five frames over the host bus on
       ``test_clk``, two decisions with the full search and two at L = 0
       checked on the highways, one frame out of range, and STATUS
       (FILL_DONE and RANGE), EVENT_CALL and FRAMES from the stream. A
       dead test-clock path in any of the four clock muxes fails it.
     - test mode clocking and resets
     -
   * - ``fill``
     - In test mode, four trials of ``rst_n`` and the idle fill. During each
       fill the host writes seven records at L = 0 with A = 1 and P = 2, then
       sends one frame a call, timed so that the playout writer takes them
       as the core sees the fill end, a few cycles later in each trial. Each
       frame plays in chip frames 2 to 7 whole or not at all. At the end ID,
       CONFIG, STATUS, EVENT_CALL and FRAMES come from the SPI stream.
     - frames dropped during the fill
     -
   * - ``spi_reset``
     - 40 core resets, each drained by one frame with the full search, and
       one SPI transfer placed against each as described above. Reads of the
       five registers from ID, writes of REC_CALL and a write of
       CTRL.IRQ_EN. The first rising edge is stepped from 46 to 246 ns after
       the fall of ``host_ready``, across the release. Transfers that start
       in the drain resume at bit 15 (the address byte's last edge, stepped
       over one ``spi_sclk`` period), at bit 23 and inside the first data
       byte. Six start with ``spi_cs_n`` falling during the reset. Each must
       read and write as its class allows, and the next transfer reads ID and
       CONFIG right.
     - R13
     -

Protocol model cases
--------------------

Each counterexample and bound of :doc:`protocol_model` is met at the pins as
follows. The crossbar's order inside one cycle cannot be set from the pins,
so its cases are covered by load on one bank and by every answer's effect on
the octets and records.

.. list-table:: Protocol model cases
   :header-rows: 1

   * - Case
     - Run and check
   * - ``record_idle_early``
     - ``resets``: a core reset with six frames in the lanes and six record
       writes behind them, so that the drain ends on a lane's last write-back
       and the loader's writes. Each record reads back wholly before or after
       its frame, and each written word as before or after its write.
   * - ``record_reset_undrained``
     - ``resets``: the same read-back after the core reset alone and after
       CTRL = 7.
   * - ``record_release_at_take``
     - ``contention``: a frame, then a record word for the same call, then a
       second frame. The second frame decides with the new coefficients, and
       word 12 reads back as written.
   * - ``pipeline_regrant``
     - ``latency`` and ``errors``: a lane alone on a bank reads a record back
       to back, the frames decide as the model does, and LAT reads 6.
   * - ``pipeline_3x1_wait_bound``, ``pipeline_fixed_priority``
     - ``contention``: four lanes and the loader on bank 0 for 20 frames with
       the full search. A starved master would stall its frame past its
       playout time, which the highway check catches.
   * - ``pipeline_side_band``
     - ``workload`` and ``contention``: reads and writes from every master to
       every bank, with every octet and record compared.

Throughput figure
-----------------

``lane_frame_cycles`` is LANES x core cycles / frames decided, measured at
the pins. LANES is read from CONFIG. During the burst the bench reads FRAMES
(FRAMES_HI and FRAMES_LO in one transfer) once after 40 of the 480 frames have
been sent and again when 40 are left, and counts core clock cycles between
the two reads. Both reads sample FRAMES at the same point of their transfer,
so the offset cancels. The window leaves out the start, while the lanes fill,
and the end, while they empty. The host must have been held back by
``host_ready`` between the two reads, or the run fails, because the figure
would then measure the host and not the lanes. Every frame in the window
decides with 16 candidates, since every record was written with three held
frames.

Latency figure
--------------

The dispatcher chooses the lane for each frame, and its choice is not seen
at the pins. The latency run therefore keeps all lanes busy with a stream of
four rounds over 27 calls (calls 0 to 26, so bank c mod 8). If the lanes take
the frames in turn, four rounds bring every bank to every lane for four,
five or six lanes, which the generator asserts, and any other choice mixes
them further. Three rounds are not enough: on the RTL they left two banks
unread by each lane. The LAT registers count only reads granted at once, so
arbitration between lanes does not change them. A register that reads 0
means that its lane never read its bank, which fails the run like any value
other than 6. ``bank_read_latency_cycles`` is the largest of them.

Results on the RTL
------------------

All nine runs pass on the RTL. Times are for one Verilator 5.046 thread on a
busy machine, so they vary by about 20%. The eight runs before ``spi_reset``
took about 22 s of simulation together, and one sign-off run on a heavily
loaded machine reported 41 s for them, just over the 40 s that the command
allows before gate-level and mutant runs slow down. With all nine, two
sign-off runs of ``--only lock,design,bench,coverage`` after the R13 change
reported 30.1 s (``spi_reset`` 2.8 s, at a load of about ten) and 47 s
(``spi_reset`` 4.3 s, with coverage building beside the runs). The second is
over the 40 s, and sign-off notes that gate-level and mutant runs then slow
down. ``spi_reset`` is held to 40 trials for this reason.

.. list-table:: Run times
   :header-rows: 1

   * - Run
     - Simulated
     - Wall clock
     - Figures
   * - ``workload``
     - 5.8 ms
     - 5.4 to 5.9 s
     - ``lane_frame_cycles`` 393.0
   * - ``latency``
     - 1.3 ms
     - 1.2 to 1.4 s
     - ``bank_read_latency_cycles`` 6
   * - ``resets``
     - 5.2 ms
     - 4.7 to 5.3 s
     -
   * - ``contention``
     - 2.3 ms
     - 2.1 to 2.2 s
     -
   * - ``window``
     - 4.3 ms
     - 3.9 to 4.1 s
     -
   * - ``errors``
     - 2.9 ms
     - 2.7 s
     -
   * - ``testmode``
     - 0.76 ms
     - 0.5 s
     -
   * - ``fill``
     - 2.1 ms
     - 1.4 to 1.8 s
     -
   * - ``spi_reset``
     - 1.7 ms
     - 2.8 to 4.3 s
     -

In the workload the window between the two FRAMES reads held 400 decided
frames in 39,300 core cycles, with the host held back for 6,395
``host_clk`` cycles, so four lanes take 393 cycles a frame against the goal
of 480. Every LAT register reads 6.

Each check was seen to fail on a bad input: a highway table with one octet
changed, a record word with one bit changed, an expected latency of 5, two
alternatives of a record group swapped (the words then come from different
states), a missing program or table, a committed file that differs from a
fresh one under ``--check``, a burst one pulse short (the window run then
flags calls that should pass) and a dead ``test_clk`` path in each of the
four clock muxes (the testmode run then misses register bytes, host bytes or
highway octets). The ``spi_reset`` run was also run on the RTL from before the
R13 change, whose SPI crossing left the core reset on the core clock. It
failed 28 of its checks there, as the table below shows, and passes on the
RTL as it stands.

.. list-table:: ``spi_reset`` on the RTL before and after the R13 change
   :header-rows: 1

   * - Trials
     - Before
     - After
   * - first edge 46 to 146 ns after the fall (ignored)
     - 4 of 4 read the registers (0x4F, 0x04, 0x00, 0x20)
     - zeros
   * - first edge 156 to 196 ns (either)
     - served
     - ignored up to 166 ns, served from 176 ns
   * - running, resumed at bit 15 or 23
     - 12 of 12 read part or all of the answer
     - zeros
   * - running, resumed inside the first data byte
     - 0x4F, then STATUS (0x20) in a later byte
     - 0x4F, then zeros
   * - ``spi_cs_n`` falling 10 to 90 ns after the fall
     - 3 of 3 served
     - zeros
   * - writes of REC_CALL while running or ignored
     - 6 of 6 wrote it, twice only REC_CALL_LO
     - not written
   * - write of CTRL.IRQ_EN while running
     - written
     - not written

Mutants
-------

With the seed of ``signoff/oleander.toml`` the top level catches 29 of 30 in
the general draw and 18 of 20 in the control draw (sign-off mutants run after
the R13 change, nine runs), and the lane level, which this bench tests where
the lane stands, 26 of 30 and 16 of 20 (sign-off mutants run of
``signoff/lane.toml`` after the R13 change, the same as the lane's last
sign-off run). The
``testmode`` run is the shortest, so it is tried first and catches 34 of the
top's 46. The ``fill`` run catches top 97, in which the writer's ``drop``
follows ``fill_done`` during the six writes of a frame. In each of its four
trials the core sees the fill end during a frame's writes, and that frame
then plays in part. Each survivor below was read against the RTL, and none
can be caught from the pins within the time a run may take. Lane 3 (a mask
taken as complete at its low word in ``last_answer_of_mask``) and lane 97
(``dividing`` stuck at 1 in the zero-modulus check) also survive and have
not been read yet.

.. list-table:: Surviving mutants
   :header-rows: 1
   :widths: 10 40 50

   * - Level, number
     - Change
     - Why no run catches it
   * - top 0
     - enable of the encoder's ``u_low_count`` gate inverted
     - The register then loads in every cycle but the one in which the low
       word's count arrives. The hub never grants a master in two cycles in a
       row, so the high word's count comes two or more cycles later, and by
       then the register holds the low count in either case. The gate itself
       shows it, and the extra bench below catches it.
   * - top 102 (control)
     - ``tail`` stuck at 0 for ``previous_root``
     - In the tail ``cycle`` runs from 0 to 3 and never reaches the end of a
       level, so the other branch never loads ``previous_root`` either. No
       register differs in any state that the chip can reach, so no check
       inside the design could catch it.
   * - top 103 (control)
     - the STATUS write no longer clears RESET_CUT
     - Release 1.1 sets RESET_CUT only when a drain reaches its cut at 2,048
       cycles. The derived bound of a correct drain is 2,206 cycles
       (:doc:`budgets`), above that cut, but no run of this bench brings a
       drain to it. The clear strobe has no name in sign-off's mutant build,
       so a check inside the design could not watch it either. Release 1.2
       sets RESET_CUT at a core reset with ``host_clk`` stopped, and
       ``core_reset_host_stopped`` catches the mutant there (106 on the
       patched copy).
   * - lane 10
     - bit 19 of a carry term at level 2 of the squarer's tree inverted
     - That carry is 0 for every 14-bit error, so the mutant adds 2^20 to
       every square. Every candidate of a window has the same number of
       steps, so every metric grows by the same amount and no decision turns.
   * - lane 18
     - ``cycle`` is cleared in READ instead of CHOOSE
     - READ always comes just before CHOOSE, so ``cycle`` is 0 at PRIME in
       both cases.
   * - lane 27, 98
     - ``done_range`` cleared in every WRITE cycle; ``done_decided`` cleared
       in IDLE instead of DROP
     - Both only change the lane's ``done_`` outputs while ``done_valid`` is
       low, and the core reads them only with ``done_valid``.
   * - lane 99 (control)
     - ``u_rank`` also loads in the cycle that finds the code
     - The value left behind is not read again: the next scan starts from the
       next symbol's rank, and the high word of a symbol found in its low
       word is not scanned.
   * - lane 111 (control)
     - OVERRUN is worked out in the cycles after COMMIT instead of at COMMIT
     - The flag differs only if a TDM frame starts during the write-back of
       the decision (about 20 of the 12,800 core cycles of a frame) and moves
       P - f across 10 or 2,047 at that moment. A decision cannot be timed
       that closely from the pins.

A check inside the design is not allowed in this bench: sign-off's design
check fails a bench that binds a module into the design (``bench/inside``).
It does accept one in an extra bench (``[[extra_bench]]`` in
``signoff/oleander.toml``), which counts for coverage and mutants but not at a
release. ``tb/gate_checks.sv`` is written for such a bench. It binds a probe
into every ``sg13g2_slgcp_1``, because in sign-off's mutant build the design
is flattened and only the kit cells keep their instance names. Each probe of
an encoder's ``u_frame``, ``u_ranks`` or ``u_low_count`` gate finds its lane
from that name and notes the edges at which its gate opens. A check bound
into ``oleander_tb`` then fails the run when a lane's low-count gate opens
while its encoder holds no frame, that is, outside the span from the edge
that takes a frame to the sixth edge that loads the ranks. With the extra
bench running ``+test=testmode``, the mutants check caught top 0 (30 of 30 in
the general draw, against 29 of 30 by this bench alone) and the runs without
a mutant passed. That extra bench is not in ``signoff/oleander.toml`` yet, so
sign-off as configured still counts top 0 as a survivor.

Release 1.2 runs
----------------

Release 1.2 adds STATUS.FILL_END and CTRL.FILL_IRQ_EN as ECO 1. Its bench is
this bench with ``eco/eco1.patch`` applied to a copy (``make eco1-copy``),
run by ``signoff run signoff/oleander_eco1.toml``. The patch adds three runs
and opcodes 0x33 to 0x41. For the fill end these are waits on ``irq`` with a
deadline, ``irq`` edge counts, a register write started on a core edge, a TDM
reset at a fixed ``tdm_clk`` phase, the fill's calibration, a race write at a
core-cycle offset, an offset coverage check and a random wait from
``+seed``. The others stop ``core_clk`` or ``host_clk``, read zeros, place
``rst_n`` inside a transfer, set the pin window, wait for a ``host_clk`` edge
and open the window for the fall of ``host_ready`` at a cut core reset. A
monitor records every change of ``irq`` and ``host_ready`` by its core edge,
and every STATUS read of every run checks that FILL_END is never read as 1
while FILL_DONE reads 0. The nine runs above and their vectors are
unchanged, and ``tests/cases/generate_cases.py`` writes the new vectors.

The races are placed from the pins alone. A run first measures how many
``tdm_clk`` edges a fill takes after the CTRL write that starts it (2,074),
how many core edges ``irq`` follows the fill's end (4), and how long a
three-byte register write takes to act (245 core cycles). Each race write is
then started so that its effect lands at the wanted offset from the cycle in
which FILL_END would be set. The run recomputes the offset from the edges
that happened, and every race that gives an ``irq`` pulse checks its start
against the prediction, so a wrong prediction fails the run.

.. list-table:: Release 1.2 runs
   :header-rows: 1

   * - Run
     - What it does
     - Findings
   * - ``fill_irq``
     - The release 1.1 power-up and service sequence (CTRL = 0x80, STATUS &
       0x1F cleared) with no ``irq`` from FILL_END, after ``rst_n`` and after
       a TDM reset written as 0x84. FILL_END after each fill, CTRL bit 6
       read back, ``irq`` for each of the four enable combinations, ``irq``
       falling on a write of 1, one ``irq`` rise per fill. A host reset and a
       core reset alone in mid-traffic, with FILL_END set and clear.
     - R25, R26, R28, R29
   * - ``fill_race``
     - A TDM reset at each core cycle from 8 before to 8 after the cycle in
       which FILL_END would be set, each followed by one FILL_END when its
       own fill ends. A write of 1 to bit 6 at offsets -1, 0 and 1 (the fill
       end wins at 0). A core reset asserted 9 cycles before a fill's end.
     - R24, R27
   * - ``fill_resets``
     - ``rst_n`` at 250 ns, the core, host and TDM resets alone, the four
       combinations of CTRL bits 0 to 2 and ``rst_n`` in a drain, in random
       order from random start states, with CTRL and STATUS read in the
       first transfer after each and one FILL_END for each new fill.
     - R24, R25
   * - ``drain_writer``
     - Twelve rounds, each one frame of twelve calls behind a frame that
       holds them in the dispatcher, then a core reset written 0 to 1,600
       core cycles after the last host byte, so that drains end while the
       playout writer takes a frame. All six octets of every decided frame
       must play.
     -
   * - ``spi_pin_reset``
     - ``rst_n`` inside a register write burst, rising 5 ns after the last
       falling edge of byte 2 or inside a 1.5 us pause of ``spi_sclk``. The
       rest of the burst must be ignored, so REC_CALL and CTRL read as
       ``rst_n`` left them.
     -
   * - ``spi_core_stopped``
     - Record and register reads with ``core_clk`` stopped low, after a read
       that also fetched REC_CALL_HI, after one that ended there and after an
       unanswered write. Every data byte must read 0x00.
     -
   * - ``soft_reset_edges``
     - Host resets while the host streams record words, core resets with
       ``host_ready`` high and nothing to drain, and a TDM reset while
       highway 0 sends 0 through slots 40 to 45 (six calls deciding 0x00
       octets), from the CTRL write's effect to the end of the pulse.
     -
   * - ``core_reset_host_stopped``
     - After the fill, with no call running and the host bus idle,
       ``host_clk`` stops low and CTRL = 0x01 starts a core reset. The reset
       cannot see ``host_ready`` stop, so it goes ahead at the drain's cut,
       4,096 core cycles after the write takes effect, and sets RESET_CUT.
       CTRL and STATUS are read in one transfer 20 us after the last rising
       edge of the write's data byte (0x01 and 0x60) and 45 us after it
       (0x00 and 0x30). The generator holds the first read's end 10 us
       before the earliest cut and the second read's start 2 us after the
       latest release. CTRL = 0x80 then raises ``irq`` from RESET_CUT, and a
       write of 0x10 to STATUS leaves 0x20 and drops ``irq``. When
       ``host_clk`` runs again ``host_ready`` rises, and two calls whose
       masks were written before the reset get new call vectors and decide
       one frame each, checked on the highways. Then ``host_clk`` stops
       again and CTRL = 0x02 starts a host reset, whose late clear drops
       ``host_ready`` from its 25th cycle. CTRL reads 0x00, and the calls
       decide again once the clock runs. Opcode 0x40 stops and restarts
       ``host_clk`` low, as 0x3B does for ``core_clk``. Opcode 0x41 lets
       ``host_ready`` fall once while ``host_clk`` is stopped, within the
       generator's span for the fall, and later checks that it fell there.
     - R14, R35, R36

Against the release 1.1 RTL the three fill runs fail (STATUS reads 0x20
after a fill). Thirteen faults of the new logic in ``tests/faults/`` are run
by the sign-off command's ``faults`` check, and the bench fails on each.

Programs in one run
~~~~~~~~~~~~~~~~~~~

Sign-off allows a bench twelve runs at most, and release 1.2 has seventeen
programs, so one run can play several programs in turn. The run
``+test=fill_irq+fill_race+fill_resets`` plays ``fill_irq``, then
``fill_race``, then ``fill_resets``, each from its own program and highway
table. ``+test=fill_race`` still plays that program alone.

Every program opens with its own ``rst_n`` sequence, and the bench fails a
later program that drives or reads anything before it pulls ``rst_n`` low.
The bench starts each later program just after a falling edge of
``tdm_clk``, as a run starts at time 0, so its ``tdm_clk`` edge numbers and
its reset fall where they would in a run of its own. Only the phase of
``core_clk`` and ``host_clk`` differs, which the generator's bounds allow for
and the fill races measure from the pins. ``core_clk`` and ``host_clk`` are
restarted if the program before stopped them. The highway checker, the host
driver, the SPI master, the watchdogs, the pin records, the fill measurements and the
``+seed`` draws all start again, and nothing is judged before the program's
own ``rst_n`` falls. A test-mode program must come last, because the bench
cannot bring the functional clocks back.

Every failure line names its program. The run ends with
``BENCH FAIL program <name>`` after the first program that fails, and prints
``BENCH PASS`` only after its last program has passed.

In every program ``host_ready`` and ``tdm_hwy`` may change only within 12 ns
after a rising edge of their own clock (``test_clk`` in test mode), or within
20 ns after ``rst_n`` falls. The check starts at the program's first fall of
``rst_n``, and opcode 0x3E can set another window. All nine release 1.1 runs
pass it on the release 1.2 RTL. On the ECO 1 RTL before the soft reset
mend, ``resets`` and ``spi_reset`` fail it, because ``host_ready`` falls 17 to
35 ns after a ``host_clk`` edge. The one change allowed outside the window
is the fall of ``host_ready`` at a core reset cut while ``host_clk`` is
stopped (R36), which ``core_reset_host_stopped`` opens with opcode 0x41.
Without that opening the program fails the monitor on the release 1.2 RTL,
with ``host_ready`` falling 42.4 us after the last ``host_clk`` edge, and
passes every other check.

.. list-table:: Runs of the release 1.2 bench
   :header-rows: 1

   * - Run
     - Simulated
     - Wall clock
   * - ``workload`` to ``spi_reset``, one program each
     - as above
     - as above
   * - ``fill_irq+fill_race+fill_resets``
     - 10.0 ms
     - 15 to 19 s
   * - ``drain_writer``
     - 3.3 ms
     - 4.9 to 6.7 s
   * - ``spi_pin_reset+spi_core_stopped+soft_reset_edges+core_reset_host_stopped``
     - 4.1 ms
     - 5.3 to 6.3 s

Sign-off reported 70 and 81 s for all twelve runs together on a shared
machine, and 72 s (tb35-bench), 100 s (reset-cut-whole-1) and 67 s
(reset-cut-function-1) with ``core_reset_host_stopped`` added, well over the 40 s after which gate-level
and mutant runs slow down.

Not covered
-----------

Scan shift is left to the scan shift simulation, and the four-state check
of the highways after reset to the Icarus run. That run judges
``host_ready``, the highways, ``spi_miso`` and ``irq``. It counts unknown
``scan_out`` samples but does not judge them, because on a netlist each
``scan_out`` shows a chain's last register, which may hold data with no
reset. The ``testmode`` run covers
``test_mode`` with ``scan_en`` low only. The bench
reads no latency of a read that waited for arbitration, since the LAT
registers do not record them. The release 1.1 runs check only that
RESET_CUT stays low, because no run of theirs reaches the cut. After a core
or host reset the playout buffer is kept, so the highways carry the octets
decided before it and not 0xFF.

The ``spi_reset`` run places its transfers only against core resets that CTRL
starts alone. It has no transfer across the release of ``rst_n``, no register
write whose last edge comes less than 200 ns before the assertion (which the
specification lets the chip lose) and no core reset started together with a
host reset, where ``host_ready`` does not mark the assertion. It infers the
release from the fall of ``host_ready`` and the generator's 16 to 20 cycles,
and does not see it.

The release 1.2 runs read no new bit in test mode, where the new reset
synchronizer is bypassed to ``rst_n``, so the bypass is covered only by the
scan shift simulation and equivalence. After a host or a TDM reset the
first register access comes about 1 us after the release, not in its first
cycle, because those resets last 32 and 64 core cycles while a register
read needs a whole SPI transfer after the write that started them. A fill
end during a core reset is placed at one position only.

The bench stops ``host_clk`` for a core reset and a host reset, and restarts
it only well after each reset has ended. A restart near the cut was run only
in a probe outside the bench (runs/reset_cut.rst), and a TDM reset with
``tdm_clk`` stopped not at all. The host reset's window for the fall of
``host_ready`` is about 460 ns wide, because the generator knows the write's
effect only to within 200 ns, so it does not pin the 25th cycle: a clear
moved to cycle 29 passed it, and one moved to cycle 5 failed.


Record access protocol models
=============================

Two call records must never be mixed up, and one record must never be read
while another unit has written half of it. The dispatcher, the lanes and the
table loader keep to a protocol for this, and the crossbar keeps to a pipeline
whose order the protocol relies on. We checked both with the Murphi model
checker Rumur before the dispatcher and hub RTL was written, at the smallest
size at which requests collide. ``make model`` runs them from ``model/``.

.. list-table:: Models
   :header-rows: 1

   * - File
     - Contents
     - Size
   * - ``model/record_protocol.m``
     - host FIFO, dispatcher, lanes, loader and one bank, message by message
     - 2 lanes, 2 calls, 4 host messages, 1 core reset
   * - ``model/bank_pipeline.m``
     - request registers, arbitration, hub and bank registers, macro and
       return registers, edge by edge
     - 2 masters and 2 banks, or 3 masters and 1 bank

Each model is run as designed, where it must pass, and again with one rule of
the design weakened, where it must fail on the property named in the table
below. A weakened run that passes, or fails on another property, fails
``make model``. So does a run that cannot start, for example without
``rumur``, and one that takes more than five minutes.

Record protocol
---------------

The host sends frame and record-word messages for two calls into a
two-entry FIFO, in any order and mix. The dispatcher takes one message at a
time into its held register. It sends a frame to a lane with a credit and a
record word to the loader, and holds the message, and all behind it, while its
call is in a lane or in the loader. A lane has an input slot ahead of its three
stages. The encoder and the mapper each read the mask word, and the shaper
reads two call-vector words and then writes both back. Credits come home on
``frm_take`` and calls leave on ``done_valid``, which the lane raises on the
grant of its last write. The loader writes one word and raises ``rec_done`` on
its grant.

Every bank access is split into its grant, which puts it at the tail of the
bank's in-order queue, and its execution at the macro. This split is the point
of the model, because a unit reports a call finished on the grant and not on
the write.

A core reset is requested at any time. The dispatcher then holds, and the
reset comes when the dispatcher is idle and no granted access is left. It
clears the FIFO, the dispatcher, the lanes, the loader and the bank queue, and
keeps the records.

.. list-table:: Checked properties
   :header-rows: 1

   * - Property
     - How
   * - Ownership
     - a call is in at most one lane position or the loader; the dispatcher
       tracks every call that a lane holds
   * - Data
     - every read returns the word as the messages of the call before the
       reading frame left it, and no word of a later message
   * - Order
     - when an access of a message executes, every earlier message of the
       same call has completed
   * - Unexpected messages
     - a frame into a full slot, ``frm_take`` with the credit home, a done
       report out of order or for a call the lane does not hold, ``rec_done``
       for a call not in the loader, or an answer that the stage does not wait
       for is an error
   * - Reset
     - a drained reset cuts no message; any reset leaves each record either
       as the reference or as it was before the one message that it cut
   * - Deadlock
     - liveness: from every state, a state with every message served and
       nothing in flight can be reached

Records have three words (a mask word and two call-vector words) and a word
holds the number of the message that wrote it.

In the lane RTL the encoder's registers are the input slot, so a lane holds
one frame fewer than the model's and ``frm_take`` comes when the encoder hands
on the frame. With two calls no lane ever holds more than two frames, so this
changes nothing that the model checks. The model also leaves out SPI record
reads, the 4,096-cycle drain cut and RESET_CUT, host and TDM resets, frames
dropped as out of range, the lanes' cycle timing and the FIFO's third and
fourth entries. The encoder and the mapper each read one word instead of
thirteen and twelve, and the shaper reads and writes two words instead of
four.

Crossbar pipeline
-----------------

Each rule of ``bank_pipeline.m`` is one core clock edge. Every master that may
load its request register chooses to load a read, a write or nothing. The
edge then moves everything one place along the pipeline of the specification
(:doc:`specification`, Crossbar and banks): arbitration in the cycle before
edge 1, hub request register (edge 1), bank request register (edge 2), macro
access with its side-band register (edge 3), bank read register (edge 4),
return register (edge 5) and the master's operand register (edge 6).

Arbitration is round robin from the master after the last one granted. A
master is skipped in the cycle after a grant. A request is marked first when
its master was not refused in the cycle before. Refused requests wait in the
master's register. Those are all the stalls, and there are no bypasses.

The reference keeps the newest data granted to each bank and, for every
master, the answers it expects in grant order. Each expected answer carries
its bank, its data, whether it was granted at once, and the number of edges
until it is due. An answer must match the oldest expected one on all four,
and an expected answer that is not there when due is lost. So every read
returns the newest data granted before it, and answers are never lost,
duplicated, misrouted or reordered. A read granted at once returns in exactly
6 cycles, and one that waited w cycles in 6 + w. A request that waits more
than MASTERS - 1 cycles is an error.

Tag and issue time ride through the pipeline with the master number and are
left out. The latency check above stands in for the time stamp. Each bank
has one word, and a write stores the complement of the newest data granted to
its bank, so that a stale read always differs from a fresh one. Reset and
clock gating are left out. Three masters on two banks at once had not
finished after five and a half minutes and 19.8 million states, so the model
runs twice: two masters on two banks for routing between banks, and three
masters on one bank for arbitration.

Results
-------

.. list-table:: Runs of ``make model`` (two threads)
   :header-rows: 1

   * - Run
     - Change
     - States
     - Time
     - Result
   * - ``record``
     - none
     - 3,693,187
     - 130 s
     - passes
   * - ``record_reset_undrained``
     - reset at any time, without the drain
     - under 300,000
     - 2 s
     - fails: record part old and part new
   * - ``record_idle_early``
     - reset when the dispatcher and loader report idle, with granted
       accesses still queued
     - under 300,000
     - 2 s
     - fails: record part old and part new
   * - ``record_release_at_take``
     - dispatcher releases a call on ``frm_take``
     - under 300,000
     - 2 s
     - fails: out of order, partly written, or a quiet record off the
       reference
   * - ``pipeline_2x2``
     - none
     - 1,340,112
     - 55 s
     - passes
   * - ``pipeline_3x1``
     - none
     - 334,122
     - 25 s
     - passes
   * - ``pipeline_3x1_wait_bound``
     - wait bound MASTERS - 2
     - under 2,000
     - under 1 s
     - fails: request waits too long
   * - ``pipeline_regrant``
     - grant in the cycle after a grant allowed
     - under 100
     - under 1 s
     - fails: old request served twice
   * - ``pipeline_fixed_priority``
     - fixed priority, three masters
     - under 5,000
     - under 1 s
     - fails: request waits too long
   * - ``pipeline_side_band``
     - read register takes its side-band from the bank request register
     - under 200,000
     - 1 s
     - fails: answer lost or misrouted

The counts of the failing runs, and the property that fails first, vary from
run to run, because two threads search the state space in a different order
each time. A whole ``make model`` takes about four minutes.

Findings and decisions
----------------------

The drain must cover the crossbar. ``done_valid`` and ``rec_done`` come on the
grant of the last write, and that write reaches the macro three edges after
its grant cycle. An idle signal that counts only credits, done reports, the
loader and the held message therefore goes high while the write is still in
the hub or bank request register. The ``record_idle_early`` trace sends a
frame for one call and two record words for the other. The reset comes after
the shaper's two writes and the loader's second write have been granted, when
only the first shaper write has executed, so the frame's record is left with
one new word and one old. The dispatcher therefore raises ``idle`` only after
three quiet cycles in a row, which takes the last granted write past the macro
on edge 3. Without these cycles the design would depend on the reset
sequencer's one-edge delay and on the macro's hold time at its MEN pin.

A report on the grant is safe for ownership. The next access to a record after
a grant goes to the same bank, and the bank serves its requests in grant order,
so it sees the write. ``record`` passes with this rule.

A call stays busy until ``done_valid``, not until ``frm_take``. The credit
comes home when the encoder passes the frame on, but the frame's write-back
comes hundreds of cycles later. The ``record_release_at_take`` trace sends a
frame and then a record word for the same call. The word is written before the
shaper has read the record.

A waiting request is served within MASTERS - 1 cycles. A refused master is
never skipped, since it was not granted in the cycle before, and in every cycle
in which it is refused the grant goes to a master between the pointer and it,
which moves the pointer closer. The bound is tight
(``pipeline_3x1_wait_bound``). With LANES = 4 a read that had to wait takes at
most 10 cycles. With two masters even a fixed priority would be fair, because
the take rule skips the winner in the next cycle, but with three the third
master starves.

Besides the models, the RTL needed these decisions:

* The host FIFO shows its oldest message on ``fifo_data`` while ``fifo_empty``
  is low, and ``fifo_pop`` removes it on the edge.
* The dispatcher's held register drives ``frm_call``, ``frm_magnitude``,
  ``frm_sign`` and the ``rec_`` payload directly. The next pop changes it only
  on the edge at which the lane samples the frame.
* The loader takes a record write and an SPI read that arrive in the same
  cycle write first. While an SPI read waits for the request register,
  ``rec_ready`` stays low, so a later record write cannot overtake it.
* Octet i of ``out_octets`` is bits 8i + 7 to 8i.
* The playout writer raises ``out_take`` from a register and takes no new frame
  while it writes, so a frame takes eight cycles.
* A bank slice gates the macro's clock with its own registers, since the macro
  is idle whenever the slice is.

Bench cases
-----------

Each counterexample, and each bound found, is a case for the testbench.

.. list-table:: Cases
   :header-rows: 1

   * - Source
     - Case
     - Pass condition
   * - ``record_idle_early``
     - core resets in the middle of host traffic, the last write-back of a
       call granted as late as possible before the drain ends
     - every record read back over SPI after the reset equals the reference
       for the messages that the dispatcher took
   * - ``record_reset_undrained``
     - the same read-back after every core reset of every other run
     - no record is part old and part new
   * - ``record_release_at_take``
     - a frame and then a record word for the same call, with the lane still
       working on the frame
     - the word takes effect after the frame's write-back
   * - ``pipeline_regrant``
     - one lane reads one bank back to back
     - one answer a read, a grant every second cycle
   * - ``pipeline_3x1_wait_bound``
     - right after reset, masters 0 and 2 load a read to one bank in the
       same cycle and master 1 a cycle later
     - master 2 waits exactly 2 cycles, its read returns in 8 and is not
       marked first
   * - ``pipeline_fixed_priority``
     - every master streams reads to one bank
     - equal grant counts, no wait above MASTERS - 1
   * - ``pipeline_side_band``
     - random reads and writes from every master to two banks with few
       words
     - every answer matches the oldest expected answer of its master, and a
       read granted at once takes 6 cycles

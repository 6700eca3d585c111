PTU protocol models
===================

The invalidation protocol is checked by two Murphi models, run with Rumur,
before the broadcaster and scoreboard RTL is trusted. The message model
(``model/ptu_messages.m``) follows an epoch from its PTE writes to its
completion, one message at a time, in every interleaving. The bank pipeline
model (``model/ptu_bank_pipeline.m``) steps one scoreboard bank cycle by
cycle, with its acknowledgment queues, the A0 to A2 update pipeline, both
forwarding paths, the bank clear and the epoch table's done bits. A
transaction-level reference model (``model/ptu_ref.py``) gives the expected
port traffic for the testbench.

Running the models
------------------

Run ``make model``. It generates each verifier into ``build/model/``,
compiles it with ``gcc -O2 -mcx16``, runs it on two threads and fails if a
model reports an error, prints no summary or runs for more than five
minutes. The target needs the ``rumur`` package and is not part of CI.

Run the reference model tests with ``pytest-3 tests/test_ref_model.py``.
They use the Python standard library only.

Sizes
-----

Each model is cut to the smallest size at which requests still collide.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Design
     - Message model
     - Bank pipeline model
   * - Clients
     - 24, three per bank
     - 2, one in each of 2 banks
     - 3, all in one bank
   * - Epoch slots, tag values
     - 64, 128
     - 2, 4
     - 2, 4
   * - Messages per epoch
     - 1 to 128
     - 1 or 2
     - 1 or 2
   * - PTEs per batch, writes without B response
     - unbounded, 64
     - 0 or 1, 2
     - not modelled
   * - PTE and B-response counters
     - modulo 2^16
     - modulo 8
     - not modelled
   * - Client buffers (credits)
     - up to 16
     - 1
     - not modelled
   * - Window, port queue entries
     - 16, 2
     - 2, 2
     - 2, none
   * - Acknowledgment queue runs
     - 16
     - none
     - 2
   * - Count per client in the bank word
     - 16 bits
     - 0 to 2
     - 0 to 2

The message model starts with both clients enabled and lets software change
the mask while idle. The bank pipeline model starts once with each of the
eight masks and also lets the mask change while idle.

Results
-------

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time (2 threads)
     - Result
   * - Message model
     - 5,137,817
     - 17,687,800
     - 41 s
     - no error
   * - Bank pipeline model
     - 1,176,488
     - 5,275,652
     - 97 s
     - no error

A three-client message model (two clients in bank 0, one in bank 1) did not
finish within five minutes, even with one client buffer, so the message
model uses one client per bank. Sharing a bank between clients is covered
by the bank pipeline model.

Properties
----------

Every receiver in the message model checks what it receives. A message
that its state does not expect is an error: an acknowledgment for an epoch
not in flight, for a message not yet sent or outside the window, a message
sent to a client without a free buffer or in reset, a message out of order,
or a credit beyond the client's buffers.

.. list-table::
   :header-rows: 1

   * - Property
     - Model
     - Where it is checked
   * - No message of an epoch is broadcast before its own writes and every
       earlier write have B responses.
     - messages
     - assertion at each broadcast
   * - No completion before every enabled client acknowledged every message
       of its epoch, and before its writes have responses.
     - messages
     - assertion at each completion
   * - Completions are returned in fence order, with the partial bit set
       exactly when the mask was not all ones.
     - messages
     - assertion at each completion
   * - Each client receives every message of every epoch, in broadcast
       order, starting at message 0 after its reset.
     - messages
     - assertion at each delivery
   * - The engine's credit count, the client's held messages, its credits in
       flight and its credits not yet granted add up to its buffers.
     - messages
     - invariant
   * - The window equals the messages sent to the client and not yet taken
       by the bank.
     - both
     - invariant
   * - The count written to the bank word equals the acknowledgments taken
       for that client and epoch.
     - pipeline
     - assertion in A2
   * - A done bit is set only when every enabled client acknowledged every
       sent message of a closed epoch, and is set once the last of them has
       left the pipeline.
     - pipeline
     - two invariants
   * - A reused slot starts from zero, and no update reads a word that the
       bank clear after reset has not written.
     - pipeline
     - assertion at allocation, read of an undefined word
   * - The acknowledgment queue never overflows.
     - pipeline
     - assertion at append
   * - No deadlock while every enabled client is live.
     - both
     - deadlock detection (stuttering)

The command processor in both models keeps opening epochs while a slot is
free, so a hang ends in a state whose only move changes nothing, which the
deadlock check reports.

Decisions
---------

The models fix the following rules, which the RTL and the testbench must
follow.

- **Oldest epoch at the queue heads.** A bank compares the head tags by
  their distance from the oldest epoch in flight (the retirer's tag), modulo
  128, and merges every head with the smallest distance.
- **Run queue pop and append in one cycle.** When A0 takes the last
  acknowledgment of the head run while the edge register holds an
  acknowledgment of the same epoch, the run's count is computed as the old
  count minus the taken one plus the appended one, and the run is popped
  only when that result is zero. The append is compared with the tail as it
  stands after the pop.
- **Forwarding.** A2 takes the write of the previous cycle first, then the
  write of two cycles earlier, then the registered read data. Bank-clear
  writes of zeros are forwarded like updates. No stall is needed.
- **Sent count and closed flag.** Both are read in A0 and carried to A2.
  This is safe because the last acknowledgment of every client answers the
  end-of-epoch message, so its update always reads the final values.
- **Done before close.** A bank whose clients are all disabled is done from
  the fence on, before its epoch closes. ``epoch_complete`` must therefore
  include the closed flag, as the microarchitecture states.
- **Client re-enable.** Software enables a client while the client is held
  in reset, and releases it afterwards. The model resets a disabled client
  only while no epoch is in flight, and enables it only after the client's
  last credit and acknowledgment pulses have reached the engine. Both take
  far fewer cycles than an APB access. Resets of a disabled client under
  traffic are covered by the testbench (``mask`` run, and the ``config`` and
  ``random`` runs).
- **Disabled client.** The credit count and window are cleared when the
  mask write is applied, and credit pulses and acknowledgments of a
  disabled client are dropped at the edge register.
- **Write-error owner.** A B response belongs to the oldest epoch whose PTE
  count it has not yet reached, or to the batch still being filled when it
  is past every allocated fence. This rule was checked in an early version
  of the message model, which was cut for size, and is kept in the
  reference model.

Counterexamples
---------------

Each case below was found by a model with the rule in question missing or
written another way. Each one is a testbench case.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Case
     - What went wrong
     - Testbench case
   * - Run pop with append
     - One client has a single run of epoch e with a count of 1. A0 takes it
       in the cycle in which the edge register holds the next
       acknowledgment of e. The append increments the run and the pop,
       decided on the old count, removes it, so the acknowledgment is lost.
       The window check failed in a trace of 9 steps.
     - One client acknowledges two messages of one epoch in consecutive
       cycles while its bank is otherwise idle. The epoch must complete
       (``readies`` and ``random``, spacing 1).
   * - Forwarding from two cycles earlier
     - With only the previous write forwarded, an update whose read happened
       at the edge of the write two cycles earlier added to the old word.
       The bank count differed from the acknowledgments taken in a trace
       of 21 steps.
     - One client acknowledges one epoch in cycles t and t + 2, and in t,
       t + 1 and t + 2. The completion must come exactly once
       (``readies`` and ``random``, spacings 2 and 3).
   * - Release before enable
     - If a client may be released from reset before it is enabled, it
       grants its credits while still disabled and they are dropped. Once
       enabled it has no credit left to grant, which stops the broadcast.
       The credit check failed in a trace of 6 steps.
     - Disable, reset, enable and release a client in that order in
       mid-traffic, and check that it gets every message of later epochs
       (``mask``).
   * - Bank with every client disabled
     - Without the done bit set at the fence, a bank whose clients are all
       disabled never gets an update, and the first epoch never completes.
       The message model deadlocked in a trace of 17 steps, and the
       pipeline model broke its done invariant in a trace of 6 steps.
     - A mask that disables every client of one bank, then a run of fences
       (``mask``).
   * - Credits kept on disable
     - When a disable leaves the credit count as it was, the re-enabled
       client grants its buffers again and the count exceeds them. The
       credit check failed in a trace of 8 steps.
     - Disable a client that holds credits, reset and re-enable it, and
       check that it never holds more messages than its buffers.
       (``mask``).

One further change survived. Deciding that an epoch's writes are done from
its own PTEs alone, rather than from the running count, found no error,
because B responses and writes-done transfers are both in epoch order.

What the models leave out
-------------------------

The message model leaves out the core reset and the APB crossing, so a
mask write is applied atomically instead of through ``cfg_hold``. It also
leaves out ``CTRL.ENABLE``, command errors, range coalescing, the
range-list overflow, write errors and the independence of the AW and W
channels. Messages carry only their tag, number and end-of-epoch bit. Port
queue readiness is exact rather than a cycle late, which allows more
interleavings than the registered ready does.

The bank pipeline model holds one bank. The other seven banks and the
completion register are folded into an immediate retirement of the oldest
complete epoch. A client can acknowledge in the cycle after the broadcast,
which is faster than the real round trip. Counts are checked up to 2, so
the width of the 16-bit adders and of the run counts is not checked, nor
are bits [63:48] of the bank word.

Neither model covers latency or throughput. The 8-cycle bound and the one
update per cycle are measured by the testbench.

Reference model
---------------

``ptu_ref.run(beats, client_mask, responses)`` takes the command beats in
order after a core reset, the client mask and the B response of each write
in issue order. It returns the AXI writes (address, strobes, data), the
messages that each enabled client receives and the completions in fence
order, together with the sticky error flags. Writes beyond the end of
``responses`` are never answered, so their epoch and every later one stay
in flight. ``pte_beat``, ``range_beat`` and ``fence_beat`` build command
beats.

Note that the 2^24-page merge limit never splits a real batch. A batch
holds at most 128 ranges of at most 65,536 pages, which is 2^23 pages, and a
merged range is never longer than the ranges in it. The tests therefore
check the limit on the coalescing function directly.

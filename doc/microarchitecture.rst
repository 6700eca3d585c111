PTU microarchitecture
=====================

The engine is one flat block, ``ptu``, of seven units joined in
``rtl/ptu.sv``. This document gives the signals between the units and their
timing. The ports and registers seen from outside are in the interface
document (PTU interface).

An epoch is identified everywhere by its 7-bit epoch tag, the batch number
modulo 128. Its slot in every per-epoch table is the tag modulo ``EPOCHS``,
so ``EPOCHS`` is 32 or 64. Slots are allocated and retired in tag order.
Every unit uses synchronous reset on ``rst_n``, the released core reset.

Fence allocation
----------------

.. list-table::
   :header-rows: 1

   * - Signal
     - From, to
     - Meaning
   * - ``fence_valid``
     - intake, to writer, scoreboard, retirer
     - One-cycle pulse: a fence beat was taken and its epoch allocated.
   * - ``fence_tag``, ``fence_id``
     - intake
     - The epoch tag (the intake's own batch count, not the beat's tag) and the
       21-bit fence ID.
   * - ``fence_pte_count``
     - intake, to writer
     - PTE beats taken since reset, up to and including this batch, modulo
       2^16.
   * - ``fence_inv_all``, ``fence_cmd_error``
     - intake
     - The batch overflowed the range list; the batch had a command error.
   * - ``epochs_in_flight``
     - intake, to registers
     - Allocated and not retired epochs, registered.
   * - ``epoch_busy``
     - intake, to registers
     - Registered: an epoch is in flight or is being allocated.
   * - ``cfg_hold``
     - registers, to intake
     - Registered. While high, the intake allocates no epoch.
   * - ``retire_valid``, ``retire_tag``
     - retirer, to intake, scoreboard, registers
     - One-cycle pulse in the cycle after a completion was transferred, so
       that ``cpl_ready`` drives only the completion register. The slot is
       free from the next cycle.

Consumers of ``fence_valid`` never refuse it. The intake allocates no epoch
while ``EPOCHS`` are in flight, while ``cfg_hold`` is high, or before
``clear_done``. From the third stepping it also allocates none while the
retirer raises ``fence_hold``: a fence write has taken the fence memory's
port from a read of a fence ID, and the read goes at the next edge.

Configuration change
~~~~~~~~~~~~~~~~~~~~

To apply a write of ``CTRL`` or ``CLIENT_MASK``, the core side of the
registers raises ``cfg_hold`` and waits two cycles. It then applies the write
if ``epoch_busy`` is low and refuses it otherwise, and drops ``cfg_hold``.
``engine_enable`` and ``client_enable`` therefore change only with no epoch in
flight, and every unit may treat them as static while any epoch is in flight.

Batch buffer
------------

The intake owns both halves (``ptu_sram_256x128``). A half is filled from
address 0 and handed to the writer whole.

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - Meaning
   * - ``hand_valid``, ``hand_half``, ``hand_count``
     - intake
     - One-cycle pulse: half ``hand_half`` holds ``hand_count`` entries (1 to
       256) at addresses 0 up, and now belongs to the writer.
   * - ``buf_rd_en``, ``buf_rd_half``, ``buf_rd_addr``
     - writer
     - Read of one entry of the half that the writer holds.
   * - ``buf_rd_data``
     - intake
     - The entry, in the cycle after the read, straight from the SRAM. The
       writer registers it.
   * - ``half_done``
     - writer
     - One-cycle pulse in the cycle of the read of the half's last entry. The
       half returns to the intake from the next cycle.

The intake hands a half over when it is full, or when the writer holds no
half and the filling half holds an entry. It may hand the next half in the
same cycle as ``half_done``, so the writer can go on without a gap. The
entry is the command beat as received.

Range list
----------

``ptu_regfile_128x64`` sits in the top level. The intake writes it and the
coalescer reads it. A word is ``{tag[6:0], count_minus_one[15:0],
page[40:0]}``.

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - Meaning
   * - ``rl_we``, ``rl_waddr``, ``rl_wdata``
     - intake
     - Write of one word, at ``rl_wr_ptr[6:0]``.
   * - ``rl_wr_ptr``
     - intake
     - Next word to write, 8 bits, wrapping at 256, advanced in the cycle of
       the write.
   * - ``rl_re``, ``rl_raddr``, ``rl_rdata``
     - coalescer
     - Read of one word, data in the next cycle.
   * - ``rl_rd_ptr``
     - coalescer
     - Oldest word still needed. Words before it are free.

The list is full when ``rl_wr_ptr - rl_rd_ptr`` is 128. On overflow the
intake moves ``rl_wr_ptr`` back to the batch's first word. A read of the
word written in the same cycle returns the old word, but the coalescer reads
an epoch's words only after its fence, long after they were written.

Writes done
-----------

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - Meaning
   * - ``wdone_valid``, ``wdone_ready``
     - writer, coalescer
     - Valid/ready, one transfer per epoch, in epoch order, once the epoch's
       last write has its B response.
   * - ``wdone_tag``, ``wdone_inv_all``, ``wdone_error``
     - writer
     - The epoch, its overflow flag, and whether any of its writes had an
       error response.

The writer keeps the fences' PTE counts in a queue of ``EPOCHS`` entries. An
epoch's writes are done when the count of B responses, modulo 2^16, has
reached its PTE count: the difference, taken as a 16-bit two's-complement
number, is not negative. At most 64 writes are outstanding and a batch buffer
holds 512, so the difference stays far inside the range.

Messages and broadcast
----------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - Meaning
   * - ``msg_valid``, ``msg_ready``, ``msg_data``
     - coalescer, broadcaster
     - Valid/ready, 80-bit messages in the interface format. Each epoch's
       messages are contiguous and end with end-of-epoch.
   * - ``bcast_valid``, ``bcast_tag``, ``bcast_eoe``
     - broadcaster, to scoreboard and registers
     - One-cycle pulse in the cycle a message is taken from the coalescer.
   * - ``ack_taken[c]``
     - scoreboard, to broadcaster
     - One-cycle pulse: one acknowledgment of client ``c`` entered a bank
       update.

``msg_ready`` is high when every enabled client's port queue can take the
message and every enabled client's window has room. With every client
disabled it is high. The window of client ``c`` counts messages taken for
``c`` minus ``ack_taken[c]``, and stays at most 16.

Scoreboard and completion
-------------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - Meaning
   * - ``epoch_complete[s]``
     - scoreboard
     - Slot ``s`` is allocated, closed (its end-of-epoch message was taken),
       and all eight bank done bits are set.
   * - ``epoch_status[4s+3:4s]``
     - scoreboard
     - Bits in the completion's status order: invalidate-all, write error,
       command error, partial.
   * - ``clear_done``
     - scoreboard
     - Every bank has written zeros to every word since the core reset.

The epoch table sets, at ``fence_valid``, the done bit of each bank whose
three clients are all disabled, clears the sent count and closed flag, and
records the flags. It records the write error at the ``wdone`` transfer,
counts ``bcast_valid`` into the sent count and sets closed on ``bcast_eoe``.
A bank sets its done bit for an epoch when, in an update, every enabled
client's count equals the sent count and the epoch is closed. It then writes
zeros to the word (bank clear). ``retire_valid`` frees the slot.

In A2 each client's forwarded count is incremented by a carry-skip
incrementer (``ptu_increment``) of four 4-bit blocks. The propagate signal of
every block is taken straight from the count, and the carry into a block is
one AND of the client's take signal and the propagate signals of the blocks
below it.

Bank word: client ``3b`` in [15:0], ``3b+1`` in [31:16], ``3b+2`` in
[47:32]. Bits [63:48] are masked off and never written.

Latency budget from the last acknowledgment to ``cpl_valid``, one cycle
each: edge register, acknowledgment queue, A0, A1, A2 (done bit written),
completion register. The retirer reads the oldest epoch's fence ID ahead, so
the completion register loads in the cycle after the done bit is set. In the
first and second steppings a burst of fence writes can hold that read back
until the burst ends.

Macros and wrappers
-------------------

.. list-table::
   :header-rows: 1

   * - Wrapper
     - Macro
     - Ports
   * - ``ptu_sram_256x128``
     - ``fakeram_256x128``
     - ``clk``, ``ce``, ``we``, ``addr[7:0]``, ``wdata[127:0]``, ``rdata[127:0]``
   * - ``ptu_sram_64x21``
     - ``fakeram7_64x21``
     - ``clk``, ``ce``, ``we``, ``addr[5:0]``, ``wdata[20:0]``, ``rdata[20:0]``
   * - ``ptu_regfile_128x64``
     - ``fakeregfile_128x64``
     - ``clk``, ``we``, ``waddr[6:0]``, ``wmask[63:0]``, ``wdata[63:0]``, ``re``, ``raddr[6:0]``, ``rdata[63:0]``
   * - ``ptu_regfile_64x64``
     - ``fakeregfile_64x64``
     - as above, with 6-bit addresses
   * - ``ptu_clock_gate``
     - ICG cell
     - ``clk``, ``enable``, ``test_enable``, ``gclk``
   * - ``ptu_sync``
     - two flip-flops
     - ``clk``, ``d``, ``q``
   * - ``ptu_reset_sync``
     - two flip-flops with asynchronous reset
     - ``clk``, ``rst_in_n``, ``test_mode``, ``rst_out_n``

All macros are clocked by ``clk_core``. Reads give the word in the cycle after
the address is taken, and a read of the word written at the same edge returns
the old word. The single-port memories write when ``ce`` and ``we`` are high
and read when ``ce`` is high and ``we`` low. A write cycle also drives the
old word on the output, and the output holds while ``ce`` is low. The register files' write mask bits are active high.

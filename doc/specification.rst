PTU specification
=================

The PTU is the page-table update and TLB shootdown engine of a discrete
GPU's memory-management partition. It takes batches of page-table entries
and address ranges from the command processor, writes the entries to memory
over a 256-bit AXI4 port, sends the ranges as invalidation messages to 24
translation-cache clients (the GPC TLBs and the copy and display engines'
TLBs), and returns each batch's fence once every enabled client has
acknowledged every message of the fence's epoch. The chip has one engine.

The block is ``ptu``, one flat partition in ASAP7, closed at 900 MHz
(1.111 ns) at the SS corner (0.63 V, 100 C). It holds 12 SRAM macros and
about 50,000 cells. The ports, formats and registers are specified in the
PTU interface document, and the signals between the units in the PTU
microarchitecture document. This document gives the plan: units, memories,
throughput and latency, clocking, resets, floorplan, and the sizes and
margins behind them.

Normal operation
----------------

#. You enable the engine with ``CTRL.ENABLE`` after a core reset, once
   ``STATUS`` shows the bank clear done.
#. The command processor sends PTE, range and fence beats on the 128-bit
   command link, one beat per cycle. A PTE beat goes into the filling half
   of the ping-pong batch buffer and a range beat into the range list. A
   fence allocates an epoch slot, writes its fence ID into the fence memory
   and records the number of PTEs taken so far.
#. The PTE writer reads one entry per cycle from the half it holds and
   issues one single-beat 256-bit write per entry. An epoch's writes are done
   when as many B responses have arrived as PTEs were taken before its fence.
#. The range coalescer starts on an epoch only when its writes are done, so
   no client can refetch a stale entry after its invalidation. It merges
   overlapping and abutting ranges and emits 80-bit messages.
#. The broadcaster copies each message into the 24 port queues in one cycle
   and counts it in the epoch table. The end-of-epoch message closes the
   epoch.
#. Each client acknowledges every message in order with its epoch tag. The
   acknowledgment is counted in the client's scoreboard bank.
#. A bank is done with an epoch when each enabled client's count equals the
   epoch's sent count and the epoch is closed. The epoch completes when all
   eight banks are done and it is closed, and the fence retirer returns the
   completions in epoch order.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Memory
     - Main state in flip-flops
   * - Batch intake
     - ``ptu_intake``
     - 2 x ``fakeram_256x128`` (batch buffer)
     - command register and skid buffer, fill pointers, batch counter,
       range list pointers
   * - PTE writer
     - ``ptu_pte_writer``
     - reads the batch buffer
     - AW and W output registers with two-entry skid buffers, fence queue,
       outstanding and B counters
   * - Range list
     - ``ptu_regfile_128x64``
     - 1 x ``fakeregfile_128x64``
     - none
   * - Range coalescer
     - ``ptu_coalescer``
     - reads the range list
     - open range, comparators
   * - Broadcaster
     - ``ptu_broadcaster``, 24 x ``ptu_port_queue``
     - none
     - broadcast register, windows, two-entry port queues, credit counters
   * - Acknowledgment scoreboard
     - ``ptu_scoreboard``, 8 x ``ptu_ack_bank``, 24 x ``ptu_ack_queue``,
       ``ptu_epoch_table``
     - 8 x ``fakeregfile_64x64``
     - edge registers, acknowledgment queues, update pipelines, epoch table
   * - Fence retirer
     - ``ptu_fence_retirer``
     - 1 x ``fakeram7_64x21``
     - prefetched fence ID, completion register
   * - Configuration
     - ``ptu_apb_regs``
     - none
     - APB side of the crossing, and every register in the core domain

SRAMs, clock gates and synchronizers sit behind wrappers (``ptu_sram_*``,
``ptu_regfile_*``, ``ptu_clock_gate``, ``ptu_sync``, ``ptu_reset_sync``).
The kit's Verilog models of the macros OR a write into the old word, and
those of the register files have the wrong ports, so the project models each
of the four macro types itself (tb/macros), with the LEF's pins, plain
writes, and the old word returned by a read at the edge of a write to the
same word.

The range list is the kit's 1R1W register file, because a single-port list
would spend two accesses on every range and cap broadcasts at one every two
cycles.

Throughput and flow control
---------------------------

The targets are one PTE write and one broadcast invalidation per cycle, and
one update per bank per cycle.

.. list-table::
   :header-rows: 1

   * - Resource
     - Size
     - Reason
   * - Batch buffer
     - 2 halves of 256 entries
     - A half is handed to the writer when it is full, or when the writer
       holds none. The handover costs at most one cycle in 256 writes, so
       the writer sustains 255/256 of the link.
   * - Outstanding writes
     - 64
     - One write per cycle is sustained while each B response follows the
       transfer of its write's AW and W by at most 59 cycles.
   * - Range list
     - 128 words
     - The largest batch that is coalesced normally. A 129th range marks
       the epoch invalidate-all.
   * - Port queue
     - 2 entries and an output register per client
     - The queue's ready is registered and one message is in flight in the
       broadcast register, so a queue stays ready only while it can take
       that message too.
   * - Credits
     - at most 16 per client
     - A client with 8 receive buffers that frees each within a few cycles
       keeps its queue draining at one message per cycle.
   * - Window
     - 16 messages per client
     - The round trip from the broadcast register to the bank taking the
       acknowledgment is about 7 cycles plus the client's own latency, so 16
       sustains one message per cycle for a client latency up to 9 cycles.
   * - Acknowledgment queue
     - 16 runs per client
     - A run is an epoch tag with a count of consecutive acknowledgments. The
       window bounds the acknowledgments in a queue at 16, so it never
       overflows.
   * - Epochs in flight
     - 32 (``EPOCHS``)
     - The sizing rule below, from the first synthesis.

The 128-bit command link carries one beat per cycle, and each range beat
gives at most one message, so the link sets the combined rate of PTEs and
ranges. A steady mix reaches about half of each target, and the
workload that measures them has two phases, each figure taken over its own
phase: PTEs with rare fences, then non-merging ranges with about 110 per
fence. An epoch boundary costs the coalescer at most one cycle, so 110
ranges per fence keep the broadcast rate above 0.99.

Each bank takes one update per cycle through three stages.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - A0
     - choose the oldest epoch among the three queue heads and merge every
       head of that epoch into one update, with one increment per client;
       present the read address
   * - A1
     - SRAM read, read data registered; read the epoch's sent count and
       closed flag
   * - A2
     - forward from the write of the previous cycle and from the write two
       cycles earlier, which the A1 read missed; three 16-bit adds; compare
       with the sent count; write back, or write zeros when the bank is done
       (bank clear)

An epoch has at most 128 messages, so the 16-bit counts that the
requirements fix never pass 128. The compare uses the count before the add
against the sent count less one, so the add and the compare run side by side
in the one-cycle loop.

Latency
-------

From the last acknowledgment at a client port to the completion port, each
step takes one cycle: the edge register, the acknowledgment queue, A0, A1,
A2 (done bit set), and the completion register. The completion register is
loaded from a fence ID that the retirer has read ahead for the oldest epoch.
That is 6 cycles, within the bound of 8. The bench measures the worst case it
sees (``ack_to_completion_cycles``).

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk_core``
     - 1.111 ns (func), 10 ns (shift)
     - everything but the APB side of the configuration
   * - ``clk_apb``
     - 10 ns, asynchronous to ``clk_core``
     - APB side of the configuration crossing

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Input and output delay
     - Left inside the block
   * - Clients (``tlbn_*``, ``tlbs_*``)
     - north, south
     - 722 ps (65%)
     - 356 ps, less setup
   * - Command and completion links
     - west
     - 500 ps
     - 578 ps, less setup
   * - AXI4 write
     - west
     - 555 ps
     - 523 ps, less setup
   * - APB
     - east
     - 4 ns of 10 ns
     - 6 ns

The inside share is the period less the port delay and the 33 ps setup
uncertainty. Every data and valid input is registered at the edge and every
output comes from a flip-flop, so the client paths see one wire and a buffer
or two. The ready inputs of the links on which the engine sends
(``cpl_ready``, ``axi_awready``, ``axi_wready``) drive their output
register's load enable directly, because a registered ready would let a held
transfer be taken twice. These fan out to about 300 flip-flops within the
inside share.

Both clocks enter on the west edge, and each has a tree of its own, built
by OpenROAD's tree builder from RVT buffers with clock wires estimated on M5.
The 21 SRAM clock pins are kept off the builder and each SRAM gets its own
buffer on the net that feeds the nearest leaf of the ungated register tree,
so the SRAMs are clocked with the flops around them. The builder clocks the
152 gated branches early, so one BUFx4 at a time is put ahead of each early
clock gate until its flops arrive within 8 ps of the mean of the ungated
flops. The port registers must arrive within 5% of the period (55.5 ps) of
their mean, and the project's own script measures that at each corner,
since the sign-off figures count one level's registers only.

Each domain has an active-low reset that asserts asynchronously and is
released through a ``ptu_reset_sync`` of two stages. Logic flip-flops use
synchronous reset, because ASAP7's scan flip-flops have none. The handshake
outputs of each domain are gated by its synchronized reset, which asserts
without a clock, so that no port offers or takes a transfer while the logic
behind it is in reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Derivation
   * - ``rst_core_n``
     - 16 ``clk_core`` cycles
     - Two synchronizer stages and the reset pipeline of the units need
       under 8 edges. The rest covers the link partners, which are reset
       with it.
   * - ``rst_apb_n``
     - 4 ``clk_apb`` cycles
     - Two synchronizer stages and one edge to clear the APB side of the
       crossing.

Configuration and status cross between the domains by a four-phase request
and acknowledge handshake through two-stage synchronizers, with the data
held stable under it. Every register lives in the core domain and is reset by
the core reset alone, so there is one copy of the client mask and engine
enable. An APB reset alone only abandons a pending access.

The modes are ``func`` and ``shift``. Full scan uses 16 chains, each within
one clock domain, with ``scan_en`` and ``test_mode`` on the west edge. Clock
gates are ICG cells in ``ptu_clock_gate``, with their test enable on
``scan_en``. In ``test_mode`` the reset synchronizers are bypassed by the
reset ports. The chains are stitched by location after placement, so that
``scan_in[15]`` to ``scan_out[15]`` carries the 74 flops of ``clk_apb`` and
the other 15 chains carry 1,064 or 1,065 flops of ``clk_core`` each. No chain
ends on the first stage of a synchronizer. Every stage inverts, because the
kit's scan flop has an inverted output only.

Client enable
-------------

A disabled client is skipped by the broadcast, its acknowledgments are
ignored, and its credit count and window are held at zero. When an epoch
opens, the epoch table sets the done bit of every bank whose three clients
are all disabled. An epoch completes only when it is also closed, so with
every client disabled it still waits for its writes and for its messages to
pass the broadcaster. You enable a client while it is held in reset and then
release it, and it grants its credits afresh. The mask and the enable change
only in a cycle in which no epoch is in flight, and fence allocation is held
off in that cycle.

Sizing
------

The sizing parameter is ``EPOCHS``, the epochs and fences in flight. The
epoch table and the eight sent-count read ports grow with it. Above 64 the
banks would become ``fakeregfile_128x64`` and the fence memory would need a
second ``fakeram7_64x21``, which makes 13 macros against the specified 12
and a middle stack too tall for the outline, so the 12 macros cap ``EPOCHS``
at 64. An epoch's slot is its tag modulo ``EPOCHS``, so ``EPOCHS`` is 32 or 64.

The first synthesis counted cells at ``EPOCHS`` = 64, with the rule that
above 50,000 cells ``EPOCHS`` is lowered toward 32 to come nearest to that
size, and below it ``EPOCHS`` stays at 64. The count was 94,819 cells
(82,923 without buffers and ties, 17,614 flip-flops), and 78,718 at 32
(69,813 without buffers and ties, 16,051 flip-flops), so ``EPOCHS`` is 32.
The block is about 1.6 times the planned 50,000 cells, within the
specification's ceiling of 100,000. Only the per-epoch state scales with
``EPOCHS``. The 24 acknowledgment queues, the 24 port queues and the eight
bank pipelines, whose sizes the plan fixes, hold about 54,000 cells at
either value, so no value of ``EPOCHS`` comes near 50,000 and no logic was
added or removed to reach a size. The record of that synthesis (runs/,
Synthesis 001) gives the breakdown by unit.

Floorplan
---------

The core is sized from the synthesized netlist at 50% starting utilization
and an aspect of 1.6:1. At ``EPOCHS`` = 32 the cells take 10,366 um2 and the
twelve macros 5,024 um2 with their rounding to the row grid, so the core
needs (10,366 + 5,024) / 0.5 = 30,780 um2, which gives a width of
sqrt(30,780 x 1.6) = 221.9 um and a height of 138.7 um, 138.8 um on the
row grid. The middle stack of two bands, two bank rows of 28 um and the
channel fits in that height with a channel of 36.8 um.

The die adds a 1.08 um margin (four rows) on every side for the pins and the
power grid's edge. The outline is frozen with the RTL:

.. list-table::
   :header-rows: 1

   * - Outline
     - Width (um)
     - Height (um)
     - Area (um2)
   * - Core, from (1.08, 1.08)
     - 221.940
     - 138.780
     - 30,801
   * - Die, from (0, 0)
     - 224.100
     - 140.940
     - 31,585

The floorplan stage places exactly this outline, whatever the netlist's
area, and the floorplan check fails on any other.

x runs east and y north.

- West region: batch buffer A sits flush on the west core edge, mirrored so
  that its pins face east, and batch buffer B stands about 23 um further
  east with its pins facing west. The intake and PTE writer fill the channel
  between them. The macros block M1 to M4, so west pins inside A's span are
  on M6, the one horizontal layer that crosses it, and the others on M4.
- North and south bands, about 23 um deep along the full width, hold the 12
  port queues of each edge in client order, each behind its own pins.
  Global placement puts them there, and the placement stage fails if less
  than 60% of a queue's cells lie in its band. The queues are not fenced,
  because the legalizer packs a fenced group against the fence's edges.
  The 16 rows along each of these core edges are held partly free during
  global placement for the port buffers and the hold cells added later.
- Middle region: the eight banks stand in two rows of four, banks 0 to 3 in
  the north row, with a channel of at least 15 um between the rows. Bank
  pins are on the left edge, so neighbours are placed R0 and MY in pairs
  facing their update logic. The broadcast register, windows and epoch table
  sit in the channel near x = 105, the centre of the client span, with the
  range list and coalescer west of them and the fence memory and retirer
  beside the epoch table.
- East band: the APB registers and their synchronizers.

Signals route on M1 to M7. M8 and M9 carry the power grid, whose pins are on
M9, and the grid pitch puts a strap across every macro, whose supply stripes
run on M4. The supply enters at the block pins on the M9 straps (1.6 um wide
on a 21.6 um pitch), and the IR analysis feeds each net there. The flat
block takes the whole 3% static IR-drop limit, of which Sign-off 003 used
2.88%, so every cell added in closure must be weighed against it.

RTL freeze
----------

The RTL is frozen. The runs to the first routed database called for no
RTL change, the netlist checks on the globally routed database (equiv, rtl,
structure, crossings, gatesim) passed, and the RTL files are unchanged since
commit f681cbe. From here on an RTL change needs a reason from a report, a
review or a failing test, given in its commit message, and the outline above
stays as it is.

The count increment of each acknowledgment bank was changed after the
freeze, to a carry-skip incrementer, because the setup paths into the bank
SRAMs' write data ran through a six-stage ripple (Global route 004, ECO 001).
Its behaviour is unchanged, which a proof of the old and new bank shows.

Steppings
---------

The block ships in three steppings, each built from the same checkout. The
second stepping is an ECO on the routed database of the first, and keeps its
macros, ports, pins, outline, clock tree and the placement of every existing
cell. The third changes the RTL and is laid out anew from it, with the same
floorplan, flow and outline and the second stepping's limits.

.. list-table::
   :header-rows: 1

   * - Stepping
     - Revision
     - Change
     - Limits
   * - first
     - ``ptu``
     - none
     - hold uncertainty 5 ps, transition 120 ps
   * - second
     - ``ptu_eco``
     - hold and transition repair on the first stepping's final database,
       with no RTL change
     - hold uncertainty 10 ps, transition 90 ps
   * - third
     - ``ptu_eco2``
     - the ``ERR_FENCE`` register (PTU interface, APB registers), and the
       two mends below, laid out anew
     - as the second stepping

The third stepping's RTL, bench and reference-model changes are patches in
eco/. The released rtl/, tb/ and model/ stay as they are, and make applies
the patches to a copy in the build folder, from which the bench, coverage,
mutants and the synthesis that the layout starts from run.

The first and second steppings have two faults that the third mends:

.. list-table::
   :header-rows: 1

   * - Fault in the first and second steppings
     - Mend in the third stepping
   * - While fences are allocated back to back, the fence retirer cannot
       read the next epoch's fence ID through the fence memory's single
       port, so the oldest epoch's completion waits for the end of the
       burst (19 cycles after its last acknowledgment behind a burst of 26
       fences).
     - A read that a fence write holds back holds the next fence
       allocation for one cycle. While fence IDs are to be read, fences
       are allocated at most one every two cycles, otherwise back to back.
   * - ``rst_apb_n`` asserts without a clock and was part of the load
       enable of the APB hold registers. Asserted within the setup and hold
       window of the edge that captures an access, it could let the core
       carry out the previous access again, or new data at an old address.
     - The hold registers load under a copy of the APB reset taken through
       one more ``clk_apb`` flop, so every hold flop sees the reset at the
       same edge.

Scan in the third stepping is stitched as in the first, in 15 chains of
1,066 or 1,067 ``clk_core`` flops and one of 76 ``clk_apb`` flops.

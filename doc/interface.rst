PTU interface
=============

The PTU is the page-table update and TLB shootdown engine of the GPU's
memory-management partition. The command processor sends it batches of
page-table entries (PTEs) and address ranges, each batch closed by a fence.
The engine writes the PTEs to memory over AXI4, sends the ranges as
invalidation messages to 24 translation-cache clients, and returns the fence
on the completion link once every enabled client has acknowledged every
message of the fence's epoch. This document gives what is seen at the ports
and registers, fully enough to verify the block from it.

All timing is in cycles of ``clk_core`` unless another clock is named. A
transfer on a valid/ready link takes place on a rising edge at which both are
high. Every output is driven from a flip-flop.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 64

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk_core``
     - in
     - 1
     - Core clock, 900 MHz.
   * - ``clk_apb``
     - in
     - 1
     - APB clock, 100 MHz, asynchronous to ``clk_core``.
   * - ``rst_core_n``
     - in
     - 1
     - Core reset, active low. Asserts asynchronously, released through a synchronizer.
   * - ``rst_apb_n``
     - in
     - 1
     - APB reset, active low. Asserts asynchronously, released through a synchronizer.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable. Low in functional mode.
   * - ``test_mode``
     - in
     - 1
     - Test mode. Bypasses the reset synchronizers. Low in functional mode.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - Scan chains. Chains are stitched in the layout, so the RTL drives ``scan_out`` low.
   * - ``cmd_valid``, ``cmd_ready``, ``cmd_data``
     - in, out, in
     - 1, 1, 128
     - Command link.
   * - ``cpl_valid``, ``cpl_ready``, ``cpl_data``
     - out, in, out
     - 1, 1, 32
     - Completion link.
   * - ``axi_aw*``, ``axi_w*``, ``axi_b*``
     - 
     - 
     - AXI4 write channels (``axi_awaddr`` 52 bits, ``axi_wdata`` 256 bits, ``axi_wstrb`` 32 bits, ``axi_bresp`` 2 bits).
   * - ``apb_*``
     - 
     - 
     - APB slave (``apb_paddr`` 12 bits, ``apb_pwdata`` and ``apb_prdata`` 32 bits).
   * - ``tlbn_*``
     - 
     - 
     - Clients 0 to 11, north edge.
   * - ``tlbs_*``
     - 
     - 
     - Clients 12 to 23, south edge.

Client ``c`` uses lane ``k = c mod 12`` of its edge's buses:
``inv_valid[k]``, ``inv_data[80k+79:80k]``, ``inv_credit[k]``,
``ack_valid[k]`` and ``ack_epoch[7k+6:7k]``.

Command link
------------

Each beat on ``cmd_data`` has a kind in bits [127:126] and a batch tag in
bits [119:113]. Bits that the table marks reserved must be zero.

.. list-table::
   :header-rows: 1

   * - Kind
     - [127:126]
     - Fields
     - Reserved
   * - PTE
     - ``00``
     - [63:0] PTE value, [112:64] physical address bits 51 to 3
     - [125:120]
   * - Range
     - ``01``
     - [40:0] first virtual page number, [56:41] page count minus one
     - [125:120], [112:57]
   * - Fence
     - ``10``
     - [20:0] fence ID
     - [125:120], [112:21]
   * - Invalid
     - ``11``
     - none
     - all

A batch is the sequence of PTE and range beats up to and including its fence.
The command processor numbers batches from 0 after each core reset and puts
the batch number modulo 128 in every beat of the batch as its batch tag. This
tag is also the batch's epoch tag, which the messages, acknowledgments and
completion carry.

A beat whose tag differs from the expected batch number, whose reserved bits
are not zero, or whose kind is invalid is a command error. The beat is still
accepted. A PTE or range beat with a wrong tag or non-zero reserved bits is
processed as if the bits were right, and an invalid beat is dropped. The
batch's completion carries the command-error status bit, and
``ERR_STATUS.CMD`` is set.

``cmd_ready`` is low while ``rst_core_n`` is asserted and until its
synchronized release, during the bank clear that follows (at most 80 cycles
after the release), while ``CTRL.ENABLE`` is 0, and when the beat cannot be
taken: the PTE writer holds both batch-buffer halves (PTE), the range list
holds 128 words of earlier batches (range), or 32 epochs are in flight
(fence). From the third stepping a fence also waits one cycle whenever a
fence write has held back the read of an earlier epoch's fence ID, so fences
are taken at most one every two cycles while such reads are due.
``rst_apb_n`` does not affect ``cmd_ready``. After the core carries out a
write that clears ``CTRL.ENABLE``, no beat is taken after the third core
edge, so none is taken once the write completes. ``cmd_ready`` is
registered, so a beat offered while it is low is not taken, and the intake
holds up to three beats that arrived before ``cmd_ready`` fell. A fence can
therefore be taken while 32 epochs are in flight and wait in the intake for a
free slot. Beats are taken in order, and the kinds never overtake one
another. A batch's 129th range is taken, as the overflow below describes.

Range list overflow
~~~~~~~~~~~~~~~~~~~

A batch may hold at most 128 ranges. When its 129th range arrives, the engine
drops all of the batch's ranges, including later ones, and marks the epoch
invalidate-all. The epoch then sends exactly one message, with the
invalidate-all and end-of-epoch bits set, and its completion carries the
invalidate-all status bit. ``ERR_STATUS.OVERFLOW`` is set.

PTE writes
----------

Each PTE beat becomes one AXI4 write of one beat. The channels are issued in
the order the PTEs were accepted.

.. list-table::
   :header-rows: 1

   * - Field
     - Value
   * - ``axi_awaddr``
     - physical address bits 51 to 5, with bits [4:0] zero
   * - ``axi_wstrb``
     - ``8'hFF`` shifted left by 8 times address bits [4:3]
   * - ``axi_wdata``
     - the PTE value in all four 64-bit lanes
   * - AWLEN, AWSIZE, AWBURST, WLAST, AWID
     - 0, 5 (32 bytes), INCR, 1, 0; these are not ports
   * - AWCACHE, AWPROT, AWLOCK, AWQOS
     - 0; not ports

The engine keeps at most 64 writes without a B response. ``axi_awvalid`` and
``axi_wvalid`` are independent, and the slave may take either first. As AXI4
requires, a valid stays high with its payload unchanged until it is taken. The
slave must return B responses in write order (one ID). A response with
``axi_bresp`` other than OKAY is a write error: the epoch whose PTE it
answers completes with the write-error status bit, ``ERR_STATUS.WRITE`` is
set, and the engine goes on. An epoch's PTEs are those accepted after the
previous fence and before its own.

Invalidation messages
---------------------

No range of an epoch is sent before every PTE write accepted before its fence
has its B response, so a client cannot refetch a stale entry after its
invalidation.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [40:0]
     - first virtual page number
   * - [64:41]
     - page count minus one
   * - [71:65]
     - epoch tag
   * - [72]
     - end of epoch, set in the epoch's last message
   * - [73]
     - invalidate all (page fields zero)
   * - [74]
     - marker: the epoch has no range, page fields zero
   * - [79:75]
     - message number within the epoch, modulo 32, from 0

The coalescer reads an epoch's ranges in command order and keeps one open
range. A range that overlaps or abuts the open range is merged into it.
Otherwise the open range is sent and the new range becomes the open range.
An epoch has at most 128 ranges of at most 2^16 pages, so a merged range
spans at most 2^23 pages and always fits the message's count field. A
range that runs past page 2^41 - 1 is not wrapped: it merges and is sent as
if the page numbers went on, so the message carries its first page and
count unchanged. Ranges are compared with the open
range only. An epoch without ranges sends one marker message.

Every message is sent to every enabled client, in the same order at every
client.

Client protocol
---------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Rule
   * - ``inv_valid``, ``inv_data``
     - One message in each cycle in which ``inv_valid`` is high. The engine
       sends only while it holds a credit for the client, and uses one credit
       per message.
   * - ``inv_credit``
     - A one-cycle pulse returns one credit. The engine's count starts at 0
       after a core reset. A client grants at most 16 credits in all.
   * - ``ack_valid``, ``ack_epoch``
     - A one-cycle pulse acknowledges one message, carrying the message's
       epoch tag. Acknowledgments follow the order in which the messages
       arrived. At most one acknowledgment per cycle per client.

Every cycle in which ``inv_credit`` or ``ack_valid`` is high counts once, so
pulses may follow one another in consecutive cycles.

Clients are reset with ``rst_core_n``. The first credit or acknowledgment
pulse may be sampled at the fourth rising edge of ``clk_core`` after
``rst_core_n`` rises. The engine
keeps at most 16 messages per client whose acknowledgments it has not yet
counted, and at most two messages per client waiting for credits.

Completion link
---------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [20:0]
     - fence ID
   * - [27:21]
     - epoch tag
   * - [28]
     - invalidate all: the batch's ranges overflowed the range list
   * - [29]
     - write error: some write of the epoch had an error response
   * - [30]
     - command error in the batch
   * - [31]
     - partial: ``CLIENT_MASK`` was not all ones when the fence left the
       intake

Completions are returned in fence order. An epoch completes when every write
of its batch has its B response, all of its messages have been sent and its
last message carries the end-of-epoch bit, and every enabled client has
acknowledged every one of its messages. With every client disabled, the
epoch still completes only after its writes and after its messages have
passed the broadcaster. ``cpl_valid`` stays high with ``cpl_data`` unchanged
until ``cpl_ready``.

Without contention, ``cpl_valid`` rises at most 8 cycles after the rising
edge at which the last acknowledgment of the epoch is seen at its client
port, given that the epoch is the oldest in flight. The only contention is
an older epoch still in flight (or its completion not yet taken). No other
traffic, fences included, delays the completion. In the first two
steppings a burst of back-to-back fences does (PTU specification,
Steppings).

A fence belongs to the mask in force when it leaves the intake, for its
recipients and its partial bit alike. A fence taken at the port but still
held in the intake (behind a PTE beat that waits for a batch-buffer half)
when a mask write is applied therefore belongs to the new mask.

APB registers
-------------

Every APB access is carried to the core domain and answered there, so
``apb_pready`` stays low for several APB cycles. Registers are 32 bits wide
and word aligned. An access with ``apb_paddr[1:0]`` not zero, to an address
not in the table, or a write to a register marked RO alone completes with
``apb_pslverr`` high and changes nothing. The core carries out an access at
the first core edge at which it sees the request through its synchronizer,
so two accesses started at the same point of the two clocks' phases are
carried out the same number of core cycles after their start.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x000
     - ``CTRL``
     - RW
     - 0
     - [0] ENABLE: the command link takes beats.
   * - 0x004
     - ``CLIENT_MASK``
     - RW
     - 0x00FF_FFFF
     - [23:0] one bit per client, 1 enabled.
   * - 0x008
     - ``STATUS``
     - RO
     - 0
     - [6:0] epochs in flight, [8] bank clear done.
   * - 0x00C
     - ``ERR_STATUS``
     - W1C
     - 0
     - [0] WRITE, [1] CMD, [2] OVERFLOW, sticky. WRITE is set at the core
       edge after an error B response, CMD and OVERFLOW before the batch's
       completion is offered.
   * - 0x010
     - ``PTE_COUNT``
     - RO
     - 0
     - PTE writes with a B response, modulo 2^32.
   * - 0x014
     - ``INV_COUNT``
     - RO
     - 0
     - messages that the broadcaster takes, with every client disabled
       too, modulo 2^32.
   * - 0x018
     - ``CPL_COUNT``
     - RO
     - 0
     - completions returned, modulo 2^32.
   * - 0x01C
     - ``ERR_FENCE``
     - RO, [31] W1C
     - 0
     - [20:0] fence ID and [27:21] epoch tag of the first completion
       transferred with its write-error bit set since VALID was last
       cleared, [31] VALID. Third stepping on.

Unused bits read as 0. Every register lives in the core domain and is reset
by the core reset alone, so APB reads always show the values in use. The
core reset clears ``ERR_FENCE`` VALID, and its fields then read 0.

``ERR_FENCE`` is present from the third stepping (``ptu_eco2``) on. In the
first and second steppings 0x01C is not in the table, so an access to it
completes with ``apb_pslverr`` high.

First failed fence
~~~~~~~~~~~~~~~~~~

``ERR_FENCE`` tells software which fence failed first when several are in
flight. ``ERR_STATUS.WRITE`` is set at the core edge after the error B
response, and
``ERR_FENCE`` only when the epoch's completion is taken, so for a while
``ERR_STATUS.WRITE`` can be 1 with ``ERR_FENCE`` VALID still 0. It captures the fence ID and epoch tag (``cpl_data[27:0]``) on a
completion transfer (``cpl_valid`` and ``cpl_ready`` high) whose write-error
bit (``cpl_data[29]``) is set, if VALID is 0 at that edge or a clear is
carried out at it, and sets VALID.
While VALID is 1, later error completions change nothing. The other status
bits of the completion play no part. While VALID is 0, the whole register
reads 0.

A write to ``ERR_FENCE`` with bit 31 set clears VALID. Every other write
data bit is ignored, and a write with bit 31 clear changes nothing. Both
complete without ``apb_pslverr``. The clear takes effect at the core edge at
which the access is carried out, and the write then completes as any other.
A read returns the register as it stood before the core edge at which the
read is carried out, so an error completion taken at that same edge is not
yet seen.

The core reset clears VALID. The APB reset does not touch the register.

A write to ``CTRL`` or ``CLIENT_MASK`` is applied only in a cycle in which no
epoch is in flight. The core holds off fence allocation in that cycle, so a
fence arriving with the write is taken in a later cycle and belongs to the new
setting. When an epoch is in flight, the write is refused: nothing changes and
the access completes with ``apb_pslverr`` high. Software therefore changes
the mask only while the engine is idle.

Disabled clients
~~~~~~~~~~~~~~~~

A disabled client gets no messages and its acknowledgments are ignored. Its
credit count is held at zero and its credit pulses are ignored. To enable a
client again, software enables it while the client is held in reset and then
releases the client, which grants its credits afresh. When a fence is taken,
a scoreboard bank whose three clients are all disabled counts as done for
that epoch.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_core_n``
     - 16 ``clk_core`` cycles
     - Clears every batch, epoch, credit, window and outstanding write, and
       every register. ``CTRL.ENABLE`` returns to 0 and ``CLIENT_MASK`` to all
       ones. The command processor, the AXI slave and the clients are reset
       with it. After the release the banks are cleared, and ``cmd_ready``
       stays low until software sets ``CTRL.ENABLE``.
   * - ``rst_apb_n``
     - 4 ``clk_apb`` cycles
     - Clears the APB side of the crossing. An access in progress is
       abandoned, and a write in it may or may not take effect. Core
       registers and traffic are not affected.

While a domain's reset is asserted, its handshake outputs (``cmd_ready``,
``cpl_valid``, ``axi_awvalid``, ``axi_wvalid``, ``axi_bready``,
``tlbn_inv_valid``, ``tlbs_inv_valid`` in the core domain, ``apb_pready`` in
the APB domain) are low, from the moment the reset asserts and without a
clock edge. An APB access in the first APB cycle after ``rst_apb_n`` is
released is answered normally, and so is one made during a core reset once
the core is out of reset.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two clients of one bank acknowledge one epoch in the same cycle
     - Both are counted. The bank merges them into one update.
   * - Clients of different banks acknowledge in the same cycle
     - Each bank counts its own clients. No order between banks.
   * - A mask or enable write arrives with a fence
     - The write is applied first when no epoch is in flight, and the fence
       belongs to the new setting. Otherwise the write is refused.
   * - A batch's 129th range
     - Range list overflow, above.
   * - Error B response
     - Write-error status on that epoch only. Writes of later epochs are not
       affected.
   * - Core reset with APB access pending
     - An access that the core has not yet carried out is answered after
       the reset, with the reset values, and a write in it is applied to
       the reset registers. An access that the core has carried out but the
       APB side has not yet answered either completes with its answer from
       before the reset (a write in it then cleared by the reset) or is
       carried out again after the reset.
   * - An ``ERR_STATUS`` bit is set at the core edge at which its W1C clear
       is carried out
     - The bit stays 1.
   * - APB reset with an access pending
     - The access is abandoned, above.
   * - Write of 1 to ``ERR_FENCE`` bit 31 at the edge at which an error
       completion is taken (third stepping on)
     - The capture wins. VALID stays 1, and the fields hold the new
       completion's fence ID and epoch tag.
   * - Error completion while ``ERR_FENCE`` VALID is 1
     - Not captured. The register keeps the first failed fence.
   * - Read of ``ERR_FENCE`` at the edge at which an error completion is
       taken
     - The read returns the value from before that edge.
   * - Core reset with ``ERR_FENCE`` VALID set
     - VALID is cleared. An error completion after the reset is captured
       afresh.

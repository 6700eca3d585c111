Design review
=============

The plan was reviewed against the requirements before design work began, by
working concrete cases through it. DR-1 to DR-11 come from the first review
of the plan, and DR-12 to DR-15 from a second reading of the plan and the
requirements. DR-16 to DR-19 come from a review of the floorplan change that
replaced the port-queue fences by a band check (Placement 005), by a
reviewer who had only the requirements, the plan and the change. DR-20 to
DR-26 come from a review of the third stepping's change (``ERR_FENCE``) in
the same way, given the requirements, the plan, the interface text, the RTL
patch and the draft edit list, in which one SS timing session was run on
the second stepping's database. Nothing was run for the earlier reviews. Each finding below is a
case that fails on the plan as first written. The last column names the
testbench run (``+test=NAME``) or flow run that shows the fix, and its
outcome on the current design. Bench outcomes are from the signoff run of
the commit that the README names.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by, outcome
   * - DR-1
     - Batches of 257 PTEs. A fence hands over a half with one entry while
       the other half still drains, so the intake stalls and the writer
       idles, and 257 writes take 513 cycles.
     - high
     - A half is handed over only when full, or when the writer holds none.
       A half can hold several batches, and each fence records its position
       as a PTE count.
     - ``batch_sizes``: passes, 0.997 writes per cycle for 255, 256, 257
       and 300 PTEs (0.506 for 1, which the fence beat bounds)
   * - DR-2
     - Range-only batches with a single-port range list need a write and a
       read per range, so broadcasts top out at 0.5 per cycle.
     - high
     - The range list is the 1R1W register file ``fakeregfile_128x64``.
     - ``ranges`` and the range phase of ``workload``: pass, 0.991
       invalidations per cycle
   * - DR-3
     - ``cpl_ready`` (or an AXI ready) high in two cycles in a row. A
       registered ready reaches the output register a cycle late, so a held
       transfer is sent twice, and a doubled B response makes the next
       epoch's writes look done.
     - medium
     - The ready inputs of sending links drive their output register's load
       enable directly.
     - ``readies``: passes, each write and completion exactly once
   * - DR-4
     - A mask disables all three clients of one bank, whose done bit then
       never sets, so every fence hangs. A client re-enabled with fresh
       credits doubles its count.
     - high
     - At epoch open the epoch table sets the done bit of every bank whose
       clients are all disabled. A disabled client's credits and window are
       held at zero.
     - ``mask``: passes
   * - DR-5
     - A mask write checks an idle status that is 9 to 18 core cycles old in
       the APB domain and lands in the middle of a new epoch, so a newly
       enabled client misses messages and its bank never completes.
     - high
     - The core makes the check and the update, holding off fence allocation
       while it does. A refused write ends with ``apb_pslverr``.
     - ``config``: passes
   * - DR-6
     - A core reset alone with AW taken and W pending. The slave pairs a new
       W with the old AW, old B responses hit a cleared counter, and clients
       acknowledge into a cleared window. A synchronously reset output can
       still complete a transfer in the cycle the reset asserts.
     - high
     - ``rst_core_n`` also resets the link partners, clients start four
       cycles after the release, and each domain's handshake outputs are
       forced low by its asynchronously asserted reset.
     - ``core_reset``, ``apb_reset``: pass
   * - DR-7
     - The kit's models of ``fakeram_256x128`` and ``fakeram7_64x21`` OR a
       write into the old word, and the register files' models have the
       wrong ports, so a refilled half or reused fence slot returns ORed
       data while short tests pass.
     - medium
     - The project models each macro type from its LEF pins, with plain
       writes and a stated read-during-write result.
     - ``reuse``: passes, every half refilled and more than 128 fences
   * - DR-8
     - ``EPOCHS`` above 64 needs 128-deep banks and a second fence memory,
       which makes 13 macros and a middle stack taller than the core.
     - medium
     - The 12 macros cap ``EPOCHS`` at 64. The first synthesis counts cells
       at 64 and the planned size is corrected if it is below 50,000.
     - first synthesis (runs/, Synthesis 001): 94,819 cells at 64 and
       78,718 at 32, so ``EPOCHS`` is 32 and the planned size is corrected
   * - DR-9
     - West pins in front of batch buffer A cannot cross it on M5 or M7,
       which are vertical, and the stock M4 pin layer lies on its blockage.
     - medium
     - Pins inside A's span are on M6, the rest on M4.
     - floorplan check in CI
   * - DR-10
     - About 870 SRAM inputs need hold repair, and a delay cell driving a
       5 fF SRAM pin at SS gives 99 to 122 ps of slew, so the ECO's 90 ps
       limit would spend much of its 4% allowance.
     - medium
     - Hold chains end in a BUFx2 or larger at each SRAM pin, and the base
       repair aims at 90 ps.
     - hold repair (``flow/hold_fix.tcl``) ends every chain at an SRAM pin
       in a BUFx2. The chains cost setup: Global route 003 misses by 88 ps
       at a bank's write-data pin behind a chain of 206 ps at SS (runs/,
       Global route 001 to 003).
   * - DR-11
     - Floorplan figures in the plan were wrong: the broadcast register far
       from the centre of the client span, bands overlapping the batch
       buffers, bank pins said to face north and south, and a south bus
       indexed past bit 959.
     - low
     - Register near x = 105, 23 um bands, banks in R0 and MY pairs, lanes
       indexed by client number modulo 12.
     - floorplan check in CI and the placed picture
   * - DR-12
     - Every client disabled, as while the first page tables are built. All
       eight done bits set when the epoch opens, so the completion leaves
       while PTEs are still unwritten, and acknowledgments of a later
       enable land on a free or reused slot.
     - high
     - An epoch completes only when it is also closed, and the broadcaster
       takes and closes every message even when it skips every client.
     - ``mask``: passes, mask 0 with 200 PTEs and a fence
   * - DR-13
     - A client disabled, reset and enabled again grants its credits while
       still disabled. Holding the count at zero loses them and stalls every
       broadcast, while clearing it once at the disable keeps credits
       returned after that and overcounts its buffers.
     - high
     - A disabled client's count is held at zero and its credits are
       ignored. Software enables a client while it is held in reset and
       then releases it, and the mask resets to all enabled.
     - ``mask``: passes
   * - DR-14
     - With a copy of the mask in each domain, a core reset alone restores
       the core copy while the APB register still shows the client disabled,
       and an APB reset alone shows it enabled while the core still skips
       it.
     - high
     - The mask and the engine enable exist only in the core domain, reset
       by the core reset alone, which also disables the engine. APB reads
       return the core copy.
     - ``core_reset``, ``apb_reset``: pass
   * - DR-15
     - The command link carries one beat per cycle and each range gives at
       most one message, so one steady mix of PTEs and ranges reaches about
       0.5 of each throughput target.
     - medium
     - The workload has two phases, PTEs with rare fences and then
       non-merging ranges with about 110 per fence, each figure measured
       over its own phase.
     - ``workload``: passes, 0.999 and 0.991 over the two phases

   * - DR-16
     - The band check counts a queue's cells, not its port registers. All 82
       port registers of a queue could stand outside the band while 90% of
       the queue is inside, and the acknowledgment edge registers are not in
       a queue at all.
     - medium
     - Open. The port budgets are timed by sign-off's slack check and the
       port-register spread by the own checks, on the routed design. No own
       check of a register's distance to its pin was added.
     - Placement 005: setup met after placement repair (+0.2 ps)
   * - DR-17
     - The fill bar was shown only on global placement, where the thinned
       edge rows pass trivially. Repair, the tree and hold cells add about
       20% of cell area afterwards, so the rows just inside the thinned
       strip can pass 75%.
     - medium
     - ``make check-fill-stages`` runs the fill check on the placed,
       clock-tree and global-route databases.
     - Placement 005: 34 windows over 75% after placement (191 before),
       most at 9.7 to 11.9 um from the south edge; later stages in
       Global route 005
   * - DR-18
     - The edge blockage's 45% is a share of the sites, which global
       placement scales by its 0.60 target, so only about 27% of the strip
       takes cells, less than one edge's port registers need.
     - low
     - The strip leaves 60% of its sites free (about 36% of the strip),
       and the text states the effective fill.
     - Placement 006: global placement passes the fill check at 63.5%
       (81.6% at 45% in Placement 005)
   * - DR-19
     - Plan text and flow comments still describe fenced queues, and the
       band check's bar can be lowered from the environment.
     - low
     - The specification's floorplan and the flow comments are rewritten,
       and the environment override is removed.
     - text; ``flow/port_bands.tcl``
   * - DR-20
     - The third stepping adds 30 flops on existing clock leaves, and the
       frozen check counts each new sink as a change to the clock tree, so
       a ``[frozen]`` table that keeps the tree with no exception fails on
       30 changes.
     - medium
     - ``signoff/ptu_eco2.toml`` names the new flops under ``except`` with
       the reason, and the specification says that the tree's buffers and
       gates are kept while the new flops are added leaves.
     - ``frozen`` check of the third stepping: passes with the 30 flops excepted (Sign-off 008 and the release run of the third stepping)
   * - DR-21
     - The edit list took the reset of the new VALID flop and of the held
       write bit from the reset synchronizers' own flops. The logic's reset
       is the synchronizer's output muxed with the reset port in test mode,
       so with ``test_mode`` high, ``rst_core_n`` high and the synchronizer
       still low, VALID was cleared where the RTL keeps it.
     - medium
     - The edit list taps the reset tree after the test-mode mux (the OA21
       of the core and the AO21 of the APB domain), and stops if the
       database has other gates there.
     - ``equiv`` and ``rtl`` checks of the third stepping: both pass (Sign-off 008), with the edit list tapping the muxed resets
   * - DR-22
     - With only the RTL patch in eco/, the patched copy still holds the
       released bench, whose ``errors`` run expects 0x01C to be refused, so
       the bench fails and the new logic gets no coverage or mutant kills.
     - medium
     - The bench and reference-model changes are patches in eco/ too, with
       directed cases for ``ERR_FENCE`` and the unmapped-address case
       moved to an address that stays unmapped.
     - ``bench``, ``coverage`` and ``mutants`` of the third stepping:
       pass, 12 runs, lines 99.9% and branches 98.5%, mutants 27 of 30 and 20 of 20 (the three known survivors)
   * - DR-23
     - The plan put the completion register on the west edge and the read
       path at 200 um. The completion register stands in the middle of the
       die (x 93 to 111 um), so the read and clear nets run 120 to 160 um.
     - low
     - The specification gives the measured places and lengths, and the
       edit list places the new flops by the completion register's cells.
     - text; ``runs/eco2_rev_001.rst``
   * - DR-24
     - The specification's chain lengths (1,064 or 1,065 and 74) go stale
       once the new flops join chains 6 and 15.
     - low
     - The specification and the integration notes give the third
       stepping's lengths (1,094 and 75), and the edit writes its own chain
       list for the scan shift.
     - ``check-chains-eco2`` and ``scan-sim-eco2``: pass, chain lengths 1,064 to 1,065, 1,094 (chain 6) and 75 (chain 15)
   * - DR-25
     - The register table calls ``ERR_FENCE`` RO, and a write to a read-only
       register completes with ``apb_pslverr``, while the new text says a
       write to it never does. The core reset is said to reset every
       register, but only VALID is reset.
     - low
     - The interface document limits the error rule to registers marked
       RO alone and states that the core reset clears VALID, after which
       the fields read 0.
     - text; ``errors`` and ``core_reset`` runs of the third stepping's
       bench
   * - DR-26
     - The capture-wins rule refers to the core edge at which an access is
       carried out, which no port shows, so a sweep of the completion's
       cycle against a clear sees one threshold for either priority.
     - low
     - The interface document states that two accesses started at the same
       point of the clocks' phases are carried out the same number of core
       cycles later, so a read started like the clear marks the edge, and
       the bench pairs each clear with such a read.
     - ``config`` run of the third stepping's bench: passes; the read stops seeing the capture at the 20th core edge of the sweep, the clear keeps VALID from the same edge on, and the run fails when a clear is expected to win

The review of the third stepping traced the capture against a clear at
the clear's edge and one edge either side, the resets alone and together,
the crossing of the held write bit, and the scan and clock connection of
the new flops, and found the patch right in each. It put the capture
enable's path from ``cpl_ready`` at about 100 ps of margin and the read
path at several hundred (measured after routing: +111.7 ps and
+528.2 ps at SS), and the touched share at about 0.25%.

One point was raised and needs no fix. The single-port fence memory takes a
write and a read for each fence, so a stream of fences with no ranges is
limited to one fence every two cycles while the fence retirer has fence IDs
to read. A read that a fence write holds back holds the next fence
allocation for one cycle (third stepping; the first two steppings give the
port to the writes for the whole stream, PTU specification, Steppings). No
requirement sets a fence rate, and a fence with ranges already takes two
command beats.

Sizing at the first synthesis
=============================

The first synthesis of the full RTL (``make synth``, Yosys 0.69, ASAP7 SS
libraries, RVT first with LVT and SLVT allowed) counted cells at the
planned ``EPOCHS`` = 64, and again at 32, the lowest value the architecture
allows. The rule for this decision: above 50,000 cells ``EPOCHS`` is
lowered toward 32 to come nearest to 50,000, and below it ``EPOCHS`` stays
at 64 and the planned size is corrected.

.. list-table::
   :header-rows: 1

   * - ``EPOCHS``
     - Cells
     - Without buffers and ties
     - Flip-flops
     - Clock gates
     - Cell area (um2)
   * - 64
     - 94,794
     - 82,834
     - 17,616
     - 184
     - 12,216
   * - 32
     - 78,677
     - 69,777
     - 16,053
     - 152
     - 10,360

Both counts are above 50,000, so ``EPOCHS`` is 32. The block is about 1.6
times the planned size, within the specification's ceiling of 100,000
cells. Lowering ``EPOCHS`` saves 16,117 cells, mostly in the epoch table and
its eight sent-count read ports.

Flip-flops at ``EPOCHS`` = 64, by unit (instance names in the netlist):

.. list-table::
   :header-rows: 1

   * - Unit
     - Flip-flops
     - Main content
   * - Scoreboard
     - 8,233
     - 24 acknowledgment queues of 16 runs, edge registers, eight update
       pipelines, epoch table
   * - Port queues
     - about 6,050
     - 24 queues of two 80-bit entries, an 80-bit output register and a
       credit counter (842 cells each, 20,208 in all)
   * - PTE writer
     - 1,728
     - read-data register, AW and W output registers with two-entry skid
       buffers, fence queue
   * - Intake
     - 515
     - command register and skid buffer, pointers, batch counter
   * - Coalescer
     - 511
     - read-ahead words, open range
   * - APB registers
     - 242
     - held access, registers, counters
   * - Broadcaster
     - 225
     - broadcast register, windows
   * - Fence retirer
     - 108
     - prefetched IDs, completion register

Most of the excess over 50,000 is state that the plan fixes independently
of ``EPOCHS`` (port queues, acknowledgment queues and the AXI output
registers), so no value of ``EPOCHS`` reaches the planned size, and no logic
was removed or added to reach a size.

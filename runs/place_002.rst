Placement 002: first placed database of the full design
=======================================================

The run
-------

The netlist was the synthesis at ``EPOCHS`` = 32 (78,718 cells, 16,051
flops). ``make place`` built the floorplan (221.9 x 138.8 um, 50.0% starting
utilization), swapped 16,047 flops for scan flops, placed globally by wire
length, fenced the 24 port queues, legalized, repaired slew and timing, and
reported with placement parasitics at the SS corner, the functional SDC
(33 ps setup uncertainty, 5% derates, 10% on the macros) and ideal clocks.

Three attempts failed first, and each fix went into the flow:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Tool's words
     - Cause and fix
   * - Exclusive fences 23 um deep
     - ``DPL-0036`` after repair, 427 cells unplaced (Placement 001)
     - The bands reserved 10,800 um2 for queues of about 3,600 um2, which
       packed the rest of the core. Fences are now sized from their cells at
       55% and are inclusive, so repair buffers may sit among the queue's
       cells.
   * - Wider legalizer reach
     - ``DPL-0004`` Placed in rows check failed (1624)
     - This release reads ``-max_displacement`` in microns. The default
       reach covers the 18 um that legalization needs.
   * - Default reach
     - ``DPL-0004`` Placed in rows check failed (1624)
     - The partial blockages at the macros' pin edges lay over the row-end
       endcaps. A database without them legalized and passed
       ``check_placement``. They now steer global placement only and are
       removed before legalization.

Results
-------

::

   legalized: setup WNS -149.8 ps, TNS -5217.4 ps
   [INFO RSZ-0094] Found 187 endpoints with setup violations.
   final |  16 |  153 |  7 |  0 |  6 | +0.0% |  0.254 | ...
   place: wns_ns=0.001 tns_ns=0.000 hold_ns=-0.000 overflow=0 cells=85183 area_um2=12295 slvt_pct=11.5

Before timing repair the worst endpoint was the 32-bit ``INV_COUNT`` counter
in the core side of the APB registers (-149.8 ps). Timing repair resized 153
cells (103 of them to a faster Vt), and the global route estimate has no
overflow (16% of the resources on M1 to M7).

What failed or went unchecked
-----------------------------

The electrical report lists 15,743 slew violations. Of these 719 are macro
pins on the two tie nets that synthesis shares across the block (576 write
mask pins among them), and nearly all of the rest lie on the scan enable
tree, whose branch net from the west port spans the die (up to 1,179 ps).
Repair skips both kinds of net because case analysis holds them constant.
Placement 003 gives each tie load its own cell and lifts the case analysis
on ``scan_en`` and ``test_mode`` while repair runs. Hold is read at SS with
ideal clocks only, so it says nothing yet. The clock tree is not built.

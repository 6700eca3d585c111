Placement 001: first placement of the full netlist
==================================================

The run
-------

The netlist was the synthesis output with ``EPOCHS`` at 64: 94,819 cells,
17,614 flops and 12,213 um2 of cell area. The floorplan came out at
234.9 x 146.9 um with a starting utilization of 50.0%, the channel between the
bank rows at 44.9 um and 22.9 um between banks. The scan stage swapped
17,610 flops and kept the four reset synchronizer flops. Global placement ran
without timing drive at a target density of 0.65 and finished at iteration
408. The scan enable tree took 472 leaf and 20 branch buffers.

The run stopped in the legalization after ``repair_design``::

   [INFO RSZ-0034] Found 8313 slew violations.
   [INFO RSZ-0038] Inserted 11904 buffers in 5757 nets.
   [INFO DPL-0034] Detailed placement failed on the following 427 instances:
   [ERROR DPL-0036] Detailed placement failed.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Global placement
     - converged, 14,948 um2 placed
   * - Legalization into the queue fences
     - average displacement 3.0 um, largest 45.0 um
   * - Repair of slew and capacitance
     - 6,610 cells resized, 11,904 buffers added
   * - Legalization after repair
     - 427 cells not placed

Cause and fix
-------------

Three earlier attempts stopped before this point. With the queue fences in
place during global placement, the placer gave every fence a negative free
area and diverged (GPL-0305). The timing-driven mode kept its repairs and
rebuffered every driver at each reweighting, which ran for more than ten
minutes a round without progress. The parasitics estimator rebuilt a Steiner
tree over the 17,794 loads of ``scan_en`` at each timing update. The flow now
fences the queues after global placement, places by wire length, and detaches
the scan enable until its tree is built by location.

The failed legalization comes from the buffers that the repair adds with a
25% slew margin. The script now widens the legalizer's search to 1,000 sites
and 200 rows. That change has not been run yet.

Not measured
------------

No setup or hold slack was read, no congestion estimate was made and no
picture was drawn, because the run stopped before the reports. The floorplan
check was run on the scan database only, where the fence check fails as it
must before placement.

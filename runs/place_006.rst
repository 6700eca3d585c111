Placement 006: edge strip at 60%
================================

The cause
---------

The fill check failed the global placement of Placement 005, which CI
checks, with 7 windows over 75% (81.6% at y 9.7 to 11.9 um). The partial
blockages along the north and south edges left 45% of the strip's sites
free, which the placer scales by its 0.60 target to about 27%. That is less
than one edge's port registers need, so they piled up just inside the strip
(design review DR-18).

The fix and results
-------------------

The blockages leave 60% of the sites free (about 36% of the strip). Scratch
global placements of the Synthesis 003 netlist, one thread, checked with
``make check-fill``:

.. list-table::
   :header-rows: 1

   * - Strip
     - Highest window
     - Windows over 75%
     - Two edge bands, south
   * - 4.32 um at 45% (Placement 005)
     - 81.6%
     - 7
     - 23% and 26%
   * - 4.32 um at 60%, kept
     - 63.4%
     - 0
     - 36% and 34%
   * - 4.32 um at 75%
     - 65.7%
     - 0
     - 45% and 41%
   * - 6.48 um at 60%
     - 74.4%
     - 0
     - 34%, 32% and 33%

The stage itself (``flow/global_place.tcl`` on the Placement 005 scan
database, two threads) passes the fill check at 63.5%, the band check with
89.9% of the worst queue inside its band (68.6% before), and the floorplan
check::

   port bands: 357 of 20208 queue cells outside their bands, worst band 89.9% inside
   PASS  fill: max 63.5% at x 123.12 to 133.11, y 124.74 to 126.90 um, 0 of 1080 windows over 75.0%

What is left
------------

Only global placement was run. Placement, the tree and routing of this
setting come with the next full run; Route 004 runs on Placement 005.

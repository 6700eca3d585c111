Route 004: the first clean route
================================

The run
-------

``make route`` of commit 98e0d30 on the Global route 005 database (Placement
005, layer adjustments of 0.60, 0.55 and 0.40 on M2 to M4 and 0.10 above),
with the router on 12 threads and no pass limit. Pin access took 7.5
minutes. The router stopped by itself at 0 violations after six passes,
1 hour 53 minutes in all, at a peak of 33.9 GB, and the antenna check found
nothing::

   Start 0th optimization iteration.   Number of violations = 25839.   elapsed time = 00:31:20
   Start 1st optimization iteration.   Number of violations = 3648.    elapsed time = 00:40:18
   Start 2nd optimization iteration.   Number of violations = 2585.    elapsed time = 00:25:02
   Start 3rd optimization iteration.   Number of violations = 162.     elapsed time = 00:13:02
   Start 4th optimization iteration.   Number of violations = 13.      elapsed time = 00:02:46
   Start 5th guides tiles iteration.   Number of violations = 0.       elapsed time = 00:00:27
   antenna round 1: 0 nets over the ratio

Results
-------

.. list-table::
   :header-rows: 1

   * - Pass
     - Route 003 (Global route 004)
     - Route 004 (Global route 005)
   * - 0
     - 56,758 (34.4 min)
     - 25,839 (31.3 min)
   * - 1
     - 16,337 (41.9 min), stopped there
     - 3,648 (40.3 min)
   * - 2 / 3 / 4 / 5
     - not run
     - 2,585 / 162 / 13 / 0
   * - Whole stage
     - 76 min, not clean
     - 121 min with pin access, clean

What it decided
---------------

The router converges in one run once the edge rows are no longer packed and
the global route leaves M2 to M4 room: the first pass leaves half the
violations of Route 003, and the route is clean after six passes. The stage
fits a working session beside a sign-off run.

A first run of the same stage on the old Global route 004 database was
stopped in its first pass (40% after 22 minutes, on a loaded machine), to
give the machine to this one.

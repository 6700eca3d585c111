Route 003: detailed routing of Global route 004
===============================================

The runs
--------

Both runs are ``make route`` on the Global route 004 database, on 14
threads alone, with signals on M2 to M7 and clocks on M4 to M7.

The first run allowed up to sixteen passes. Pin access took 7 minutes, and
the passes went::

   [INFO DRT-0199]   Number of violations = 56758.
   [INFO DRT-0267] cpu time = 07:03:10, elapsed time = 00:34:25, memory = 29018.06 (MB), peak = 31959.76 (MB)
   [INFO DRT-0195] Start 1st optimization iteration.
       Completing 80% with 24527 violations.

At that pace the run would not have ended within the session beside the
later stages and a sign-off run, so it was stopped 26 minutes into its
second pass and wrote nothing. The route stage went back to two passes and
now asks the router for its violations after every pass.

The second run, with two passes, started at 19:45 and wrote the database
at 21:03, at a peak of 36 GB::

   [INFO DRT-0199]   Number of violations = 56758.
   [INFO DRT-0267] cpu time = 07:03:10, elapsed time = 00:34:25, memory = 29018.06 (MB), peak = 31959.76 (MB)
   [INFO DRT-0199]   Number of violations = 16337.
   [INFO DRT-0267] cpu time = 08:33:53, elapsed time = 00:41:53, memory = 32567.38 (MB), peak = 36100.97 (MB)
   antenna round 1: 0 nets over the ratio

The report after the first pass was not written, although the router was
asked for it; only ``route_drc.rpt-1.rpt`` (the second pass) appeared.

Results
-------

Router violations after two passes, counted by 4 um band of their middle
(``build/pnr/reports/route_drc.rpt``, a scratch count, not kept):

.. list-table::
   :header-rows: 1

   * - Band (um)
     - Route 001
     - Route 003
   * - 0 to 8 (south edge rows)
     - 1,232
     - 3,369
   * - 16 to 24 (south fence edge before)
     - 8,105
     - 2,579
   * - 116 to 124 (north fence edge before)
     - 6,252
     - 2,188
   * - 132 to 140 (north edge rows)
     - 1,120
     - 3,051
   * - whole die
     - 24,277
     - 16,337

By layer, M2 holds 6,632, M3 5,105 and M4 3,338. By type, end-of-line
keep-out 7,577, metal spacing 3,021, shorts 2,339 and end-of-line spacing
1,735.

What it decided
---------------

- Fencing the whole bands removed most of the violations at the old fence
  edges, and the route has a third fewer after the same two passes.
- The rows next to the north and south edges, at 80 to 98% after
  placement (Placement 004), now hold 6,420 of the 16,337. Spreading those
  rows is the next placement change.
- Two passes are still far from a clean route, and more passes cost about
  half an hour each at this count.

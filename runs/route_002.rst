Route 002: a second router run on the routed database (stopped)
===============================================================

The question
------------

Route 001 left 24,277 violations after two passes of about half an hour
each. A session cannot hold a route, the final stage and a sign-off run if
the router needs many more passes in one run, so this run tried whether the
router continues its search when it starts from an already routed
database.

The run
-------

A scratch script (not kept) read ``build/pnr/7_route.odb``, set 14 threads
and the layers of the route stage, and ran ``detailed_route
-droute_end_iter 6`` on it. Pin access took 7.5 minutes. Then::

   [INFO DRT-0195] Start 0th optimization iteration.
   [INFO DRT-0199]   Number of violations = 24460.
   [INFO DRT-0267] cpu time = 04:37:25, elapsed time = 00:22:43, memory = 33114.51 (MB), peak = 36731.83 (MB)
   [INFO DRT-0195] Start 1st optimization iteration.
   [INFO DRT-0199]   Number of violations = 24460.
   [INFO DRT-0267] cpu time = 05:30:55, elapsed time = 00:26:20, memory = 33756.81 (MB), peak = 37603.18 (MB)

Two passes of 23 and 26 minutes left the count where it was (24,277 at
the end of Route 001, 24,460 here), so the run was stopped at the start of
its third pass and nothing was written.

What it decided
---------------

- The router does not resume its search on a routed database here; the
  passes that remain have to be made in the route stage's own run. The
  route stage's comment says so.
- The violations sit mostly within 40 um of the north and south edges,
  where 1,080 M5 port pins stand on each edge (Route 001). A count of the
  final database by 10 um bands (a scratch script, not kept) shows why:
  the standard cells fill 71% of the band 10 to 20 um and 80% of the band
  120 to 130 um, against 25 to 47% in the bands between the SRAM rows
  (cell area over the band's whole width, macros included in the width).
  Spreading the cells of those bands before detailed routing, rather than
  more passes alone, is the next step; it was not tried in this run.

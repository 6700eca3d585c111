Route 001: detailed routing of Global route 003
===============================================

The runs
--------

``make route`` on the Global route 003 database (98,000 instances with the
hold cells), signals on M2 to M7 and clocks on M4 to M7, on the guides that
the global route saved in the database.

A first attempt on 7 threads, beside a second route and the CI run, took 55
minutes for its first pass. An earlier route of Global route 002 on 7 threads
reached 60% of its first pass in 27 minutes and 23 GB. Both were stopped.

On 14 threads alone, pin access took about 12 minutes and the first pass 33
minutes, at a peak of 33 GB::

   [INFO DRT-0199]   Number of violations = 63910.
   [INFO DRT-0267] cpu time = 07:08:26, elapsed time = 00:33:10, memory = 30096.29 (MB), peak = 33161.46 (MB)
   [INFO DRT-0195] Start 1st optimization iteration.
       Completing 10% with 63910 violations.
       elapsed time = 00:02:50, memory = 33462.13 (MB).

The second pass went at the same pace, so five passes would have ended more
than two hours after the start. That run was stopped too, and the route
stage was given ``-droute_end_iter 1``.

Correction: the router counts its passes from 0, so ``-droute_end_iter 1``
runs two of them. The route that wrote the database (started 07:28, log
``build/pnr/7_route.log``) took 29.5 minutes for the first pass and 37.4
for the second, at a peak of 37 GB, and wrote the database with 24,277
violations, not 63,910::

   [INFO DRT-0199]   Number of violations = 63910.
   [INFO DRT-0267] cpu time = 06:16:47, elapsed time = 00:29:32, memory = 29436.38 (MB), peak = 32508.36 (MB)
   [INFO DRT-0195] Start 1st optimization iteration.
   [INFO DRT-0199]   Number of violations = 24277.
   [INFO DRT-0267] cpu time = 08:00:30, elapsed time = 00:37:25, memory = 33416.00 (MB), peak = 37302.64 (MB)

Of the router's 24,277, its report lists Lef58EolKeepOut (capped at 10,000
in the report), Short 4,373, Metal Spacing 3,944, Lef58SpacingEndOfLine
2,559 and Lef58CutSpacingTable 1,490, mostly on M2 to M4, and most of them
in the bands within 40 um of the north and south edges, where the port
pins lie. Every violation that the passes left stands in the routing check.

The routed database had no antenna violation (``check_antennas``: 0 nets,
0 pins)::

   [INFO ANT-0002] Found 0 net violations.
   antenna round 1: 0 nets over the ratio
   wrote build/pnr/7_route.odb

The final stage then stopped in the filler step::

   [ERROR DPL-0050] No fillers found for SLVTN.

It listed the RVT fillers only, and rows beside LVT and SLVT cells need
their own. ``flow/final.tcl`` now lists the fillers of all three flavours,
and the final stage, the GDS and the full sign-off run on this database
are recorded in Sign-off 001.

What failed or went unchecked
-----------------------------

- The router ran two passes of its search, and a routed database of this
  size usually needs tens of them to converge.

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
than two hours after the start. That run was stopped too, and this first
full run stops the router after its first pass, so that the full sign-off
run could be made on a routed database. Every violation that the pass left
stands in the routing check.

The routed database was written with 63,910 violations and no antenna
violation (``check_antennas``: 0 nets, 0 pins)::

   [INFO ANT-0002] Found 0 net violations.
   antenna round 1: 0 nets over the ratio
   wrote build/pnr/7_route.odb

The final stage then stopped in the filler step::

   [ERROR DPL-0050] No fillers found for SLVTN.

It listed the RVT fillers only, and rows beside LVT and SLVT cells need
their own. ``flow/final.tcl`` now lists the fillers of all three flavours,
but the final stage, the GDS and the full sign-off run were not run again
in this session.

What failed or went unchecked
-----------------------------

- The router ran one pass of its search, and a routed database of this
  size usually needs tens of them to converge. The violations were not
  broken down by type or layer.
- No timing, slew, power, DRC or LVS figure was taken on the routed
  database, because the final stage stopped before writing it.

ECO 002: routed hold repair on Route 004
========================================

The run
-------

``make eco`` (the stage of commit 7eb6895, with the router skipped only when
no net lost its wires, e2464ba) on Route 004, as the first step of a
``make signoff``. The edit step read the routed parasitics at SS and FF::

   routed: setup WNS 6.5 ps, TNS 0.0 ps, hold WNS -0.4 ps
   hold repair: round 1, 45 endpoints under 5 ps, 49 cells, 0 held back by setup, hold WNS 5.1 ps
   eco: max round 1, 7 failing endpoints, 16 cells to SL, setup WNS 10.3 ps, hold WNS 5.1 ps
   eco touched: 65 of 104320 instances touched (0.06%): 49 added, 0 resized, 16 swapped, 0 moved, 0 removed
   eco route: 45 of 94 touched nets unrouted

The global-route hold repair of Global route 005 had thus left one endpoint
at -0.4 ps after routing, where Route 003's design had 78 to 257.

The detailed route of the 49 hold cells did not stay local. The router took
5.4 minutes of pin access and then ran a whole first pass over the design,
which left 1,089 violations on a database that had none::

   eco route: 133 nets without wires
   Number of violations = 1089.   elapsed time = 00:22:27
   Completing 60% with 1038 violations.   elapsed time = 00:14:19

The run was stopped 14 minutes into the second pass, for session time, and
wrote nothing.

What it decided
---------------

- The margins of Global route 005 nearly close hold by themselves: one
  endpoint at -0.4 ps on the two-corner reading.
- The ECO's detailed route must be kept to the touched nets. A whole pass
  on a routed design costs more than the route did after its third pass and
  undoes its result. The 133 nets that read as without wires, against 45
  that the edit unrouted, were not traced.
- Sign-off 004 therefore ran on Route 004 without this stage.

ECO revision 002: threshold swaps first in the transition repair
================================================================

The run
-------

The ECO revision's edit stage (``flow/eco_rev.tcl``) on a copy of the
Sign-off 004 final database (Route 004, hold repaired to 10 ps at global
route), on 2 threads beside Route 005. Two changes since ECO revision
001:

- A driver over the transition limit first takes the next faster
  threshold flavour (RVT to LVT, LVT to SLVT). The swap keeps the
  footprint and the wiring, so its net is not routed again. Only a driver
  still over the limit in a later round is resized or buffered.
- Hold cells go on endpoints under 2 ps instead of 5 ps. The two-corner
  edit session reads hold 0.5 to 1.5 ps under sign-off, and the new nets
  are timed without wires, which also reads hold low (ECO revision 001).

The detailed route of the edit was not run, because Route 005 held the
memory.

Results
-------

::

   base revision: setup WNS 6.5 ps, TNS 0.0 ps, hold WNS -5.4 ps, 2134 slew violations
   slew repair: round 1, 806 drivers, 372 swapped, 224 resized, 210 buffered
   slew repair: round 2, 56 drivers, 9 swapped, 45 resized, 2 buffered
   slew repair: round 3, 3 drivers, 0 swapped, 3 resized, 0 buffered
   hold repair: round 1, 87 endpoints under 2 ps, 96 cells, 0 held back by setup, hold WNS 2.0 ps
   eco: max round 1, 6 failing endpoints, 6 cells to SL, setup WNS 10.3 ps, hold WNS 2.0 ps
   eco revision: round 1, 117 resized cells moved, their old size put back and a buffer added
   after legalization: setup WNS 10.3 ps, TNS 0.0 ps, hold WNS 2.0 ps, 38 slew violations
   eco revision touched: 951 of 104320 instances touched (0.91%): 472 added, 145 resized, 334 swapped, 0 moved, 0 removed
   eco route: 706 of 1178 touched nets unrouted

The 38 pins still over 90 ps are clock pins of the Clock tree 003 tree in
this database, which the ECO keeps.

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO revision 001 (Sign-off 003 database)
     - ECO revision 002 (Sign-off 004 database)
   * - Touched instances
     - 2,710 (2.64%)
     - 951 (0.91%)
   * - Setup WNS at SS after the edit
     - -14.8 ps
     - +10.3 ps
   * - Nets to route
     - not recorded
     - 706

The figures are the edit session's, on a database that the final flow no
longer makes. Neither the route of the edit nor its sign-off was run.

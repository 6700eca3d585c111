ECO revision 003: the second stepping on Route 005
==================================================

The run
-------

``make build/pnr_eco/6_final.gds`` (the ECO revision's edit and route
stages of commit e69cc7d) on the final database of Route 005, which
Sign-off 005 judged.

Edit
----

The base revision read the second stepping's limits (10 ps of hold
uncertainty, 90 ps of transition) with the base's extraction::

   base revision: setup WNS 10.3 ps, TNS 0.0 ps, hold WNS -0.1 ps, 335 slew violations
   slew repair: round 1, 195 drivers, 142 swapped, 46 resized, 7 buffered
   slew repair: round 2, 12 drivers, 0 swapped, 12 resized, 0 buffered
   hold repair: round 1, 2 endpoints under 2 ps, 4 cells, 0 held back by setup, hold WNS 2.8 ps
   eco legalize: round 1, 22 resized cells moved, their old size put back and a buffer added
   after legalization: setup WNS 10.3 ps, TNS 0.0 ps, hold WNS 2.8 ps, 0 slew violations
   eco revision touched: 209 of 106209 instances touched (0.20%): 48 added, 31 resized, 130 swapped, 0 moved, 0 removed
   eco route: 96 of 144 touched nets unrouted

The base's 15 ps hold repair at global route left the second stepping 2
endpoints to repair, and the transition repair was mostly threshold swaps.
``runs/ptu_eco_touched.png`` shows the touched cells, drawn from this edit
database by the scripts of ``make picture-eco`` (whose rule wants the
routed final database, which does not exist).

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO revision 001 (Sign-off 003)
     - ECO revision 002 (Sign-off 004)
     - ECO revision 003 (Sign-off 005)
   * - Hold WNS before the edit, 10 ps uncertainty
     - -21.0 ps (two corners)
     - -5.4 ps
     - -0.1 ps
   * - Pins over 90 ps before the edit
     - not recorded
     - 2,134
     - 335
   * - Touched instances
     - 2,710 (2.64%)
     - 951 (0.91%)
     - 209 (0.20%)
   * - Setup WNS at SS after the edit
     - -14.8 ps
     - +10.3 ps
     - +10.3 ps
   * - Nets to route
     - not recorded
     - 706
     - 96

Route
-----

The first detailed route ran beside Sign-off 005 and was killed by the
kernel when memory ran out (``Out of memory: Killed process ...
(openroad.bin) ... anon-rss:31643108kB``), halfway through its first
pass. Run alone, the router read the whole routed design into 29.4 GB and
spent its first pass on every tile of the die for the 96 nets::

   Number of violations = 1350.
   cpu time = 04:19:14, elapsed time = 00:25:19, memory = 29445.32 (MB), peak = 32375.26 (MB)
   Completing 30% with 1252 violations.   (second pass, after 7 minutes)

It was stopped seven minutes into its second pass, so that Sign-off 006
could renew the base revision's verdict within the session. The ECO
revision therefore has no routed database, no GDS and no sign-off run.

What is left
------------

- The ECO's detailed route costs a first pass over the whole die (25 min
  on 12 threads) and then two passes on the tiles with markers, whatever
  the size of the edit, and about 32 GB of memory, so it cannot share the
  machine with a sign-off run. 1,350 markers for 48 new cells and 31
  resized ones mean that the router is moving neighbouring wires, as the
  kit's ECO notes say it does.
- The route must be run to the end (expected 50 to 60 minutes from its
  earlier passes), followed by fill, GDS and ``make signoff-eco``.

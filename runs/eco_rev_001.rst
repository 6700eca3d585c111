ECO revision 001: routed hold repair and the second stepping's edits
====================================================================

The runs
--------

Both ECO stages ran on copies of the Route 003 and Sign-off 003
databases, on 4 threads beside other work. The base revision's stage
(``flow/eco.tcl``) read the copy of ``7_route.odb`` with its SPEF and
``constraints/ptu_func.sdc``. The ECO revision's stage
(``flow/eco_rev.tcl``) read the copy of the base revision's
``6_final.odb`` with its SPEF and ``constraints/ptu_eco_func.sdc``.
Each edit session loads SS and FF together. Timing before and after was
read by ``flow/eco_report.tcl`` in one session per corner and mode, as
sign-off reads it.

Reading hold as sign-off does
-----------------------------

The one-corner report sessions on the Sign-off 003 database gave
sign-off's figures to the tenth of a picosecond (SS -20.5 ps on 78
endpoints, FF -18.5 ps on 257). The edit session holds two corners and
read them slightly worse, which is the safe side for a hold repair::

   eco report ptu_func ss+ff: ss hold WNS -21.0 ps, 81 endpoints under 0
   eco report ptu_func ss+ff: ff hold WNS -20.0 ps, 269 endpoints under 0

The first edit session read hold at -11.1 ps on the same paths. It read
the SDC before the SPEF, so the port delays were set from a mean clock
arrival taken without parasitics. Both ECO stages now read the SPEF
first, as sign-off does, and the same session then read -21.0 ps. The
threshold-swap ECO of ECO 001 read its figures the old way, which is why
it reported 2 hold misses where sign-off found 78.

The repair margin is 5 ps on the two-corner reading, which already lies
0.5 to 1.5 ps under sign-off's. The new nets have no parasitics until
they are routed. Reading the Route 003 SPEF onto the edited netlist, one
corner at a time, put the worst hold slack at +8.1 ps (SS), +8.7 ps (TT)
and +5.0 ps (FF) in both modes. The same reading found an SRAM write-data
path at -4.8 ps of setup that the edit session had read at +4.2 ps,
because its hold chain ends in a BUFx2 that the hold repair leaves out of
its setup guard. The stage therefore swaps paths under 10 ps of setup
slack to SLVT after the hold repair, and takes out the new hold cells of
any path still under it. After that the SS setup reading was +4.8 ps.

Base revision stage
-------------------

::

   routed: setup WNS -40.4 ps, TNS -207.2 ps, hold WNS -21.0 ps
   eco: max round 1, 15 failing endpoints, 137 cells to SL, setup WNS 4.2 ps, hold WNS -21.0 ps
   eco: min round 1, 269 failing endpoints, 262 cells to R, setup WNS 4.2 ps, hold WNS -20.4 ps
   hold repair: round 1, 333 endpoints under 5 ps, 342 cells, 0 held back by setup, hold WNS -4.7 ps
   hold repair: round 2, 84 endpoints under 5 ps, 84 cells, 0 held back by setup, hold WNS 5.0 ps
   eco: max round 1, 14 failing endpoints, 121 cells to SL, setup WNS 11.9 ps, hold WNS 5.0 ps
   eco legalize: 0 start cells moved
   eco touched: 946 of 102475 instances touched (0.92%): 426 added, 0 resized, 520 swapped, 0 moved, 0 removed
   eco route: 333 of 759 touched nets unrouted

The 426 hold cells went in front of input-port edge registers, scan-in
pins and SRAM inputs. All 97,387 start cells were locked around the
legalizer, and 11 of the new cells joined a port band's fence. The edit
session took 9 minutes at 3.9 GB.

ECO revision stage
------------------

On the base revision's database the ECO constraints give these misses
(one corner per session):

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - Hold WNS, 10 ps uncertainty
     - -25.5 ps (107 endpoints)
     - -23.5 ps (324 endpoints)
   * - Data pins over 90 ps
     - 5,861 on 823 drivers, worst 114.0 ps
     - 0, worst 80.0 ps
   * - Clock tree pins over 90 ps
     - 34, worst 124.9 ps
     - 12, worst 114.3 ps
   * - Setup WNS
     - +4.2 ps
     - +214.5 ps

The drivers over the limit were mostly BUFx2 (548) and scan flops (108).
The transition repair gives a driver the next drive strength of its own
cell and flavour and puts a BUFx4 behind flops, SRAMs and cells in the
port bands. The first trial resized cells in the bands, which are filled
to 80 to 98%, and the legalizer stopped there::

   [ERROR DPL-0017] cannot place instance u_broadcaster.client\[5\].u_queue/inv_data_q\[56\]_reg.

New cells now stay out of the fences, and a resized cell that the
legalizer moves gets its old size and place back with a buffer behind it.
That took eight rounds (383, 162, 54, 22, 9, 3, 1 and 1 cells). One of
the buffers behind a reverted cell drove a scan-enable net at 91.8 ps, so
the stage repairs transition once more after the legalizer and recovers
setup after that::

   slew repair: round 1, 1614 drivers, 769 resized, 845 buffered, setup WNS 2.6 ps, hold WNS -26.0 ps
   after hold repair: setup WNS -42.6 ps, TNS -60.7 ps, hold WNS 5.0 ps, 34 slew violations
   eco: max round 1, 5 failing endpoints, 41 cells to SL, setup WNS 12.6 ps, hold WNS 5.0 ps
   after legalization: setup WNS 12.6 ps, TNS 0.0 ps, hold WNS 5.0 ps, 34 slew violations
   eco revision touched: 2710 of 102475 instances touched (2.64%): 2248 added, 288 resized, 174 swapped, 0 moved, 0 removed
   eco route: 2590 of 4838 touched nets unrouted

The 34 pins left over 90 ps are clock-tree pins. ``scripts/eco_count.tcl``
gave the same count against the base database (``eco count: PASS, 2.64%
under 4.0%``). The edit session took 13.5 minutes at 4.3 GB.

Routing trial
-------------

``flow/eco_route.tcl`` ran on the base revision stage's edited database
(the trial before the 10 ps setup margin, 426 hold cells and the same
swaps) with ``ECO_THREADS=4`` and ``ECO_ROUTE_END_ITER=0``. The router
reads every guide of the design, not only those of the touched nets, and
assigns tracks to all of them::

   [INFO DRT-0166] Complete pin access.
   [INFO DRT-0267] cpu time = 03:05:32, elapsed time = 00:47:37, memory = 1618.58 (MB), peak = 1617.89 (MB)
   [INFO DRT-0157] Number of guides:     846131
   [INFO DRT-0184] Done with 480676 vertical wires in 8 frboxes and 364455 horizontal wires in 5 frboxes.
   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 10% with 0 violations.
       elapsed time = 00:08:01, memory = 11955.93 (MB).

Pin access took 48 minutes on 4 threads, with the machine loaded by
other runs, and track assignment 1.3 minutes. The first pass reached 10%
in 8 minutes. The process was then ended by a SIGTERM from outside the
trial, 63 minutes in, at 18.2 GB. No DRT-1231 had been raised by then.
The routed ECO databases, their extraction and the final stage were
therefore not reached, and the ECO revision's edits were not routed.

Before and after
----------------

The "after" columns are read from the edited databases before detailed
routing, one corner and mode per session, with the start SPEF read onto
the edited netlist. New nets carry no parasitics in that reading.
Func and shift gave the same hold figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, start
     - Base, after the stage
     - ECO revision, start
     - ECO revision, after the stage
   * - Hold WNS at SS
     - -20.5 ps (78)
     - +8.1 ps
     - -25.5 ps (107)
     - +14.3 ps
   * - Hold WNS at TT
     - -17.2 ps (146)
     - +8.7 ps
     - -22.2 ps (210)
     - +10.3 ps
   * - Hold WNS at FF
     - -18.5 ps (257)
     - +5.0 ps
     - -23.5 ps (324)
     - +4.9 ps
   * - Setup WNS at SS, func
     - +4.2 ps
     - +4.8 ps
     - +4.2 ps
     - -14.8 ps (+12.6 ps in the edit session)
   * - Worst data-net slew at SS
     - 114.0 ps
     - 114.0 ps
     - 114.0 ps (5,861 pins over 90 ps)
     - 85.0 ps (0 over 90 ps)
   * - Clock pins over the limit
     - 7 at SS over 120 ps
     - unchanged
     - 34 at SS, 12 at FF over 90 ps
     - 34 at SS, 16 at TT, 12 at FF
   * - Touched instances
     -
     - 946 (0.92%): 426 added, 520 swapped
     -
     - 2,710 (2.64%): 2,248 added, 288 resized, 174 swapped

The start figures of the ECO revision at TT come from ``signoff run
signoff/ptu_eco.toml --only timing -D pnr=...`` on a copy of the base
revision's database. It confirmed SS and FF (6,014 slew violations at SS,
clock pins included) and passed sdc (23 of 23), constrained, exceptions,
clocks, corners and parasitics on the ECO SDCs, which source the base
SDCs and set the two new limits after them::

   SIGNOFF FAIL ptu_eco (not signed off): 6 passed; failed: slack, electrical; not run: ...

The ECO revision's SS setup miss is an SRAM write-data path of bank 0
that ends in a new hold chain (HB1xp67 and BUFx2), as in the base
revision's first trial. The two readings differ by 27 ps there, because
the edit session times the split and resized nets without wires while
the report keeps their old wiring. Only an extraction of the routed ECO
can say which is right.

What failed or went unchecked
-----------------------------

- No ECO database was routed in detail, so neither stage was timed on
  extracted parasitics after the ECO, and the figures above are
  estimates before routing. The router's time for a whole pass and its
  violation count were not measured.
- The ECO revision reads -14.8 ps of setup at SS on an SRAM write-data
  path in the one-corner reading. Its hold chain may need to come out, or
  a larger setup margin, once a routed extraction shows the true figure.
- The 34 clock-tree pins over 90 ps at SS (16 at TT, 12 at FF) are in the
  base revision's tree, which the ECO must not change. The ECO revision
  cannot meet the transition limit until the base tree is built to 90 ps.
- The final stage, the GDS, ``make eco-rev``, ``make eco-report`` and the
  [frozen], ``equiv`` and layout checks of ``signoff/ptu_eco.toml`` were
  not run, and its timing group ran only on the base database. ``signoff
  validate`` accepted the configuration.
- The 7_route.spef of Route 003 leaves 998 pins of the scan-enable nets
  unannotated (STA-1652), because those instances carry their nets'
  names until the final stage renames them.
- The SLVT share and hold-cell area of the ECO revision were not measured.

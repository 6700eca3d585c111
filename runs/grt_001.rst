Global route 001 to 003: hold repair
====================================

The runs
--------

Each run is ``make grt`` on the Clock tree 002 database, with SS and FF
loaded. Global routing keeps signals on M2 to M7 and clocks on M4 to M7,
with a 0.25 adjustment on every layer. The first route of each run found
no overflow::

   Total          3956262       1224201           30.94%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 891666 um
   routed estimate: setup WNS -80.6 ps, TNS -4879.2 ps, hold WNS -87.9 ps

Setup repair on the global routes then reached +5.1 ps (margin 5 ps) in
about five minutes.

Global route 001 went on to ``repair_timing -hold`` at both corners::

   [INFO RSZ-0046] Found 6249 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% | -87.925 | -36476.695 | u_scoreboard.ack_valid_q[23]_reg/D

It printed no second line in 70 minutes. A stack sample showed the cause:
``RepairHold::repairEndHold`` calls ``Sta::worstSlack`` for setup after each
endpoint, which seeds required times over the whole design each time. A
second attempt on placement parasitics stalled the same way, and both were
stopped.

Global route 002 left hold out, to route a first database for the full
sign-off run: setup WNS -18 ps, TNS -33 ps, hold WNS -88 ps, no overflow.

Global route 003 repairs hold with ``flow/hold_fix.tcl``. It reads every
endpoint under the margin once, with its setup slack, then puts a chain of
HB4xp67 and HB1xp67 cells ahead of each pin, sized from the hold slack and
held within the setup slack, and times the design again once a round. At an
SRAM pin the chain ends in a BUFx2. The cells are kept from later repairs. A
trial on the clock tree database with placement parasitics and a 10 ps
margin::

   hold repair: round 1, 4274 endpoints under 10 ps, 4508 cells, 76 held back by setup, hold WNS -42.6 ps
   hold repair: round 2, 153 endpoints under 10 ps, 83 cells, 72 held back by setup, hold WNS -42.6 ps
   elapsed 164 s

A first version with BUFx2 cells and a 20 ps margin put in 14,556 buffers,
about 9.4% of the cell area, against the 8% limit.

In the flow, Global route 003 ran three rounds on placement parasitics
(4,986 cells), routed, repaired setup with ``-skip_buffer_removal`` (a first
try without it stopped with RSZ-3006 while the cells were dont_touch), and
ran two more rounds on the global routes::

   hold repair: round 1, 4274 endpoints under 10 ps, 4896 cells, 76 held back by setup, hold WNS -42.6 ps
   global route: overflow 0
   routed estimate: setup WNS -106.7 ps, TNS -16945.9 ps, hold WNS -52.1 ps
   hold repair: round 1, 217 endpoints under 5 ps, 266 cells, 6 held back by setup, hold WNS -16.6 ps
   grt: wns_ns=-0.088 tns_ns=-1.637 hold_ns=-0.014 overflow=0

.. list-table::
   :header-rows: 1

   * - Figure, SS and FF
     - Global route 002
     - Global route 003
   * - Setup WNS (ps)
     - -18
     - -88
   * - Setup TNS (ps)
     - -33
     - -1,637
   * - Hold WNS (ps)
     - -88
     - -14
   * - Overflow
     - 0
     - 0

The worst setup paths of Global route 003 end at SRAM write-data pins
behind hold chains. At ``u_scoreboard.g_bank[1].u_bank.u_counts`` the chain
of HB4xp67, HB1xp67 and BUFx2 takes 206 ps at SS, where the repair assumed
135 ps, and the path misses by 88 ps.

What failed or went unchecked
-----------------------------

- The repair prints a worst setup slack of -1,240.9 ps. It is read while
  the case analysis on ``scan_en`` and ``test_mode`` is lifted, so that the
  scan paths get hold repair. With the case analysis back, the same
  database and both corners gave -56.5 ps at SS (``report_checks``). The
  path behind the larger figure was not reported. It enters the repair only
  as the setup room of the endpoints it reaches.
- About 72 endpoints stay under the margin because their setup slack
  leaves no room, some of them at SRAM pins where an HB4xp67 loaded by the
  pin was slower than the 75 ps the repair assumes.

Fill 001: placement fill per row window
=======================================

The check
---------

Route 003 left most of its violations in the rows next to the north and
south edges, where the port bands fill to 80 to 98% after legalization.
``scripts/check_fill.tcl`` tiles the core into windows 185 sites wide
(9.99 um) and 8 rows high (2.16 um) and divides each window's standard-cell
area by its free row area. Taps, tie cells and every other placed cell
count, fillers and decaps (class CORE SPACER) do not. The rows are already
cut inside the macro halos, and hard blockages and macros are taken off
them. The pin-edge partial blockages are not, because they only steer the
global placer and are removed before legalization. Full windows sit at
both edges, and the remainder of the core joins the middle window of each
row and column. A window with less than half of its area free is left out.

You run it with ``make check-fill`` on the global placement, as CI does,
or on any stage with ``make check-fill FILL_DB=build/pnr/4_place.odb``.
``FILL_BAR``, ``FILL_WIDTH``, ``FILL_ROWS``, ``FILL_MIN_FREE`` and
``FILL_DEPTH`` (the depth of the edge profile) override the defaults, and
``FILL_TABLE`` names a file for the whole window table. The check fails
when a window is over the bar, a cell is unplaced, no cell is placed or the
database cannot be read.

Window and bar
--------------

The window table of the Global route 004 database (``6_grt.odb``, which
Route 003 started from) was joined with the 16,337 violations of
``route_drc.rpt-1.rpt``, each counted in the window that holds the middle
of its box (scratch script, not kept). The 328 windows left out hold 67
violations.

.. list-table:: Violations after two passes per 9.99 x 2.16 um window
   :header-rows: 1

   * - Fill
     - Windows
     - Violations
     - Per window
     - Per 100 um2 free
   * - 0 to 20%
     - 126
     - 16
     - 0.1
     - 1
   * - 20 to 40%
     - 92
     - 407
     - 4.4
     - 21
   * - 40 to 50%
     - 67
     - 514
     - 7.7
     - 36
   * - 50 to 60%
     - 154
     - 1,702
     - 11.1
     - 54
   * - 60 to 65%
     - 135
     - 1,094
     - 8.1
     - 39
   * - 65 to 70%
     - 137
     - 1,026
     - 7.5
     - 37
   * - 70 to 75%
     - 91
     - 735
     - 8.1
     - 39
   * - 75 to 80%
     - 56
     - 897
     - 16.0
     - 78
   * - 80 to 85%
     - 38
     - 1,273
     - 33.5
     - 163
   * - 85 to 90%
     - 41
     - 1,660
     - 40.5
     - 191
   * - 90 to 95%
     - 35
     - 1,833
     - 52.4
     - 243
   * - 95 to 100%
     - 108
     - 5,113
     - 47.3
     - 220

From 40 to 75% the count stays between 7.5 and 11.1 per window, and the
logic in the middle of the core routes at that level. Above 75% it doubles,
and above 80% it is three to five times as high. The bar is therefore 75%,
the fill above which a window averages more violations than any bucket
below it. The 70% that was first proposed has the same violation rate as
60 to 70% on this database, so it would flag 92 more windows without a
routing reason (368 against 276).

The height was chosen by how well the windows over the bar gather the
violations. The 8-row window resolves the edge rows, which are full for
about 5 um and then drop to half, where a 37-row window (9.99 um) averages
the two.

.. list-table:: Windows over the bar on Global route 004
   :header-rows: 1

   * - Rows per window
     - Over 70%: free area, violations
     - Over 75%: free area, violations
   * - 4 (1.08 um)
     - 35%, 71%
     - 27%, 64%
   * - 8 (2.16 um)
     - 34%, 70%
     - 26%, 66%
   * - 16 (4.32 um)
     - 35%, 67%
     - 24%, 56%
   * - 37 (9.99 um)
     - 37%, 68%
     - 21%, 48%

Fill by stage
-------------

The check was run with its defaults on each stage of the same build.

.. list-table::
   :header-rows: 1

   * - Database
     - Cells
     - Cell area (um2)
     - Max fill
     - Windows over 75%
   * - Global placement (``3_gplace.odb``)
     - 84,925
     - 11,762.6
     - 69.6%
     - 0 of 1,080
   * - Placement (``4_place.odb``)
     - 94,751
     - 12,960.5
     - 99.9%
     - 191
   * - Clock tree (``5_cts.odb``)
     - 97,989
     - 13,732.2
     - 99.3%
     - 248
   * - Global route (``6_grt.odb``)
     - 102,463
     - 14,065.5
     - 99.7%
     - 276

On the placed database it fails::

   check_fill: 22 x 64 windows of 9.990 x 2.160 um (8 rows), bar 75.0%
   check_fill: 94751 placed cells, 12960.5 um2, 12 macros, 0 fillers and decaps left out
     south y   1.08 to   3.24 um  mean  96.2%  max  99.9%
     north y 137.70 to 139.86 um  mean  96.3%  max  99.2%
   FAIL  fill: max 99.9% at x 183.06 to 193.05, y   1.08 to   3.24 um, 191 of 1080 windows over 75.0%

and on the global placement it passes::

   PASS  fill: max 69.6% at x   1.08 to  11.07, y   5.40 to   7.56 um, 0 of 1080 windows over 75.0%

What is left
------------

The check passes in CI, but only because global placement spreads every
window to its 0.65 target density. There the bands within 11 um of each
edge are 60 to 64% full. By the placed database the first 4.3 um of the
south edge reach 91 to 96% and the band at 9.7 to 11.9 um drops from 63.3%
to 43.8%, so the cells move toward the edge after global placement. Repair,
the clock tree and hold cells then add 2,303 um2 (20%) by global route. The
global placement therefore cannot show the problem, and the check must
also run on the placed database to catch it. On the current flow that run
fails with 191 windows over the bar.

The bar rests on one route of two passes, so a window's count includes
violations that later passes would clear. The violations were placed by
the middle of their box only, and the 20 whose middle lies outside the
core were counted in the edge window next to it. The free area was checked
only in total (23,475.7 um2 on Global route 004, against 25,776 um2 of core
free of macros before the halos are taken off).

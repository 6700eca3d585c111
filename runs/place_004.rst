Placement 004: whole port bands fenced
======================================

The cause
---------

Route 001 left most of its violations in two bands, y 14 to 26 um and 114
to 126 um. A count of the Global route 003 database by 2 um bands (scratch
script, not kept) showed why. The queue fences were 14 um deep, and the
legalizer keeps every cell outside a fence's group out of the fence, so the
other cells that global placement had put near the pins (broadcaster logic,
port buffers, later the hold cells) were pushed over the fence's inner edge.
There the rows were 94 to 102% full. The router's report puts 8,105
violations in y 16 to 24 um and 7,439 in y 116 to 128 um, of 24,277.

The fix
-------

``flow/fences.tcl`` now fences each client's whole band, from the core edge
to the bank macros (23.0 um north and 22.9 um south), in its twelfth of the
width. Every cell that global placement put in a band joins that band's
group, and the ``legalize`` step of ``flow/setup.tcl`` joins each cell that
repair, the clock tree or hold repair adds there before it legalizes. A port
buffer starts on its pin outside the core and counts as in the band at its
edge; without that, the first trial pushed the 2,743 port buffers to the
fence edge (18% of the row at y 24 um).

::

   fence queue_18  842 queue and  774 other cells, 58.6% of x  112.0 to  130.5 um, y    1.1 to   24.0 um
   fence queue_23  842 queue and  558 other cells, 53.7% of x  204.5 to  223.0 um, y    1.1 to   24.0 um
   fences: 24 port bands fenced, 14366 other cells joined them
   legalize: 4468 new cells joined a fence

Results
-------

Row fill by band, cell area over the band's whole width (scratch script,
not kept):

.. list-table::
   :header-rows: 1

   * - Band (um)
     - Global route 003
     - Placement 004
   * - 2 to 4
     - 85.5%
     - 98.4%
   * - 14 to 16 / 16 to 18 / 18 to 20
     - 78.5 / 96.3 / 78.1%
     - 26.5 / 40.1 / 51.7%
   * - 20 to 22 / 22 to 24
     - 76.3 / 61.5%
     - 68.3 / 65.0%
   * - 118 to 120 / 120 to 122 / 122 to 124 / 124 to 126
     - 67.8 / 94.5 / 89.5 / 102.3%
     - 66.6 / 75.1 / 49.7 / 40.6%
   * - 138 to 140
     - 80.4%
     - 86.9%

Placement 004 is the placed database before hold repair, which later adds
about 5% in these bands. Setup after placement repair is met on ideal
clocks (``wns_ns=0.001 tns_ns=0.000 hold_ns=0.027 overflow=0``), and the
floorplan check passes with the new fences.

What is left
------------

The rows next to the north and south edges are fuller than before (98.4% at
y 2 to 4 um), where the port queues' flops and the port buffers meet the
pins. Global placement puts 62 to 65% there, and legalization and repair
fill the rest. Route 001 had 1,232 violations in y 0 to 8 um; whether this
band now needs spreading is for the next route to show.

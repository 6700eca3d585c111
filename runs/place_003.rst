Placement 003: constant nets, port buffers and a second repair
==============================================================

The run
-------

Same netlist and floorplan as Placement 002. Three changes went in, each
from a line of Placement 002's electrical report:

- ``repair_tie_fanout`` before global placement gives every constant input
  its own tie cell (454 TIEHI and 286 TIELO), in place of the two tie cells
  that synthesis shared across the block.
- Case analysis on ``scan_en`` and ``test_mode`` is lifted while
  ``repair_design`` runs, so the scan enable tree is repaired too, and
  ``buffer_ports`` gives each port a buffer of its own (393 input and 2,350
  output buffers).
- ``repair_design`` runs again after timing repair, whose unbuffering and
  resizing had left 46 slew violations in a trial run (32 of them on
  ``cpl_data``, which had no port buffer).

Results
-------

::

   [INFO RSZ-0034] Found 3130 slew violations.
   [INFO RSZ-0038] Inserted 6831 buffers in 2204 nets.
   legalized: setup WNS -155.9 ps, TNS -4269.3 ps
   check_placement after the second repair: clean
   place: wns_ns=-0.001 tns_ns=-0.001 hold_ns=0.022 overflow=0 cells=89481 area_um2=12788 slvt_pct=11.0

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement 002
     - Placement 003
   * - Setup WNS at SS (ps)
     - +1
     - -1
   * - Setup TNS (ps)
     - 0
     - -1
   * - Slew violations
     - 15,743
     - 0
   * - Cells
     - 85,183
     - 89,481
   * - Cell area (um2)
     - 12,295
     - 12,788
   * - SLVT share
     - 11.5%
     - 11.0%
   * - Global route overflow
     - 0
     - 0

Setup is within 1 ps of the period at SS, with scan flops, clock gates, the
5% derates and 33 ps of setup uncertainty, against the aim of -55 ps at
placement. The worst paths before timing repair end in the 32-bit counters
of the configuration block.

What failed or went unchecked
-----------------------------

Timing uses placement parasitics and ideal clocks. The clock tree is not
built, so hold (+22 ps at SS) and skew at the port registers are not yet
meaningful, and the fast corner was not loaded. Scan chains are not
stitched; each scan flop's input is looped to its own output.

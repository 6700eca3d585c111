Clock tree 002: SRAM pins on the register tree, gated branches balanced
=====================================================================

The run
-------

``make cts`` on the stitched database (``make stitch``, 16 chains on the
Placement 003 database), at SS alone, with clock wires estimated on M5.
Two changes follow from Clock tree 001:

- The 21 SRAM clock pins are disconnected before ``clock_tree_synthesis``,
  so the builder's macro tree carries only the 152 clock gates. Once the
  tree is built, each SRAM gets its own buffer on the net that feeds the
  nearest leaf buffer of the register tree (``clkbuf_sram_*``).
- ``flow/clock_balance.tcl`` then times the tree and puts one BUFx4 at a
  time ahead of every clock gate whose flops arrive more than 8 ps before
  the mean of the 3,395 ungated flops (432 ps). Two rounds added 88 and 31
  buffers, and a third found no early gate.

A trial that hung the SRAM pins straight onto the nearest register leaf net
loaded eight leaf nets with two macro pins each, and 112 clock pins read up
to 149.5 ps. The builder's ``-balance_levels`` option gave exactly the same
tree as the default in another trial, so it is not used.

::

   cts: 21 SRAM clock pins held off the tree
   tree built: setup WNS -139.2 ps, TNS -7908.2 ps, hold WNS -104.1 ps
   balance: 3395 ungated flops at 432.0 ps, 152 clock gates
   balance: 119 buffers added, 0 clock gates still early
   tree balanced: setup WNS -130.9 ps, TNS -11367.3 ps, hold WNS -77.7 ps
   cts: wns_ns=-0.029 tns_ns=-0.186 hold_ns=-0.078 cells=92753 clock_buffers=1784 area_um2=13548

Results
-------

The arrival is the mean of the early and late rise at SS, from
``scripts/clock_report.tcl``.

.. list-table::
   :header-rows: 1

   * - Figure at SS
     - Clock tree 001
     - Built, before balancing
     - Clock tree 002
   * - ``clk_core`` port registers, spread about mean (ps)
     - 83.8
     - 50.2
     - 31.6
   * - ``clk_core`` every flop, min to max (ps)
     - 347 to 487
     - 361 to 463
     - 410 to 472
   * - SRAM clock pins, min to max (ps)
     - 372 to 473
     - 434 to 466
     - 432 to 465
   * - Clock-pin slew, worst (ps)
     - 98.3
     - 47.4
     - 48.9
   * - Hold WNS before repair (ps)
     - -88
     - -104
     - -78
   * - Setup WNS after repair (ps)
     - -29
     -
     - -29

The port limit is 5% of the period, 55.5 ps. The mean insertion delay grew
from 428 ps to 440 ps.

What failed or went unchecked
-----------------------------

- Setup is missed by 29 ps (TNS -186 ps) after repair with placement
  parasitics. The worst paths start at the read pointers of the
  acknowledgment queues of banks 5 and 6 and end at the broadcaster's
  windows and the queues' own tail lengths.
- Hold is repaired in the global route stage, at both corners. This stage
  loads SS alone.
- A scan-in path of the APB chain (``scan_in[15]``) is timed against
  ``clk_core`` too, because the SDC gives every scan port both clocks, and
  has 0.0 ps of slack under the crossing bound. It carries data only in
  shift mode.
- The SRAM models have a typical view only, so every SRAM figure is an
  estimate.

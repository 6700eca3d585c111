Global route 006: Placement 006 with the tree of Clock tree 004
===============================================================

The run
-------

``make grt`` of commit e2464ba on 3 threads, in a build folder of its own
(``PNR_DIR=build/pnr6``), beside Route 004. It is the first run of the
edge strip at 60% (Placement 006) through placement, and of the smaller
tree clusters and the buffered clock port (Clock tree 004) on an unfenced
placement. Its thread count differs from the flow's 8, so its figures are
close to, not equal to, what ``make`` gives.

Results
-------

The tree stage, on the tree-stage estimate at SS::

   clk_core tree pin slew: max 69.3 ps at clkbuf_leaf_0_clk_core_regs/A, 0 over 80 ps, 0 over 90 ps, of 21259 pins
   clk_core port     2491    433.4    413.8    450.3     19.5
   cts: wns_ns=-0.025 tns_ns=-0.090 hold_ns=-0.066 cells=92648 clock_buffers=1882 area_um2=13530
   grt: wns_ns=0.005 tns_ns=0.000 hold_ns=0.010 overflow=0

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement 005, Global route 005
     - Placement 006, this run
   * - Fill windows over 75%, placed / tree / global route
     - 34 / 68 / 96
     - 1 / 45 / 69
   * - Highest window, placed / tree
     - 95.8% / 95.8%
     - 76.0% / 85.4%
   * - Worst tree pin at SS (estimate)
     - not measured (Clock tree 003 script)
     - 69.3 ps
   * - Port-register spread, ``clk_core``, SS
     - 29.4 ps
     - 19.5 ps
   * - Hold cells
     - 6,232 (3.32%)
     - 5,115 (2.69%)
   * - Cell area after global route
     - 14,033.6 um2
     - 13,912.7 um2
   * - M2 / M3 use
     - 59.6 / 57.6%
     - 58.3 / 54.6%

What is left
------------

The fill check still fails after the tree. The fullest windows are now in
the middle (85.4% at x 123 to 133 um, y 66 to 68 um, beside the tree's
root) and in the north band, not along the edges. The run was not routed.

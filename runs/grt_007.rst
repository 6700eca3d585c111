Global route 007: margins derived from Route 004's extraction
=============================================================

The run
-------

``make grt`` on the Clock tree 004 database of Placement 006 (the folder of
Global route 006), on the flow's 8 threads. Three changes to the global
route stage, each from a miss of Sign-off 004:

- Hold is repaired to 15 ps instead of 10 ps. With 10 ps, one FF scan-in
  endpoint read -0.4 ps at sign-off, 10.4 ps under its target. The ECO
  revision adds 5 ps of hold uncertainty on the same layout, and a base
  repaired to 15 ps leaves it the margin that closed the base.
- Slew is repaired to 70% of the limit (84 ps) instead of 80% (96 ps).
- The five constant outputs ``axi_awaddr[4:0]`` get a BUFx4f driver.

Slew correlation
----------------

Route 004's extracted slews at SS (its ``7_route.spef``) were compared pin
by pin with a global-route estimate of its ``6_grt.odb``, in two sessions of
``report_check_types -max_slew`` at a 50 ps limit (95,523 and 107,851 pins
over it). Of the 8,570 pins over 80 ps after extraction:

.. list-table::
   :header-rows: 1

   * - Extracted over estimated
     - Ratio
     - Difference
   * - median
     - 0.985
     - -1.2 ps
   * - 90th percentile
     - 1.089
     - +7.4 ps
   * - 99th percentile
     - 1.222
     - +17.7 ps
   * - largest
     - 1.419
     - +32.4 ps

The largest ratio is a BUFx2 driving ten loads (``_080920_``), 93.3 ps on
the estimate and 122.4 ps extracted, so a repair to 96 ps does not hold
120 ps. At 84 ps the largest ratio seen gives 119 ps. The constant outputs
read 125 ps on the estimate already, since repair_design leaves constant
nets alone. A first try of the output fix with ``replace_cell`` after the
placement estimate stopped repair_design with EST-0104 (inconsistent
parasitics state); the swap now goes through the database before any
estimate.

Results
-------

::

   constant outputs: 5 buffers resized to BUFx4f_ASAP7_75t_R
   hold repair: round 1, 5720 endpoints under 15 ps, 6598 cells, 0 held back by setup, hold WNS 11.1 ps
   routed estimate: setup WNS -51.2 ps, TNS -5881.9 ps, hold WNS -3.5 ps
   [INFO RSZ-0034] Found 1392 slew violations.
   [INFO RSZ-0039] Resized 603 instances.
   [INFO RSZ-0038] Inserted 1255 buffers in 828 nets.
   hold repair: round 1, 442 endpoints under 15 ps, 469 cells, 0 held back by setup, hold WNS 14.3 ps
   grt: wns_ns=0.004 tns_ns=0.000 hold_ns=0.014 overflow=0

.. list-table::
   :header-rows: 1

   * - Figure
     - Global route 006
     - Global route 007
   * - Setup / hold on the estimate
     - +5 / +10 ps
     - +4 / +14 ps
   * - Hold cells
     - 5,115 (2.69% of cell area)
     - 7,210 (3.67%)
   * - Cells, cell area (fill and taps left out)
     - 97,833, 13,912.7 um2
     - 101,121, 14,180.4 um2
   * - M2 / M3 use
     - 58.3 / 54.6%
     - 58.4 / 54.8%
   * - Fill windows over 75% after global route
     - 69 (max 85.4%)
     - 103 (max 87.2%, beside the tree root)

The fill check after global route fails more widely, with the same fullest
window beside the tree's root. Route 004 routed clean with 96 windows over
75%, so the route was started (Route 005).

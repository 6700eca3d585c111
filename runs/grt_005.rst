Global route 005: layer adjustments by layer, hold guard in functional mode
==========================================================================

The cause
---------

Two findings from Global route 004 and Sign-off 003 led to this run.

- With a flat layer adjustment of 0.25, the global route read 48.7% use of
  M2 and 47.5% of M3 but only 14.8% of M5 and 0.6% of M7, and the usage map
  (``runs/ptu_congestion.png``) showed the bands' M2 to M4 at 90% and more
  over most of their GCells. The detailed router left 92% of its violations
  on M2 to M4 (Route 003).
- A comparison of hold slack at FF on the same 11,562 endpoints, the global
  route estimate of Global route 004 against the extracted Sign-off 003
  database, put extraction 5.5 ps below the estimate at the 1st percentile
  and 8.6 ps at the worst. The 273 endpoints that failed hold after routing
  already read down to -17.5 ps on the estimate. Hold repair had left 37
  endpoints alone because their setup slack, read with the scan enable's
  case analysis lifted, was 1.2 ns negative, on paths that no mode has.

The fix
-------

- Layer adjustments of 0.60 on M2, 0.55 on M3, 0.40 on M4 and 0.10 on M5 to
  M7. On the Clock tree 003 database these gave no overflow and cut M2
  demand from 309,000 to 176,000 tracks.
- Hold repair reads its setup guard with the functional case analysis set.
- The repair on global-route parasitics works to 10 ps of hold, the worst
  estimate-to-extraction gap with 1.4 ps to spare.

Results
-------

``make grt`` on Placement 005::

   hold repair: round 1, 4877 endpoints under 10 ps, 5713 cells, 0 held back by setup, hold WNS 8.3 ps
   routed estimate: setup WNS -97.1 ps, TNS -6226.1 ps, hold WNS -3.0 ps
   hold repair: round 1, 338 endpoints under 10 ps, 343 cells, 0 held back by setup, hold WNS 10.0 ps
   grt: wns_ns=0.005 tns_ns=0.000 hold_ns=0.010 overflow=0

.. list-table::
   :header-rows: 1

   * - Layer
     - Use, Global route 004
     - Use, Global route 005
   * - M2 / M3 / M4
     - 48.7 / 47.5 / 35.6%
     - 59.6 / 57.6 / 43.3% (of less capacity)
   * - M5 / M6 / M7
     - 14.8 / 19.4 / 0.6%
     - 18.4 / 19.8 / 1.2%
   * - Demand, all layers
     - 1,171,076
     - 989,531
   * - Wire length
     - 871,219 um
     - 748,360 um

.. list-table::
   :header-rows: 1

   * - Figure
     - Global route 004
     - Global route 005
   * - Setup WNS, estimate
     - -55 ps
     - +5 ps
   * - Hold WNS, estimate
     - -13 ps
     - +10 ps
   * - Hold cells
     - 4,358
     - 6,232 (465.6 um2, 3.32% of cell area)
   * - Cell area
     - 14,065.5 um2
     - 14,033.6 um2
   * - SLVT share
     - 11.03% (Sign-off 003)
     - 10.83%

What is left
------------

The placer does not see the adjustments (global placement is not
routability-driven), and whether the detailed router realises them is
judged by Route 004.

Sign-off 003: whole run on Route 003 with ECO 001
=================================================

The run
-------

``make signoff SIGNOFF_FLAGS=--record`` at commit 3d03b0e, with the stages
rebuilt from Placement 004 on (Clock tree 003, Global route 004, Route 003
with two passes, ECO 001, the final stage and the GDS). ``signoff run``
took 44 minutes; the scan shift and reset simulations and the chain check
passed beside it. Its verdict::

   SIGNOFF OPEN ptu (not signed off): 23 passed; open: routing, drc, lvs, slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off 001
     - Sign-off 003
   * - Setup WNS, worst corner
     - -102.6 ps (103 endpoints)
     - +4.2 ps
   * - Hold WNS at SS / TT / FF
     - +12.4 / +4.1 / -17.9 ps
     - -20.5 (78) / -17.2 (146) / -18.5 ps (257)
   * - Pins over the 120 ps slew limit at SS / TT / FF
     - 324 / 32 / 20
     - 7 / 0 / 0
   * - Port-register spread at SS / TT / FF
     - 42.4 / 38.1 / 35.0 ps
     - 25.1 / 20.6 / 18.4 ps
   * - Routing markers (shorts)
     - 27,036 (3,992)
     - 15,083 (2,293)
   * - DRC markers judged, on 69 of 345 windows
     - 1,200 in 14 rules
     - 666 in 10 rules
   * - LVS shorts
     - 1,211
     - 989
   * - Hold cells, share of cell area
     - 5,253, 2.84%
     - 4,358, 2.28%
   * - Power on the workload at TT
     - 97.06 mW
     - 96.82 mW
   * - Wire length
     - 795,991 um
     - 688,058 um

IR drop stays at 2.88% (VDD) and 2.81% (VSS), set by the macros' powers.

What failed or went unchecked
-----------------------------

- Hold fails at every corner, the worst paths from input ports to their
  edge registers. Hold repair worked on global-route parasitics, which read
  them as met.
- Seven clock-tree pins at SS read up to 124.9 ps, and the own clock-tree
  slew check fails there.
- Routing, DRC and LVS stay open from the unfinished route. The DRC deck
  ran on 69 of the 345 windows that ``signoff`` chose.

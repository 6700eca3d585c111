Sign-off 004: the first clean route
===================================

The run
-------

Route 004 (the layout of commit 98e0d30: Placement 005, the tree script of
Clock tree 003, Global route 005) went through ``flow/final.tcl`` and the
GDS stream of commit e2464ba without the routed ECO stage, whose detailed
route was stopped (ECO 002). The routed database was copied as the final
stage's input in a build folder of its own (``pnr_noeco``). The five steps
of ``make signoff`` then ran on it side by side: ``signoff run
signoff/ptu.toml --record``, the scan shift and reset simulations, the own
layout checks and the chain check. ``runs/signoff.csv`` is renewed from it.

Verdict::

   SIGNOFF FAIL ptu (not signed off): 23 passed; failed: routing, drc, lvs; open: slack, electrical

Routing, DRC and LVS failed only because their pending rows were stale
("nothing fails under the pending row ... remove the row"); every item of
the three passed, and the rows are removed.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off 003
     - Sign-off 004
   * - Routing markers
     - 15,083 (2,293 shorts)
     - 0 (0 opens, 0 shorts)
   * - DRC, judged rules, 69 of 345 windows
     - 666
     - 0
   * - LVS shorts
     - 989
     - 0
   * - Setup, SS / TT / FF
     - +4.2 ps (SS, after 137 swaps)
     - +5.3 / +122.7 / +187.5 ps (no ECO)
   * - Hold, SS / TT / FF
     - -20.5 / -17.2 / -18.5 ps (78 / 146 / 257)
     - +14.1 / +7.4 / -0.4 ps (0 / 0 / 1)
   * - Slew over 120 ps at SS
     - 7 clock pins, 124.9 ps
     - 21 pins, 135.9 ps at ``axi_awaddr[0]``
   * - Own clock-tree slew, SS / TT / FF, limit 90 ps
     - 124.9 / 114.4 / 114.3 ps (at 120 ps)
     - 128.2 / 111.1 / 106.5 ps
   * - Port-register spread, ``clk_core``, SS / TT
     - 25.1 / 20.6 ps
     - 34.2 / 26.0 ps
   * - Hold cells, SLVT share
     - 2.28%, 11.03%
     - 3.32%, 10.83%
   * - Wire length
     - 688,058 um
     - 566,159 um
   * - Power, workload, TT / IR drop VDD
     - 96.82 mW / 2.88%
     - 96.77 mW / 2.87%
   * - Die area, aspect
     - 31,585 um2, 1.59
     - 31,585 um2, 1.59

The scan shift through all 16 chains, the reset four-state simulation and
the chain check passed. The own checks failed only on the clock-tree slew,
now judged at 90 ps at every corner and mode.

What is left
------------

- One hold endpoint at FF, -0.4 ps, on a scan-in pin; the routed ECO stage
  would cover it once its detailed route is kept to the touched nets.
- Slew over 120 ps at SS on 21 pins, among them the constant output
  ``axi_awaddr[0]`` and some data nets, and the tree of Clock tree 003. The
  tree of Clock tree 004 was not in this layout.
- Setup at SS has 5.3 ps of margin without the ECO's threshold swaps; the
  ECO revision needs more (ECO revision 001).

Sign-off 005: Route 005 with every check passing
================================================

The run
-------

``make signoff-base SIGNOFF_FLAGS=--record`` on Route 005 (flow of commit
776311f, routed ECO stage of e69cc7d), on 5 cores for ``signoff`` beside
the ECO revision's edit and route. The routed ECO stage read Route 005's
extraction at SS and FF together::

   routed: setup WNS 2.4 ps, TNS 0.0 ps, hold WNS 4.9 ps
   hold repair: round 1, 0 endpoints under 1 ps, 0 cells, 0 held back by setup, hold WNS 4.9 ps
   eco: max round 1, 3 failing endpoints, 24 cells to SL, setup WNS 10.3 ps, hold WNS 4.9 ps
   eco touched: 24 of 106209 instances touched (0.02%): 0 added, 0 resized, 24 swapped, 0 moved, 0 removed
   eco route: every net is routed, the router is not run

No pin was over 120 ps, so the transition repair had nothing to do, and
the 24 threshold swaps needed no routing. A first try of this stage had
started its incremental global route before the swaps, which took the
wires off 52 nets and started a detailed route of the whole design; it
was stopped and the stage was corrected (commit e69cc7d).

Verdict::

   SIGNOFF FAIL ptu (not signed off): 26 passed; failed: slack, electrical

Slack and electrical failed only on their pending rows, which named the
misses of Sign-off 004 ("nothing fails under the pending row"). Every
item of both checks passed, so the rows and the file were removed, and
the verdict of this layout is renewed by Sign-off 006.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off 004 (Route 004)
     - Sign-off 005 (Route 005)
   * - Setup, SS / TT / FF
     - +5.3 / +122.7 / +187.5 ps
     - +10.2 / +125.1 / +186.5 ps
   * - Hold, SS / TT / FF
     - +14.1 / +7.4 / -0.4 ps
     - +26.4 / +16.8 / +4.9 ps
   * - Worst slew at SS
     - 135.9 ps (21 pins over 120 ps)
     - 107.2 ps at ``axi_wdata[58]`` (none over)
   * - Own clock-tree check, SS / TT / FF
     - 128.2 / 111.1 / 106.5 ps
     - 78.1 / 71.8 / 71.9 ps
   * - Port-register spread, ``clk_core``, SS
     - 34.2 ps
     - 19.6 ps
   * - Hold cells, SLVT share
     - 3.32%, 10.83%
     - 3.67%, 10.52%
   * - Routing markers, DRC, LVS shorts
     - 0, 0, 0
     - 0, 0, 0
   * - Wire length
     - 566,159 um
     - 533,182 um
   * - Power on the workload, TT
     - 96.77 mW
     - 97.12 mW
   * - IR drop, VDD
     - 2.87%
     - 2.88%

The scan shift through all 16 chains, the reset four-state simulation, the
chain check and the own layout checks (all six corner and mode sessions)
passed. The worst FF hold endpoint is the bank count SRAM's write data
from ``a2_counts`` (+4.9 ps), the path of the early launch that was noted
in Global route 004.

Stage times
-----------

Measured in this session on the flow's thread counts: global route 40
min (8 threads), detailed route 97 min with pin access (12 threads),
extraction and the routed ECO stage 17 min, fill, final extraction and GDS 10 min,
``make signoff-base`` 55 min on 5 cores. Synthesis to the tree (about 35
min, Sign-off 004's runs) was not rerun. From a clean checkout, the base
revision to its sign-off verdict therefore takes about 4.3 hours.

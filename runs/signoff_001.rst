Sign-off 001: the first full sign-off run on the routed design
==============================================================

The run
-------

``make signoff SIGNOFF_FLAGS=--record`` on the Route 001 database (two
router passes, 24,277 router violations), at commit 5bbdca8 with
``flow/final.tcl`` listing the fillers of all three threshold flavours and
``patience = 4`` in ``signoff/ptu.toml``. The final stage took 3.5 minutes
for fill, the final views and extraction, and the GDS. The five sign-off
steps then ran side by side for 30 minutes:

=============== ====== =====================================================
step            exit   result
=============== ====== =====================================================
signoff-run     2      SIGNOFF FAIL (see below)
scan-sim        0      16 chains of up to 1,065 flops shift correctly (589 s)
reset-sim       0      the control outputs are known after reset
check-chains    0      all 16 chains pass on the final database
own-checks      2      clock-tree slew fails at SS and FF; the rest passes
=============== ====== =====================================================

``signoff run`` (1.6d), both modes, SS, TT and FF, extracted parasitics::

   SIGNOFF FAIL ptu (not signed off): 11 passed; failed: gatesim, equiv, rtl,
   structure, crossings, macros, grid, antenna, power, ir, corners,
   parasitics, clocks, record; open: routing, drc, lvs, slack, electrical;
   not applicable: frozen, rebuilt, levels, faults

Every check listed as failed failed only on its item ``pending/*``
("nothing fails under the pending row ... remove the row"): the pending
list still held the rows written before the final stage had run, and all
their other items passed. ``record`` failed for the same reason and wrote
its 21 figures to ``runs/signoff.csv``. The pending list now holds only the
five open checks and the project's clock-slew miss.

Figures
-------

- Setup at SS in func: -102.6 ps, 103 of 33,123 endpoints, 3.087 ns in all,
  worst from a read pointer to a write pointer of one scoreboard queue;
  outputs -69.7 ps (5 of 2,366). TT +76.1 ps, FF +158.3 ps.
- Hold: SS +12.4 ps, TT +4.1 ps, FF -17.9 ps (27 endpoints, SRAM write-data
  pins). Shift mode: removal of ``rst_core_n`` at the core reset
  synchroniser -61.3 ps at SS, -46.0 at TT, -34.8 at FF; shift setup
  +961.9 ps at SS.
- Electrical: 324 pins over the 120 ps slew limit at SS (worst 249.4 ps at a
  scan input behind a hold chain), 32 at TT, 20 at FF (worst 158.6 ps at
  ``clkbuf_leaf_134_clk_core_regs/A``).
- Routing: 27,036 markers in 36 classes, 3,992 of them shorts. DRC: 1,200
  markers in 14 rules that stock blocks keep clean, on 69 of 345 windows,
  all beside router violations; 50,106 more in 18 rules that stock blocks
  break too, not judged. LVS: 1,211 shorts, VDD to VSS among them.
- Power 97.06 mW at TT on the workload (macros 75.2 mW, clock 9.3 mW,
  leakage 1.7 mW). IR drop 2.88% on VDD and 2.81% on VSS (limit 3%), worst
  at the fence SRAM.
- Area: die 31,584.7 um2, core 30,800.8 um2, cells 13,991.9 um2; 78,682
  synthesized cells; wire 795,991 um.
- Own checks: SLVT share 10.85% (limit 25%), hold cells 2.84% of cell area
  (5,253 cells; limit 8%), utilization 61.7% of the core and 54.3% of the
  area free of macros; port-register spread at SS 42.4 ps in func (limit
  55.6 ps) and 37.3 ps in shift; insertion at SS 424.9 ps (382.5 to
  452.7); clock-tree slew 164.0 ps at SS on 32 pins and 158.6 ps at FF on
  20, all at leaf buffers under one branch buffer.

What decided what
-----------------

- Crossings, equivalence, gate simulation, structure, macros, grid, IR and
  power all pass on the routed design: none of these needs work before the
  routing and timing closure.
- The routing, DRC and LVS misses have one cause, the unfinished router
  search; the DRC and LVS markers sit at its violation sites.
- The setup misses sit at SS only, so they are a matter of slow-corner
  repair, not architecture; the FF hold misses are the SRAM write pins.
- The shift-mode removal miss at the reset synchroniser is new: the
  functional mode does not show it. Its cause was not yet read.
- The electrical misses are of two kinds: long scan and hold-chain nets at
  SS, and one clock branch net at every corner.

Sign-off 002: slack and electrical after the shift-mode reset constraint
------------------------------------------------------------------------

The shift SDC had no counterpart to the functional SDC's hold exception on
the reset ports, so the release of ``rst_core_n`` at the clear pins of the
core reset synchronizer was checked for removal with a zero input delay.
``constraints/ptu_shift.sdc`` now drops the hold and removal checks from
each reset port to the two clear pins of its own synchronizer only, with
the argument beside it; the bypassed reset that ``test_mode`` hands to the
rest of the block keeps its checks.

``signoff run signoff/ptu.toml --only slack,electrical`` on the same
database (787 s)::

   OPEN  slack        38 of 42 items passed, 787 s
   figures: period_ns=1.111 setup_slack_ns=-0.10263 hold_slack_ns=-0.017889
   SIGNOFF PARTIAL ptu (not signed off): 0 passed; open: slack, electrical

The three removal items are gone; setup, output setup and the FF hold
misses are as in Sign-off 001, and so is every electrical figure. The worst
hold is now -17.9 ps at FF. A second ``--only slack --record`` run
renewed the hold figure in ``runs/signoff.csv`` (-17.9 ps), and a
``--only exceptions,constrained --record`` run (1,871 s, both checks pass)
renewed the exception counts (17 exceptions, 440 excepted endpoints,
against 15 and 436); the other figures are those of Sign-off 001.

The own checks now run at TT too (``make own-checks``, six sessions, on the
same database): port-register spread 38.1 ps in func at TT, insertion
306.0 ps, clock-tree slew 156.2 ps on 23 pins; every other item as at SS
and FF.

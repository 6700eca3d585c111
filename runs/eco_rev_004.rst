ECO revision 004: the second stepping routed and signed off
===========================================================

The run
-------

``make build/pnr_eco/6_final.gds`` and ``make signoff-eco
SIGNOFF_FLAGS=--record SIGNOFF_CORES=8`` at commit 50d85c9, on the final
database of Route 005 (the first stepping, Sign-off 006). The edit is
ECO revision 003's (the edit stage's inputs are unchanged since commit
e69cc7d); the route and the new routed repair round are this run's.
Detailed routing ran on 12 threads, the other stages on 8.

Stages
------

1. Edit (``flow/eco_rev.tcl``, ``build/pnr_eco/edit/``): 209 instances
   touched, 48 added (4 hold, 44 transition buffers), 31 resized and 130
   threshold swaps; setup +10.3 ps and hold +2.8 ps on the edit session's
   reading; 144 nets without wires (ECO revision 003).
2. Route (``flow/eco_rev_route.tcl``): 6.9 minutes of pin access, then
   four passes, clean::

      Number of violations = 423.   (11.3 min)
      Number of violations = 9.     (10.8 min)
      Number of violations = 3.
      Number of violations = 0.
      eco route: attempt 1 took 1819 s
      eco antenna round 1: 0 nets over the ratio
      eco route: every net with two or more pins has wires

   Peak memory 31.3 GB.
3. Routed repair (``flow/eco_rev_post.tcl`` on the route's extraction,
   ``build/pnr_eco/``)::

      routed: setup WNS 10.7 ps, TNS 0.0 ps, hold WNS 2.4 ps
      port slew repair: round 1, 1 drivers: output1308 BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_SL
      hold repair: round 1, 0 endpoints under 1 ps, 0 cells
      eco touched: 1 of 106257 instances touched (0.00%): 0 added, 0 resized, 1 swapped
      eco route: every net is routed, the router is not run

4. Fill, extraction, netlist and GDS (``flow/final.tcl``, KLayout).

What the route needed
---------------------

Three attempts came before this one, all from the same edit database:

- With the clock tree's non-default rules in place, the router's first
  pass over the routed design left 1,350 markers (951 spacing between a
  clock net and VDD or VSS on M1 and M2 at the clock pins, all over the
  die) and the second 962, in 57 minutes. It was stopped. The base
  revision's route had ended with none on the same wires, and sign-off
  finds them within the technology rules, so the ECO revision's route now
  takes the rule off the 323 routed nets that carry it (no clock net loses
  its wires in the ECO).
- Without the rule, the route was clean in four passes (408, 9, 4, 0), but
  sign-off failed parasitics and lvs on 48 open nets: the net between each
  new cell and its driver had neither wires nor guides. The incremental
  global route gives no guide to a net whose pins lie in one or
  neighbouring global-routing cells, and the detailed router passes over a
  net without guides without a message. The route now gives those nets
  the guides of a local net (M1 on each pin's cell, M2 and M3 over them)
  and fails if any net of two or more pins is left without wires. That
  check, run on the open database, failed with 48 nets.
- The same sign-off failed ``axi_wdata[182]`` at 90.36 ps. Its driver
  (``output1308``, BUFx2 LVT) and its input slew were the base revision's,
  where the same session read 81.4 ps: the router had rerouted the port's
  net. ``flow/eco.tcl``'s transition
  repair passes over ports, since it looks each name up as a pin, so the
  ECO revision runs its own routed repair round, which repairs the drivers
  of output ports too. It swapped one driver to SLVT.

The detailed router rerouted 461 nets in all (sign-off's
``nets_rerouted``), against the 144 that the edit left without wires.

Sign-off 007
------------

``signoff run signoff/ptu_eco.toml`` gave **SIGNOFF PASS ptu_eco: 29
passed** (not applicable: antenna, rebuilt, levels, faults, record) in 31
minutes on 8 cores, beside the project's own steps, which all passed:
scan shift through the 16 chains and the reset four-state simulation on the
ECO netlist, the own layout checks at SS, TT and FF in both modes, the
touched-instance count and the ECO SDC check. The run renewed the
``ptu_eco`` rows of ``runs/signoff.csv``.

The frozen check found no change in logic, clock tree, placement, ports,
pins, pin order or outline against the base revision's final database
(cells_added 48, cells_resized 162, cells_moved 0, cells_removed 0). The
goal ``touched_share``, (added + removed + resized + moved) over the base
revision's placed cells, read 0.0021 against at most 0.04. The goal was
seen to fail once, with its bar set to 0.001 in a copy of the
configuration, on the edit database (0.0021).

Before and after
----------------

"Before" is the first stepping as signed off (Sign-off 006 and the own
checks on the same database). Its hold slack under the second stepping's
10 ps of uncertainty is the signed-off slack less 5 ps, and its transition
count over 90 ps is the edit session's reading (ECO revision 003).

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (first stepping)
     - After (second stepping, Sign-off 007)
   * - Hold WNS at SS, 10 ps uncertainty
     - +21.4 ps (+26.4 ps at 5 ps)
     - +21.3 ps
   * - Hold WNS at FF, 10 ps uncertainty
     - -0.1 ps (+4.9 ps at 5 ps)
     - +2.4 ps (``a2_counts[15]`` to the bank 7 SRAM's write data)
   * - Worst data-net transition at SS
     - 107.2 ps (``axi_wdata[58]``), 335 pins over 90 ps
     - 86.7 ps (``axi_wdata[38]``), none over 90 ps
   * - Setup WNS at SS
     - +10.2 ps
     - +8.1 ps
   * - Touched instances
     - 0
     - 210: 48 added, 31 resized, 131 threshold swaps, 0 moved (0.21% of
       101,121 placed cells; 0.20% of 106,209 instances with taps in
       ``make eco-count``)
   * - SLVT share of cells
     - 10.52%
     - 10.61% (10,739 of 101,169)
   * - Hold-buffer share of cell area
     - 3.67% (7,210 cells)
     - 3.67% (7,214 cells, 520.9 of 14,185.6 um2)
   * - IR drop, VDD / VSS
     - 2.88% / 2.81%
     - 2.88% / 2.81%
   * - Power on the workload, TT
     - 97.12 mW
     - 97.13 mW
   * - Clock-tree slew, own check, SS
     - 78.1 ps
     - 78.1 ps
   * - Port-register spread, ``clk_core``, SS
     - 19.6 ps
     - 20.0 ps
   * - Setup WNS at TT / FF
     - +125.1 / +186.5 ps
     - +125.9 / +186.9 ps
   * - Hold WNS at TT
     - +11.8 ps (+16.8 ps at 5 ps)
     - +12.1 ps
   * - Wire length
     - 533,182 um
     - 533,250 um
   * - Routing markers, DRC, LVS
     - 0, 0, 0
     - 0, 0, 0

``runs/ptu_eco_touched.png`` marks the touched cells, drawn from the ECO
revision's final database against the base's (``make picture-eco``).

What is left
------------

- Taking the non-default rule off the clock nets means that a new wire
  beside a clock net gets default spacing. The 461 rerouted nets were not
  compared with the clock nets' neighbours in the base revision.
- The shared ``repair_slew`` of ``flow/eco_common.tcl`` still passes over
  ports, and ``flow/eco.tcl`` (the base revision's routed ECO) would leave
  a new local net without guides in the same way. Both are left as they
  are, because the base revision's signed-off stages read them; the base
  revision's routed ECO on Route 005 added no cell and no port was over
  its limit.
- The ECO revision's detailed route costs a pass over the whole routed die
  (about 11 minutes on 12 threads, 31 GB), whatever the size of the edit.

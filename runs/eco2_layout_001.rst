ECO2 layout 001: the third stepping laid out anew with two RTL mends
====================================================================

The change
----------

Two faults of the RTL were found in every stepping:

- A burst of back-to-back fences held the oldest epoch's completion back
  until the burst ended. The fence retirer reads each epoch's fence ID
  ahead through the fence memory's single port, a fence write took the
  port first, and the intake allocated a fence at every edge. The bench's
  new sweep measured 13 to 27 cycles from the last acknowledgment to
  ``cpl_valid`` on the unmended RTL (limit 8).
- The load enable of the APB hold registers (``hold_addr``, ``hold_write``,
  ``hold_wdata``, ``hold_fence_clear``) and the set of ``request`` included
  the synchronized ``rst_apb_n``, which asserts without a clock. An APB
  reset within the setup and hold window of a capture edge could let the
  core carry out the previous access again, or one mixed from two.

Both mends are in the third stepping's RTL patch. A read that a fence write
holds back raises ``fence_hold``, which holds the next allocation for one
cycle, and ``start`` loads under ``start_enable``, a copy of the reset one
``clk_apb`` edge later. ``make ci-reset-cones`` checks the RTL structurally
(no flop without reset has an asynchronously asserting reset in the cone of
its D, enable or clock gate): the released RTL fails on ``hold_addr``,
``hold_write`` and ``hold_wdata``, the unmended third stepping also on
``hold_fence_clear``, and the mended RTL passes. The bench's latency run
ends with the fence-burst sweep: 13 to 27 cycles before the mend, 6 after
at every offset.

The mends change logic in the intake, the retirer and the APB crossing, so
the third stepping is laid out anew from the synthesis of its patched RTL
(79,179 cells) by the first stepping's flow, with the second stepping's SDC
(10 ps of hold uncertainty, 90 ps transition limit): ``make eco2``. The
rules of the gate-level ECO of ECO2 revision 001 are kept in
``eco/ptu_eco2_edit.mk``, outside the build.

First attempt, stopped before detailed routing
----------------------------------------------

The flow ran unchanged to global route, where two problems showed::

   clk_apb  tree pin slew: max 158.6 ps at u_rst_apb_sync.meta_reg/CLK, 3 over 80 ps, 3 over 90 ps, of 106 pins
   hold repair: round 1, 8107 endpoints under 15 ps, 9029 cells, 11 held back by setup, hold WNS -16.5 ps
   grt: wns_ns=-0.022 tns_ns=-0.062 hold_ns=-0.021 overflow=0

- The placer put the APB reset synchronizer beside its port on the west
  edge (x 22 um), 200 um from the APB registers on the east edge, and the
  tree builder hung both ends on one leaf.
- The worst FF hold paths ran from the client credit inputs
  (``tlbs_inv_credit[2]`` to ``credit_q_reg`` of client 14, -20.9 ps)
  through an AND3 whose other input carries the synchronized core reset.
  The reset reached those registers 52 to 67 ps inside the cycle at SS,
  and the flow's hold repair, which puts its delay at the endpoint, held
  back.

The detailed route was stopped a few minutes in. Two stages of the third
stepping's own were added, each rewriting one database of the flow in
place:

- ``flow/eco2_reset_place.tcl`` fixes the APB reset synchronizer at x 217
  um, y 70.2 um, beside the APB registers, before global placement. Fixing
  the core synchronizer at the middle of the die as well drew the
  south-west port queue to 57.7% inside its band, under the flow's 60%,
  so the core synchronizer stays with the placer.
- ``flow/eco2_port_hold.tcl``, after the tree, delays the port-side input
  of the gate ahead of an endpoint whose hold the flow's repair would hold
  back for setup. On the first placement it found 12 such inputs (20 cells,
  with 134 to 220 ps of setup room each). On the second placement it found
  none, since no credit endpoint was then short of setup.

With the APB synchronizer fixed, the APB tree read 35.9 ps at most, with
1.6 ps of spread.

Stages
------

``make eco2`` at commits 30bbe82 (through the routed ECO's edit) and
8efaff0 (its route, fill and GDS). Layout stages ran on 8 threads,
detailed routing on 12::

   cts: wns_ns=-0.077 tns_ns=-0.272 hold_ns=-0.075 cells=97347 clock_buffers=1867 area_um2=14056
   hold repair: round 1, 7813 endpoints under 15 ps, 8757 cells, 4 held back by setup, hold WNS -3.3 ps
   grt: wns_ns=-0.009 tns_ns=-0.015 hold_ns=0.007 overflow=0
   route: 25604, 3504, 2514, 119, 14, 0 markers by pass, 66.5 min, 34.7 GB peak
   routed: setup WNS -10.0 ps, TNS -10.0 ps, hold WNS 0.8 ps
   eco touched: 86 of 114635 instances touched (0.08%): 1 added, 0 resized, 85 swapped, 0 moved, 0 removed
   eco: wns_ns=0.012 tns_ns=0.000 hold_ns=0.004 to_slvt=10 to_rvt=0 hold_cells=1 backed_out=0

The clock trees at SS after the tree stage: ``clk_core`` 16,005 pins, port
registers 396.6 to 455.2 ps (33.7 ps of spread), tree pins at most 82.6 ps;
``clk_apb`` 78 pins within 1.6 ps, tree pins at most 35.9 ps. Global route
left no slew violator and no FF hold violator on the estimate. The routed
ECO (``flow/eco.tcl``) found no pin over 90 ps on the extraction, swapped 85
cells to SLVT for setup and added one hold cell.

The first stepping's ECO route (``flow/eco_route.tcl``) then read the tree's
non-default rule back on the routed clock nets and stayed at 988, 989 and
988 markers in its first three passes, for two nets without wires; it was
stopped after 30 minutes. The third stepping now routes those edits with
``flow/eco_rev_route.tcl``, which takes the rule off the 323 routed nets that
keep their wires, as the second stepping does::

   eco route: non-default rule taken off 323 routed nets
   eco route: 2 nets without wires
   eco route: guides added to 1 unrouted nets without any, widest 1.14 um
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.
   eco route: attempt 1 took 1048 s
   eco antenna round 1: 0 nets over the ratio
   eco route: every net with two or more pins has wires

Fill and GDS followed (``flow/final.tcl``).

Sign-off 010
------------

``signoff run signoff/ptu_eco2.toml -j 13 --record`` at commit 8efaff0 with
this record's documents, 24 minutes: SIGNOFF PASS, 28 checks passed; frozen
(no ``[frozen]`` table, since the stepping is laid out anew), antenna (none
in the kit), rebuilt, levels and faults not applicable, and record written,
not compared. A first attempt with ``--record --release`` together was
refused by the tool (CI and releases compare figures with the record, which
must be written in a run of its own). ``make signoff-eco2``'s own steps all
passed: scan shift through the 16 chains, reset four-state, own layout
checks at SS, TT and FF in both modes, chain trace and ECO SDC check::

   setup/func/SS   0.011585 ns, u_scoreboard.g_bank[1].u_bank.a2_forward_reg/QN to u_scoreboard.g_bank[1].u_bank.u_counts.u_macro/wdata_in[10]
   hold/func/FF    0.00433 ns, u_broadcaster.client[6].u_queue/read_slot_reg/QN to u_broadcaster.client[6].u_queue/inv_data_q[6]_reg/SI
   slew/func/SS    0 pins over; worst clkbuf_leaf_35_clk_core/A 0.08784 ns (at most 0.09)
   drop/VDD        2.8974 % (at most 3), 20.3 mV at u_fence_retirer.u_fence_mem.u_macro (118.805, 70.32)
   lines           99.865 % (at least 90), 741 of 742 covered
   all mutants     90 % (at least 85), 27 of 30 caught

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO2 revision 001 (Sign-off 009)
     - ECO2 layout 001 (Sign-off 010)
   * - Verdict
     - SIGNOFF FAIL, electrical (3 pins at 90.2 to 90.5 ps)
     - SIGNOFF PASS
   * - Setup WNS, SS / TT / FF
     - +13.4 / +126.2 / +186.0 ps
     - +11.6 / +125.7 / +185.5 ps
   * - Hold WNS, SS / TT / FF
     - +21.3 / +10.0 / +1.7 ps
     - +32.1 / +17.7 / +4.3 ps
   * - Worst transition, SS
     - 90.5 ps
     - 87.8 ps (a clock leaf; data pins below it)
   * - SLVT share, hold-cell area
     - 10.61%, 3.66%
     - 9.71%, 4.75%
   * - IR drop, VDD; power on the workload
     - 2.88%; 97.10 mW
     - 2.90%; 97.88 mW
   * - Fence burst, last acknowledgment to completion
     - 13 to 27 cycles (fault)
     - 6 cycles
   * - Reset-cone check
     - fails on the four APB hold registers
     - passes

What failed or went unchecked
-----------------------------

The first placement and its global route were abandoned as described, and
the first ECO route was stopped. The port-side hold stage inserted nothing
on the final placement, so the layout carries no cell of it; its effect was
seen only on the first placement. The fill check was not run on this
layout's stages. The hold-cell share rose from 3.66% to 4.75% with the
second stepping's 10 ps of hold uncertainty carried from the start. The
views were written (``make views-ptu_eco2``) and read back; ``clk_core``
reads 351.3 to 458.0 ps at SS there.

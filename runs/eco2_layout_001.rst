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

ECO 001: threshold swaps on the Route 003 database
==================================================

The run
-------

``make eco`` extracted the Route 003 database with the kit's extraction
rules (``flow/route_extract.tcl``, 7_route.spef), read the SPEF at SS and
FF in func mode, and swapped threshold flavours (``flow/eco.tcl``)::

   routed: setup WNS -40.4 ps, TNS -207.2 ps, hold WNS -11.1 ps
   eco: max round 1, 15 failing endpoints, 137 cells to SL, setup WNS 4.2 ps, hold WNS -11.1 ps
   eco: min round 1, 2 failing endpoints, 0 cells to R, setup WNS 4.2 ps, hold WNS -11.1 ps
   eco: wns_ns=0.004 tns_ns=0.000 hold_ns=-0.011 to_slvt=137 to_rvt=0

The 15 setup misses were the carry chains into the bank SRAMs' write data
(Global route 004). One round of swaps to SLVT, each held to 15 ps of hold
slack at its output, met them all. The two hold misses are at the same
SRAM pins, and every cell on their paths is already RVT, so the swaps
cannot slow them; they stay open.

A swap changes only the implant layers of a cell (the RVT and SLVT views of
an ASAP7 cell differ in nothing else in the LEF), so the database went to
the final stage with its routes unchanged. Flops, clock-tree and hold cells
were not swapped, because the shift-mode scan paths are not timed in this
stage.

What was not checked here
-------------------------

- Shift mode is not timed in the ECO stage. The sign-off run times both
  modes on the result.

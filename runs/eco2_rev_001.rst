ECO2 revision 001: the third stepping (ERR_FENCE) on the second stepping
=========================================================================

The run
-------

``make build/pnr_eco2/6_final.gds`` on the final database of ECO revision
004 (the second stepping, Sign-off 007), at commits 90aaed6 (edit, route,
first repair round) and d5e18a8 (second round, split, route and fill). The
edit stage's database comes from a run by hand of the committed stage with
the make file's settings, whose content stamp make then took. Detailed
routing ran on 12 threads, the other stages on 8. The RTL, bench and model
change is the patch set in eco/, and equivalence compares the result with a
synthesis of the patched RTL (``make synth-eco2``, 79,143 cells in
sign-off's count).

Stages
------

1. Edit (``flow/eco2_edit.tcl``, ``build/pnr_eco2/edit/``, about 7
   minutes). The edit list adds 141 cells: 29 capture flops beside the
   completion register, the held ``apb_pwdata[31]`` flop and its input
   buffer at the east edge, the word-7 decode, the AOI22 hold muxes, and
   an OR term into each response register bit (an AND into
   ``response_error``). It taps the resets after the test-mode mux
   (design review DR-21), stitches the core flops ahead of
   ``cpl_valid_reg`` on chain 6 (1,094 flops) and the APB flop ahead of
   ``hold_write_reg`` on chain 15 (75), and writes the chain list. The 31
   new nets that cross the die got 120 BUFx4 repeaters from the placement
   estimate at SS (60 ps aim)::

      eco2 repeaters: round 1, 31 nets over 60 ps, 31 repeaters in all
      eco2 repeaters: round 2, 59 nets over 60 ps, 90 repeaters in all
      eco2 repeaters: round 3, 30 nets over 60 ps, 120 repeaters in all
      eco2 touched: 261 touched of 101169 placed cells in the base (0.26%): 261 added

   The new port net of ``apb_pwdata[31]`` got no guide from the
   incremental global route, which stopped the first route attempt, so
   the edit gives it M1 to M4 guides itself.
2. Route (``flow/eco_rev_route.tcl``): 27 min 46 s, 31.5 GB, clean in
   five passes (1,822, 130, 116, 14, 0). Two earlier attempts were killed
   by the kernel for memory, once beside the clean full run (24.4 GB,
   Full run 001) and once beside the Release 002 sign-off runs (31.5 GB).
3. Routed repair, round 1 (``build/pnr_eco2/round1/``, 6 min)::

      routed: setup WNS 9.9 ps, TNS 0.0 ps, hold WNS -6.2 ps
      slew repair: round 1, 46 drivers, 5 swapped, 0 resized, 41 buffered
      hold repair: round 1, 6 endpoints under 1 ps, 7 cells
      eco touched: 85 of 106518 instances touched (0.08%): 51 added, 1 resized, 33 swapped

   The 41 BUFx4 went behind the 28 capture flops, whose SDFHx1 outputs
   drive their repeater chain, and behind 13 existing flops whose outputs
   gained a load (seven ``hold_addr`` bits among them). Route 25 min 51 s,
   clean (317, 7, 7, 6, 6, 0).
4. Sign-off 008 on that layout (``make signoff-eco2 SIGNOFF_FLAGS=--record``
   at commit 54d9118): every check passed but ``electrical``, with
   66 pins over 90 ps at SS, 57 of them on the capture select (28 AOI22
   pins at up to 152 ps behind the BUFx4 that the repair had put behind
   the INVx5) and the read select (28 NOR2 pins behind a BUFx4 after an
   OR2x6). A repair that buffers a driver of 28 loads with one BUFx4 makes
   it weaker, and the repair session times the new net without wires.
5. Routed repair, round 2 (``build/pnr_eco2/round2/``), on the extraction
   of round 1's route: 5 drivers over, two buffered, the rest swapped and
   resized; the read select's buffer ended at BUFx6f and the capture
   select's at BUFx5, whose 28 pins still read up to 95 ps.
6. Split (``flow/eco2_split.tcl``, ``build/pnr_eco2/split/``): the capture
   select's buffer got a copy for the eastern 14 of its 28 loads::

      eco2 split: eco2_capture_n_net from slew_fix_87 (BUFx5_ASAP7_75t_SL), 14 of 28 loads to slew_fix_87_split

   Route 23 min 56 s, 31.4 GB, clean in four passes (24, 3, 2, 0), then fill and GDS.

The new paths at SS, on the extraction of round 1's route::

   u_apb_regs.err_fence_valid_reg -> u_apb_regs.response_data[9]_reg   528.2 ps slack (four repeaters, 927.8 ps arrival)
   cpl_ready -> u_apb_regs.err_fence[16]_reg                            111.7 ps slack
   u_apb_regs.hold_addr[6]_reg -> u_apb_regs.err_fence[19]_reg          382.2 ps slack (the clear)

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Second stepping (Sign-off 007)
     - Third stepping (Sign-off 009)
   * - Setup WNS, SS / FF
     - +8.1 / +186.9 ps
     - +13.4 / +186.0 ps
   * - Hold WNS, SS / FF (10 ps uncertainty)
     - +21.3 / +2.4 ps
     - +21.3 / +1.7 ps
   * - Worst transition, SS
     - 86.7 ps
     - 90.5 ps (3 pins over 90 ps, on the read select)
   * - Touched against the start's placed cells
     - 210 of 101,121: 48 added, 31 resized, 131 swaps, 0 moved
     - 344 of 101,169: 315 added (7 hold cells, 47 transition buffers, 261 of the edit and its repeaters), 29 threshold swaps, 0 resized, 0 moved, 0 removed
   * - SLVT share
     - 10.61%
     - 10.61%
   * - Hold-cell area
     - 3.67%
     - 3.66%
   * - IR drop, VDD
     - 2.88%
     - 2.88%

The worst FF hold paths of the second stepping, the early launch of the
``a2_counts`` and ``a2_slot`` registers into the bank SRAMs' write data, read
+1.7 ps in Sign-off 008 (bank 6 ``a2_slot[0]`` and bank 7 ``a2_counts[0]``)
against +2.4 ps before. The ECO touched no cell of the banks, so the 0.7 ps
come from the reroute around them. They stay positive at 10 ps of
uncertainty and were not given hold cells, because the routed repair adds
cells below 1 ps only and another repair round costs a detailed route.

What failed or went unchecked
-----------------------------

Sign-off 008 failed on slew, as above. The two killed routes are described
under stage 2. The incremental global route left 261 of the new nets without
guides, and the route stage's local guides (M1 to M3, up to 51.3 um wide)
carried them. The 30 new flops are on 11 existing leaves (``make
eco2-clock-report``): the worst pin on those leaves reads 26.3 ps at SS and 17.0 ps at FF, and the
new flops' clock arrival is within 3.6 ps at SS of the flop whose leaf each
shares.

Sign-off 009
------------

``make signoff-eco2 SIGNOFF_FLAGS=--release`` at commit 47fd527, 38 minutes.
Every own step passed: scan shift through the 16 chains (chain 6 of 1,094
flops, chain 15 of 75), reset four-state, own layout checks at SS, TT and FF
in both modes, chain trace, touched count, ECO SDC check and the clock-leaf
report. ``signoff`` passed 29 checks, among them equiv against the patched
RTL's synthesis, rtl, frozen (30 changes excepted), bench, coverage,
mutants, slack, drc, lvs, ir and record (against Sign-off 008's figures in
``runs/signoff.csv``), and failed one::

   FAIL  electrical   11 of 13 items passed, 1149 s
        fail slew/func/SS: 3 pins over; worst eco2_read_term_4/A 0.09049 ns (at most 0.09), eco2_read_term_8/A 0.09045 ns (at most 0.09)
        fail slew/shift/SS: 3 pins over; worst eco2_read_term_4/A 0.09049 ns (at most 0.09), eco2_read_term_8/A 0.09045 ns (at most 0.09)

The read select's BUFx6f drives 28 NOR2 pins. It was under the limit on the
extraction that the split stage read and rose to 90.5 ps with the reroute of
its neighbourhood, so the split stage, which splits only nets over the limit
at its reading, left it. The third stepping is therefore not signed off,
and the two rows stand in ``signoff/pending``. The next attempt is to split
that net as well (or to split every new net of more than 16 loads in the
edit list), which costs another detailed route and sign-off run.

Clock tree 001: first trees on the placed database
=================================================

The run
-------

The trees were built by ``make cts`` on the database of Placement 003
(89,481 cells, setup WNS -1 ps at SS with ideal clocks). The stage loads the
SS corner alone. Clock wires are estimated on M5, and ``clock_tree_synthesis``
uses BUFx4, BUFx8, BUFx12 and BUFx16f in RVT with a BUFx16f root. The kit has
no CLKBUF cell, so none is in the list. Once the tree is built, the constraints
are read again with ``::clock_tree_built`` set, so the port budgets count from
the mean clock arrival. Then ``repair_timing -setup``, ``repair_design`` and
``detailed_placement`` run in turn.

The tree builder split ``clk_core`` into a register tree and a macro tree. The
macro tree carries the 21 clock pins of the 12 SRAMs together with the 152
clock gates::

   [INFO CTS-0011]  Clock net "clk_core" for macros has 173 sinks.
   [INFO CTS-0011]  Clock net "clk_core_regs" for registers has 3397 sinks.
   [INFO RSZ-0047] Found 1 long wires.
   [INFO RSZ-0048] Inserted 4 buffers in 1 nets.
   tree built: setup WNS -158.8 ps, TNS -9695.5 ps, hold WNS -89.7 ps
   [INFO RSZ-0094] Found 291 endpoints with setup violations.
   [INFO RSZ-0034] Found 1894 slew violations.
   cts: wns_ns=-0.029 tns_ns=-0.171 hold_ns=-0.088 cells=92522 clock_buffers=1658 area_um2=13552

Cause and fix
-------------

A first attempt ran without the two repairs that follow the tree. It ended
at -9 ps WNS but left 47 slew violations. The ``clk_apb`` root buffer was
placed at the middle of the APB registers on the east edge, about 220 um from
its port, so the port net read 154 ps and the root input 278 ps. After timing
repair, one data net (``net5144``, a BUFx12f repair buffer with 8 loads across
the die) also read up to 385 ps at its loads, although the placed database had
no slew violation. The flow now calls ``repair_clock_nets`` after the tree and
``repair_design`` after timing repair, as the placement stage does. The first
cut the APB insertion delay from 245 ps to 193 ps. The second found 1,894 nets
above its 90 ps target, resized 189 cells and inserted 117 buffers, which
cleared every data net. Setup WNS went from -9 ps to -29 ps with it.

.. list-table::
   :header-rows: 1

   * - Figure at SS
     - First attempt
     - Clock tree 001
   * - Setup WNS (ps)
     - -9
     - -29
   * - Setup TNS (ps)
     - -25
     - -171
   * - Hold WNS (ps)
     - -88
     - -88
   * - Slew violations (120 ps limit)
     - 47
     - 9, all on ``clk_core`` tree nets
   * - ``clk_core`` insertion delay, min to max (ps)
     - 320 to 526
     - 320 to 526
   * - ``clk_apb`` mean arrival at registers (ps)
     - 245
     - 193
   * - Cells
     - 92,401
     - 92,522
   * - Cell area (um2)
     - 13,537
     - 13,552

The worst setup paths start at the read pointers of the acknowledgment queues
in scoreboard bank 6 and end at that bank's count macro (-28.9 ps) and at the
broadcaster's window counters (-22.4 ps).

Clock figures
-------------

The project's own measurement (``scripts/clock_report.tcl``) takes each clock
pin's arrival midway between its early and late rise at SS.

.. list-table::
   :header-rows: 1

   * - Clock
     - Group
     - Pins
     - Mean (ps)
     - Min (ps)
     - Max (ps)
     - Spread about mean (ps)
   * - ``clk_core``
     - every flop
     - 15,975
     - 427.5
     - 347.4
     - 486.8
     - 80.1
   * - ``clk_core``
     - flops on port paths
     - 2,472
     - 431.2
     - 347.4
     - 459.6
     - 83.8
   * - ``clk_core``
     - SRAM clock pins
     - 12
     - 431.5
     - 371.8
     - 473.3
     - 59.7
   * - ``clk_apb``
     - flops on port paths
     - 74
     - 193.4
     - 192.3
     - 194.4
     - 1.0

The registers on ``clk_core`` port paths spread 83.8 ps about their mean, and
the limit is 56 ps (5% of the period), so the port skew check will fail on
this tree. ``report_clock_skew`` gives 278.6 ps of setup skew on ``clk_core``,
between a clock gate's clock pin (243 ps) and a flop (489 ps), and 41.6 ps on
``clk_apb``.

The SRAMs are not clocked early on average here. Their clock pins arrive from
372 ps (``u_intake.u_batch_b``) to 473 ps (``u_range_list``), against a flop
mean of 428 ps. The early ones still set the hold picture. The worst hold skew
that OpenSTA reports is -184.8 ps, from the ``rclk`` of scoreboard bank 2
(372 ps) to a flop of the same bank (524 ps). The clock gates on the macro
tree are clocked early. The gate in the worst setup skew
(``u_broadcaster.client[14].u_queue/u_entry_0_gate``) sees 243 ps.

Clock-pin slew reaches 98.3 ps at SS. The five pins above 60 ps are all SRAM
clock pins, on scoreboard banks 4 and 5 (98.3 and 96.1 ps, one leaf net),
``u_range_list`` (66.4 ps) and banks 0 and 6 (63.6 and 63.5 ps). Every flop
clock pin is under 60 ps. The 9 remaining slew violations are at the inputs of
``clk_core_regs`` leaf buffers (up to 143 ps) and the ``clk_core`` root
(125 ps). Neither repair command buffers a clock net.

What failed or went unchecked
-----------------------------

- Setup is missed by 29 ps (TNS -171 ps) at SS.
- Hold at SS is -88 ps. The worst paths run from the south client inputs
  (``tlbs_ack_valid``, ``tlbs_ack_epoch``) to the scoreboard's input
  registers, which are clocked about 100 ps after the mean arrival that the
  port budgets count from. Hold was not repaired, because setup is not met.
- Fast-corner hold was not analysed. The FF corner is the next step.
- The port-register spread (83.8 ps) is over the 56 ps limit, and nine clock
  nets are over the 120 ps slew limit.
- The 60 ps clock-pin slew limit applies at the typical corner, which was not
  loaded. The SS figures above are only an upper bound. The script counts
  register and SRAM clock pins only, not the clock gates or tree buffers.
- Timing uses placement parasitics. No global route was run after the tree,
  so overflow was not measured.
- The SRAM models have a typical view only, so every SRAM figure is an
  estimate.

Clock tree 004: smaller clusters and a buffered clock port
==========================================================

The cause
---------

The second stepping keeps the clock tree and limits every pin to 90 ps, so
the tree is built to 90 ps at SS in the base revision too. Sign-off 003 read
124.9 ps at SS on extracted parasitics. On the tree stage's own estimate
(``set_wire_rc -clock -layer M5``) the Clock tree 003 database has 45 tree
pins over 90 ps. They are of three kinds:

- inputs of the copies under the four level-2 buffers of the register tree
  (``clkbuf_split_22/A`` 123.5 ps), whose nets spread over 77 to 89 um once
  the copies hung on them,
- inputs of the level-4 branch buffers on the same nets
  (``clkbuf_4_4_0_clk_core_regs/A`` 119.4 ps),
- the two loads of the port net, at up to 113 um from the west-edge pin that
  the port's BUFx4 drives (``clkbuf_0_clk_core/A`` 126.2 ps and
  ``delaybuf_30_clk_core/A`` 108.6 ps).

Each is a wire-RC limit, so the fix is shorter branches.

The target on the estimate
--------------------------

On the routed Sign-off 003 database the extracted slew of tree buffer inputs
ran from 0.73 to 1.06 times the estimate (``clkbuf_0_clk_core/A`` 126.2 ps
estimated and 92.4 ps extracted, ``clkbuf_split_32/A`` 117.8 and 124.9 ps).
A pin at 85 ps on the estimate can therefore read 90 ps after routing. The
tree stage aims at 80 ps, which leaves about 5 ps for the timing repair,
legalization and router detours that follow it.

The fix
-------

The builder stops adding H-tree levels once a sub-region holds fewer than
15 sinks. With its own cluster choice (20 registers within 50 um) the
register tree had 213 clusters and stopped at level 4, so each level-4
buffer drove 14 leaf buffers over 40 um. Clusters of at most 12 registers
within 40 um give 284 clusters and a fifth level with 9 per sub-region. The
gate tree (the 152 clock gates, which the builder treats as macros) had 38
clusters of 4 and two levels, and clusters of 2 within 50 um give 76 and a
third level. The builder places both trees' levels itself and balances them
against each other, so the register tree stays balanced, and
``balance_gated_branches`` delays 35 clock gates instead of 50.

A BUFx16f is placed beside the ``clk_core`` pin (``buffer_clock_port``) and
takes over every load of the port, so the port drives 2 um of wire and the
113 um wire to the root is driven by the BUFx16f.

The split copies (``split_slow_tree_nets``) are removed. No slow branch is
left for them, and they slowed their parents' nets.

Trials
------

Every trial ran the tree stage at SS on a copy of the Placement 004 stitched
database. Slew is on the estimate and counts every pin of the clock nets.
A trial that stopped at the balanced tree reports WNS before timing repair.
The whole stage reports WNS after it. Tree buffers count every buffer that
the tree stage added (``clkbuf``, ``delaybuf`` and ``clkload`` names), and
``clkbuf`` names alone are what the stage summary counts.

.. list-table::
   :header-rows: 1

   * - Trial
     - Pins over 80 / 90 ps, worst pin
     - Port-register spread, mean
     - Buffers, area
     - Setup / hold WNS
   * - Clock tree 003 as built, with copies
     - 50 / 45, 126.2 ps at ``clkbuf_0_clk_core/A``
     - 27.3 ps, 429.8 ps
     - 1,746 ``clkbuf``
     - -26 / -67 ps after the stage
   * - Registers 12 within 40 um, port buffer, no copies (fences joined)
     - 13 / 5, 114.6 ps at ``clkbuf_leaf_37_clk_core/A`` (gate tree)
     - 28.4 ps, 419.5 ps
     - 2,217 tree, 625.0 um2
     - -113 / -64 ps before repair
   * - The same and gates 4 within 50 um (fences not joined)
     - 2 / 0, 84.5 ps at ``clkbuf_leaf_14_clk_core/A``
     - 39.3 ps, 410.3 ps
     - 2,176 tree, 620.6 um2
     - -87 / -57 ps before repair
   * - The same without fences, whole stage
     - 22 / 11, 106.4 ps at ``clkbuf_leaf_14_clk_core/A``
     - 25.8 ps, 396.7 ps
     - 1,796 ``clkbuf``
     - -32 / -54 ps after the stage
   * - Gates in clusters of 1
     - the builder found no clustering (0 sinks) and the session stopped in the APB tree
     - not measured
     - not measured
     - not measured
   * - Gates 2 within 50 um without fences, whole stage, kept
     - 5 / 0, 87.1 ps at ``clkbuf_leaf_202_clk_core_regs/A``
     - 25.5 ps, 416.5 ps
     - 1,844 ``clkbuf``, 2,231 tree, 637.6 um2
     - -32 / -56 ps after the stage

The first trial ran while the flow still joined new cells to the port-band
fences. The later ones ran without that step, and on the fenced database
the legalizer pushed tree cells out of the bands by up to 41.2 um, which
moved both the slew and the spread. Because the current floorplan makes no
fences, the whole-stage runs used a copy of the database with its 24 fence
groups removed. Their largest legalization move is 17.9 um (15.3 um in
Clock tree 003).

From the kept run::

   [INFO CTS-0019]  Total number of sinks after clustering: 76.
   [INFO CTS-0019]  Total number of sinks after clustering: 284.
   port buffer: clkbuf_port_clk_core at 2.1, 70.5 um
   balance: 35 buffers added, 0 clock gates still early
   tree balanced: setup WNS -111.9 ps, TNS -6424.4 ps, hold WNS -56.1 ps
   cts: wns_ns=-0.032 tns_ns=-0.127 hold_ns=-0.056 cells=92984 clock_buffers=1844 area_um2=13603

   clock    group    pins  mean_ps   min_ps   max_ps spread_ps
   clk_core all     15975    418.5    388.9    452.2     33.7
   clk_core port     2490    416.5    391.0    435.3     25.5
   clk_core macro      12    428.7    407.6    438.1     21.1
   clk_core tree pin slew: max 87.1 ps at clkbuf_leaf_202_clk_core_regs/A, 5 over 80 ps, 0 over 90 ps, of 21211 pins

Clock-tree slew check
---------------------

The own clock-tree slew check now judges every pin at 90 ps in every corner
and mode, and the summary refuses a report whose clock slew limit is looser
than 90 ps. A single SS functional session on the Sign-off 003 database,
with its extracted parasitics, fails on 34 pins::

   own checks: clock_slew_clk_core FAIL, max 124.9 ps at clkbuf_split_32/A, 34 of 21023 pins over
   own checks: clock_slew_clk_apb PASS, max 41.3 ps at wire10588/A, 0 of 110 pins over
   own checks summary: FAIL, 1 failed

The Sign-off 003 reports from all six sessions, which were judged at
120 ps, are refused by the summary::

   ss_func | report unreadable, clock_slew_clk_core is judged at 'at most 120 ps', not at most 90 ps | | FAIL

The other five sessions were not rerun at 90 ps.

What is left
------------

- The five pins over 80 ps are all leaf-buffer inputs on one net
  (``clknet_5_21__leaf_clk_core_regs``, 8 loads over 39 x 33 um in the
  south-east corner, driven from 30 um away). At 1.06 times the estimate
  the worst would read about 92 ps after routing.
- The tree was not routed or extracted, so the 90 ps figure after routing is
  not yet measured. Only the functional mode was run.
- Setup WNS after the stage is -32 ps (-26 ps in Clock tree 003). Timing
  repair ends at -11.8 ps, and the slew repair after it leaves -32 ps.
- The kept session wrote its database and summary but returned exit status
  1 with no error in its log. A second run of the same script, with its
  error output kept, returned 0 and the same summary line, so the cause was
  not found.

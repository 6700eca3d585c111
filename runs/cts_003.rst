Clock tree 003: slow branch nets split
======================================

The cause
---------

Sign-off 001 read up to 164.0 ps at SS on 32 clock-tree pins, all of them
leaf-buffer inputs under a few branch buffers. On the Clock tree 002
database the tree stage already showed them: each BUFx16f branch buffer
drove 12 to 18 leaf buffers over nets of about 75 x 30 um, and 12 tree pins
were over 120 ps on placement parasitics (134.1 ps worst). The tree report
counted only flop and macro clock pins, so it showed 48.9 ps.

Trials
------

Each trial ran the tree stage on a scratch copy of a stitched database.

.. list-table::
   :header-rows: 1

   * - Trial
     - Tree pins over 120 ps, worst
     - Port-register spread
   * - Clock tree 002 as built (old placement)
     - 12, 134.1 ps
     - 28.0 ps
   * - ``configure_cts_characterization -max_slew 60e-12``
     - the same tree, 12, 136.9 ps
     - 28.2 ps
   * - Branch drivers upsized to BUFx24 (three rounds)
     - no change at the slow pins (134.1 ps)
     - not measured
   * - Slow nets split, a new buffer per half (one more level)
     - not measured
     - 45.0 ps
   * - Slow nets split, a copy of the driver for the far half, two rounds at 80 ps (old placement)
     - 7, 125.7 ps
     - 30.5 ps
   * - The same, three rounds at 75 ps (Placement 004)
     - 105, 229.0 ps
     - 37.3 ps
   * - ``-distance_between_buffers 30`` (Placement 004)
     - 11, 143.0 ps
     - 26.7 ps
   * - ``-distance_between_buffers 50`` (Placement 004)
     - 12, 159.2 ps
     - 28.0 ps
   * - Copies, two rounds at 80 ps (Placement 004), kept
     - 8, 126.2 ps
     - 27.3 ps

The slew of these nets comes from the wire's own RC, so a larger driver
does not help. A new buffer level in each half fixed the slew but delayed
those branches by about 20 ps against the rest. A copy of the driver keeps
the level count. Each copy adds a load to the parent net, though, and a
third round split parents whose new loads lay far apart, which made them
slower still.

Result
------

``make cts`` on Placement 004, with the copies (``split_slow_tree_nets`` in
``flow/clock_balance.tcl``)::

   split: round 1, 14 branch nets over 80 ps split
   split: round 2, 23 branch nets over 80 ps split
   tree balanced: setup WNS -124.2 ps, TNS -7559.5 ps, hold WNS -56.2 ps
   cts: wns_ns=-0.026 tns_ns=-0.026 hold_ns=-0.067 cells=92913 clock_buffers=1746 area_um2=13584

   clock    group    pins  mean_ps   min_ps   max_ps spread_ps
   clk_core all     15975    431.4    399.6    470.0     38.5
   clk_core port     2490    429.8    402.5    447.4     27.3

What is left
------------

Eight tree pins stay over 120 ps on placement parasitics, the worst at the
root buffer's input (126.2 ps, the wire from the west-edge port) and the
rest at parents of copies (up to 123.5 ps). Routed parasitics read these
nets slower than the placement estimate (Global route 003 read 174.0 ps
where the tree stage read 134.1 ps), so the clock-tree slew check is
expected to stay open.

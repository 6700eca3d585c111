Global route 004: on Placement 004 and Clock tree 003
=====================================================

The run
-------

``make grt`` on the Clock tree 003 database, with the same script as Global
route 003. The first route needed two extra passes to clear its overflow,
and the final route had none. The whole stage took 20 minutes, against
about 110 for Global route 003, because the hold rounds and repairs had
far less to do::

   hold repair: round 1, 3588 endpoints under 10 ps, 4057 cells, 37 held back by setup, hold WNS -16.4 ps, setup WNS -1226.6 ps
   Total          3956431       1171076           29.60%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 871219 um
   routed estimate: setup WNS -104.5 ps, TNS -9681.2 ps, hold WNS -21.6 ps
   hold repair: round 1, 197 endpoints under 5 ps, 221 cells, 2 held back by setup, hold WNS -12.9 ps, setup WNS -1206.2 ps
   grt: wns_ns=-0.055 tns_ns=-0.418 hold_ns=-0.013 overflow=0

The setup WNS of the hold-repair lines is taken with case analysis lifted,
so it includes the shift paths timed against the functional clock.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure, global-route parasitics
     - Global route 003
     - Global route 004
   * - Setup WNS / TNS at SS
     - -88 ps / -1.637 ns
     - -55.5 ps / -0.418 ns
   * - Hold WNS at FF
     - -14 ps
     - -12.9 ps (2 endpoints)
   * - Hold cells
     - 5,253
     - 4,358
   * - Pins over the 120 ps slew limit
     - many signal pins, worst 247.7 ps at hold cells and scan inputs in the crowded bands
     - 16, all clock-tree buffer inputs, worst 137.4 ps
   * - Overflow
     - 0
     - 0

The setup misses all end at the write-data pins of the bank SRAMs. Their
paths run from the bank's ``a2_forward`` and ``a2_counts`` registers through
a chain of six AND3x1 gates (the carry of the count increment, 76 ps each at
SS) and then a hold chain of an HB4xp67 and a BUFx2 (164 ps). The two hold
misses are at the same pins, from ``a2_counts`` registers whose clock
arrives 51 ps ahead of the SRAM's at FF, against the SRAM's 50 ps hold
time; their setup slack left no room for a hold chain.

What is left
------------

- The clock-tree slew remains over the limit at 16 branch inputs.
- The write-data paths of the bank SRAMs need setup and hold at once. The
  ECO stage can speed the carry chain by threshold swaps, which needs no
  routing, but hold at FF needs either delay on the short paths or an SRAM
  clock that arrives with the registers' clock.

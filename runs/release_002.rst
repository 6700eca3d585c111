Release 002: signoff run --release on the first two steppings
=============================================================

``signoff run signoff/ptu.toml --release -j 5`` and ``signoff run
signoff/ptu_eco.toml --release -j 5``, side by side, at commit 5502373 on the
layouts of Route 005 (Sign-off 006) and ECO revision 004 (Sign-off 007),
started at 21:17. The layouts are those of release 1.0. What changed in
the configurations since Release 001 is the second stepping's design
description (``design_eco.json``, which names its own flow SDC) and the
size comments.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Wall time
     - Largest process
   * - ``ptu``
     - SIGNOFF PASS: 29 passed; not applicable: frozen, antenna, rebuilt,
       levels, faults
     - 44 min 48 s
     - 11.0 GB
   * - ``ptu_eco``
     - SIGNOFF PASS: 30 passed; not applicable: antenna, rebuilt, levels,
       faults
     - 46 min 8 s
     - 12.2 GB

Every figure equals Release 001's, among them setup +10.2 and +8.1 ps and
hold +4.9 and +2.4 ps, and both record checks passed (24 and 25 items).
The machine's used memory reached 44.8 GB at 21:47 with both runs and a
bench build beside them, so ``make signoff`` now runs the third stepping's
sign-off after the first two instead of beside them. For the first six
minutes the third stepping's first detailed route also ran, and the kernel
killed that route for memory at 31.5 GB; the sign-off runs were not
touched.

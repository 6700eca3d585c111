Release 001: signoff run --release on both steppings
====================================================

``signoff run signoff/ptu.toml --release -j 7`` and ``signoff run
signoff/ptu_eco.toml --release -j 7``, side by side, at commit a28dba3 on the
layouts of Sign-off 006 (Route 005) and Sign-off 007 (ECO revision 004).
Each took about 40 minutes. The verdict lines, with every check's line::

   ptu:
      N/A   frozen       the configuration freezes nothing
      N/A   rebuilt      no [[rebuilt]] view is listed
      PASS  lock         2 of 2 items passed, 0 s
      PASS  design       14 of 14 items passed, 2 s
      PASS  size         2 of 2 items passed, 68 s
      PASS  structure    7 of 7 items passed, 78 s
      N/A   antenna      the kit has no antenna rules
      PASS  equiv        6 of 6 items passed, 222 s
      PASS  bench        16 of 16 items passed, 258 s
      PASS  placement    4 of 4 items passed, 280 s
      PASS  grid         7 of 7 items passed, 408 s
      PASS  crossings    7 of 7 items passed, 410 s
      PASS  coverage     3 of 3 items passed, 588 s
      PASS  lvs          7 of 7 items passed, 726 s
      PASS  parasitics   3 of 3 items passed, 1144 s
      PASS  electrical   13 of 13 items passed, 1144 s
      PASS  slack        42 of 42 items passed, 1151 s
      PASS  corners      11 of 11 items passed, 1152 s
      PASS  power        4 of 4 items passed, 1739 s
      PASS  rtl          6 of 6 items passed, 1758 s
      PASS  gatesim      24 of 24 items passed, 1849 s
      PASS  exceptions   3 of 3 items passed, 2185 s
      PASS  constrained  19 of 19 items passed, 2186 s
      PASS  clocks       16 of 16 items passed, 2186 s
      PASS  sdc          23 of 23 items passed, 2191 s
      PASS  macros       19 of 19 items passed, 2223 s
      PASS  ir           2 of 2 items passed, 2249 s
      PASS  routing      5 of 5 items passed, 2278 s
      PASS  drc          3 of 3 items passed, 2379 s
      PASS  mutants      2 of 2 items passed, 2450 s
      N/A   levels       no macro is a hardened block with a gds and no netlist
      PASS  goals        6 of 6 items passed, 0 s
      N/A   faults       no [[fault]] is listed for this run
      PASS  record       24 of 24 items passed, 0 s
      SIGNOFF PASS ptu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   ptu_eco:
      PASS  lock         2 of 2 items passed, 0 s
      N/A   rebuilt      no [[rebuilt]] view is listed
      PASS  design       14 of 14 items passed, 2 s
      N/A   antenna      the kit has no antenna rules
      PASS  size         2 of 2 items passed, 193 s
      PASS  structure    7 of 7 items passed, 199 s
      PASS  bench        16 of 16 items passed, 243 s
      PASS  coverage     3 of 3 items passed, 374 s
      PASS  equiv        6 of 6 items passed, 381 s
      PASS  placement    4 of 4 items passed, 719 s
      PASS  frozen       7 of 7 items passed, 816 s
      PASS  grid         7 of 7 items passed, 864 s
      PASS  crossings    7 of 7 items passed, 1008 s
      PASS  parasitics   3 of 3 items passed, 1070 s
      PASS  electrical   13 of 13 items passed, 1071 s
      PASS  slack        42 of 42 items passed, 1087 s
      PASS  lvs          7 of 7 items passed, 1093 s
      PASS  corners      11 of 11 items passed, 1093 s
      PASS  power        4 of 4 items passed, 1590 s
      PASS  gatesim      24 of 24 items passed, 2058 s
      PASS  rtl          6 of 6 items passed, 2112 s
      PASS  exceptions   3 of 3 items passed, 2225 s
      PASS  routing      5 of 5 items passed, 2225 s
      PASS  clocks       16 of 16 items passed, 2227 s
      PASS  constrained  19 of 19 items passed, 2227 s
      PASS  sdc          23 of 23 items passed, 2232 s
      PASS  macros       19 of 19 items passed, 2248 s
      PASS  ir           2 of 2 items passed, 2364 s
      PASS  mutants      2 of 2 items passed, 2507 s
      PASS  drc          3 of 3 items passed, 2519 s
      N/A   levels       no macro is a hardened block with a gds and no netlist
      PASS  goals        7 of 7 items passed, 0 s
      N/A   faults       no [[fault]] is listed for this run
      PASS  record       25 of 25 items passed, 0 s
      SIGNOFF PASS ptu_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both reports carry release = true. The record check compared the run's
figures with ``runs/signoff.csv`` (24 and 25 items).

Release 003: signoff run --release on the third stepping
========================================================

``signoff run signoff/ptu_eco2.toml -j 13 --out build/signoff/ptu_eco2_release
--release`` at commit c8d8d10, on the layout of ECO2 layout 001 (Sign-off
010), with no item open (``signoff/pending`` removed), 18 minutes::

   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS ptu_eco2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure lies within the record's 2% of Sign-off 010's, which the run
compares, among them setup +11.6 ps and hold +4.3 ps, the bench's 0.999
PTE writes and 0.991 invalidations per cycle and 6 cycles from the last
acknowledgment to the completion. The first two steppings were not run
again: their layouts, RTL, stage scripts and rules, constraints and
sign-off configurations are those of Release 002 (commit 5502373), which passed on both. Release
1.1 is the three revisions together.

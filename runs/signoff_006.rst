Sign-off 006: the first stepping signed off
===========================================

The run
-------

``make signoff-base SIGNOFF_FLAGS=--record`` on the final database of
Sign-off 005 (Route 005, commit e69cc7d's final stages), after the stale
pending rows were removed, with ``signoff`` on 10 cores beside the first
stepping's ``make views`` and ``make pictures``. It renews
``runs/signoff.csv``.

Verdict::

   SIGNOFF PASS ptu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``frozen`` and ``rebuilt`` apply to an ECO configuration, ``antenna`` has no
rules in the kit, and ``levels`` and ``faults`` to a hierarchy and to
test coverage that this block does not configure.

The scan shift through all 16 chains, the reset four-state simulation,
the chain check and the own layout checks passed. Every figure equals
Sign-off 005's (same database): setup +10.2 / +125.1 / +186.5 ps and hold
+26.4 / +16.8 / +4.9 ps at SS / TT / FF in both modes, worst slew 107.2 ps,
0 routing and DRC markers, 0 LVS shorts, IR drop 2.88%, 97.12 mW on the
workload at TT.

The run took 29 minutes, against 55 minutes for Sign-off 005 on 5 cores
beside the ECO route.

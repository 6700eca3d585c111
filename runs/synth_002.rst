Synthesis 002: ABC delay target
================================

The run
-------

ABC maps the logic with a delay target (``abc -D``), and the synthesis script
fixes that target. Three runs on the same RTL compared a target of one full
core period (1111 ps) with 900 ps and 750 ps. All other settings were those of
Synthesis 001. Each netlist was timed with OpenSTA at SS with the functional
SDC, with ideal clocks and no wires.

With 1111 ps the mapped logic already misses the period::

   u_coalescer.head_next[38]_reg/D   required 1068.80   arrival 1181.22   slack -112.42

.. list-table::
   :header-rows: 1

   * - Target (ps)
     - Cells
     - SLVT cells
     - Worst register-to-register slack (ps)
     - Endpoints under 100 ps
     - Endpoints under 200 ps
   * - 1111
     - 93,846
     - 10,788
     - -112
     - 283
     - 1,047
   * - 900
     - 93,846
     - 11,012
     - 52
     - 60
     - 600
   * - 750
     - 93,846
     - 11,728
     - 162
     - 24
     - 63

Cause and fix
-------------

ABC stops improving a path once it meets the target, and the target has no
room for the clock tree, wires, derates or legalization. The count of cells is
the same at every target, because the target changes cell sizes and threshold
voltages rather than structure. The script now maps to 750 ps. That costs 940
more SLVT cells than 1111 ps, and leaves SLVT at 12.5% of cells, within the
specification's limit of 25%. The 24 endpoints under 100 ps at 750 ps are the
reset-gated ``inv_valid`` outputs described in Synthesis 001.

A tighter target was not tried. The SLVT share is checked at the end of every
synthesis run, which fails above 25%.

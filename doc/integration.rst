PTU integration notes
=====================

The PTU is delivered as one hardened block, ``ptu``, for the GPU's
memory-management partition. This document gives what you need to place it
at the top level: the outline and pins, the clocks and resets, the timing
budgets that the top level must meet, the supplies, and the rules that the
block's partners must follow. The ports and registers are specified in the
PTU interface document.

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Core
     - 221.9 x 138.8 um at ``EPOCHS`` = 32, from the synthesized area at
       50% starting utilization and an aspect of 1.6:1
   * - Long edges
     - north and south
   * - West pins
     - clocks, resets, scan, command, completion and AXI4 ports; those in
       front of batch buffer A on M6, the others on M4
   * - North pins
     - clients 0 to 11 (``tlbn_*``), in client order from west to east, on
       M5, each client's pins in its twelfth of the edge
   * - South pins
     - clients 12 to 23 (``tlbs_*``), in the same order, on M5
   * - East pins
     - APB (``apb_*``) on M4
   * - Signal layers
     - M1 to M7; M8 and M9 carry power only
   * - Supply pins
     - VDD and VSS on M9

The die is 224.100 x 140.940 um with the core at 221.940 x 138.780 um inside
a 1.08 um margin. The outline is frozen with the RTL (PTU specification,
Floorplan).

Route no top-level wire over the block. Signals of the chip use M1 to M7,
and the block uses all of M1 to M7 over its whole outline, while M8 and M9
carry only power, which over the block is the block's own grid. The
abstract therefore blocks every layer over the outline, and the top level
joins the block's M9 straps with its grid (see Power).

Clocks and resets
-----------------

``clk_core`` enters at the middle of the west edge and runs at 900 MHz.
``clk_apb`` runs at 100 MHz and is asynchronous to it. Each has an active-low
reset (``rst_core_n``, ``rst_apb_n``) that may assert at any time and is
released inside the block through a two-stage synchronizer. The minimum
reset lengths are 16 ``clk_core`` cycles and 4 ``clk_apb`` cycles.

``rst_core_n`` must also reset the command processor's link, the fabric's
AXI port and the clients' invalidation interfaces, because a core reset
clears every credit, window and outstanding write inside the block. A client's
first credit or acknowledgment pulse may be sampled at the fourth rising edge
of ``clk_core`` after ``rst_core_n`` rises.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input and output delay the top level may use
   * - ``tlbn_*``, ``tlbs_*``
     - ``clk_core``
     - 722 ps
   * - ``cmd_*``, ``cpl_*``
     - ``clk_core``
     - 500 ps
   * - ``axi_*``
     - ``clk_core``
     - 555 ps
   * - ``apb_*``
     - ``clk_apb``
     - 4 ns

Budgets count from the mean clock arrival at the block's registers. The
client paths cross the GPC array on repeaters alone, with no flip-flops, to
hold the shootdown latency.

``axi_awaddr[4:0]`` are driven by tie-low cells, because every write is a
full 32-byte beat at an aligned address, so they have no timing arc in the
models and never switch. Connect them to the fabric as constant zero, and
give them ``set_case_analysis 0`` at the top (or leave them untimed), since
a timer that finds no arc reports them as unconstrained outputs. Every output is driven from a flip-flop at the
pin. The ready inputs of the links on which the block sends (``cpl_ready``,
``axi_awready``, ``axi_wready``) drive output-register load enables
directly and need their full budget inside the block.

Scan
----

Full scan uses 16 chains (``scan_in[15:0]``, ``scan_out[15:0]``) with
``scan_en`` and ``test_mode`` on the west edge. ``test_mode`` bypasses the
reset synchronizers, so in test mode the reset ports act directly. Shift runs
at 100 MHz on both clocks. Chains are stitched in the layout, so the RTL
drives ``scan_out`` low, and a netlist simulation at the top level must take
the final netlist.

The chains carry 1,064 or 1,065 flops of ``clk_core`` (chains 0 to 14) and
74 of ``clk_apb`` (chain 15) in the first and second steppings, and 1,066
or 1,067 and 76 in the third, so a full shift takes 1,065 cycles in the
first two and 1,067 in the third.

Power
-----

The block has one supply pair, which enters at the VDD and VSS pins on the
M9 straps (1.6 um wide on a 21.6 um pitch). Connect the chip's grid to every
strap. Its IR-drop budget is the whole 3% of the
specification, because the top level has no other hierarchy level on this
supply path. The macros' assumed powers for the analysis are 4 mW per batch
buffer half, 2 mW for the range list, 1.5 mW per bank and 0.8 mW for the
fence memory.

Software
--------

After a core reset, wait for ``STATUS`` bit 8 (bank clear done), program
``CLIENT_MASK`` if a client is absent, and set ``CTRL.ENABLE``. Change
``CTRL`` and ``CLIENT_MASK`` only while no epoch is in flight; a write
during traffic is refused with ``apb_pslverr``. To bring a disabled client
back, hold the client in reset, enable it, then release it.

Hand-off views
--------------

The block is delivered in three revisions of the same cell, ``ptu``. The
second stepping is made by an ECO on the first stepping's routed database
and keeps its flops, macros, clock tree, ports and outline. The third
stepping adds the ``ERR_FENCE`` register (PTU interface, APB registers) and
mends two faults of the first two (PTU specification, Steppings). It is
laid out anew with the same floorplan, pins and outline, and with the
second stepping's limits and constraints. Every section above holds for all
three. For software, the third stepping differs in that 0x01C is
``ERR_FENCE`` instead of an unmapped address, in that a fence burst no
longer delays the oldest epoch's completion, and in that an APB reset at
the edge that captures an access no longer carries out another one.

.. list-table::
   :header-rows: 1

   * - Revision
     - Stepping
     - Hold uncertainty
     - Max transition on data nets
     - Mode SDCs
   * - ``ptu``
     - first
     - 5 ps
     - 120 ps
     - ``ptu_func.sdc``, ``ptu_shift.sdc``
   * - ``ptu_eco``
     - second
     - 10 ps
     - 90 ps
     - ``ptu_eco_func.sdc``, ``ptu_eco_shift.sdc``
   * - ``ptu_eco2``
     - third, with ``ERR_FENCE``
     - 10 ps
     - 90 ps
     - ``ptu_eco_func.sdc``, ``ptu_eco_shift.sdc``

``make views`` writes the views of the three revisions into
``build/views/ptu/``, ``build/views/ptu_eco/`` and ``build/views/ptu_eco2/``.
Each file name begins with the revision's name, so the third stepping's
files are ``ptu_eco2.gds``, ``ptu_eco2_ss.lib`` and so on, with the same
content as the table gives for the other two.

.. list-table::
   :header-rows: 1
   :widths: 28 28 44

   * - ``ptu/``
     - ``ptu_eco/``
     - Content
   * - ``ptu.gds``
     - ``ptu_eco.gds``
     - Layout. The SRAMs are empty cells, because the SRAM models of the
       kit have no layout.
   * - ``ptu.lef``
     - ``ptu_eco.lef``
     - Abstract with the outline and pins. Every layer that the block uses
       is blocked over the whole outline, and VDD and VSS are the M9 straps.
   * - ``ptu_ss.lib``, ``ptu_tt.lib``, ``ptu_ff.lib``
     - ``ptu_eco_ss.lib``, ``ptu_eco_tt.lib``, ``ptu_eco_ff.lib``
     - Timing models of functional mode at the SS, TT and FF corners, each
       a library of its own (``ptu_ss`` and so on) with the cell ``ptu``
   * - ``ptu.v``, ``ptu_pg.v``
     - ``ptu_eco.v``, ``ptu_eco_pg.v``
     - Netlist of the final layout, and the same netlist with its VDD and
       VSS connections
   * - ``ptu_ss.spef``, ``ptu_tt.spef``, ``ptu_ff.spef``
     - ``ptu_eco_ss.spef``, ``ptu_eco_tt.spef``, ``ptu_eco_ff.spef``
     - Parasitics. ASAP7 has one set of extraction rules, so the three files
       hold the same extraction under the name of each corner.
   * - ``ptu_func.sdc``, ``ptu_shift.sdc``
     - ``ptu_eco_func.sdc``, ``ptu_eco_shift.sdc``
     - Constraints of functional and scan shift mode, each in one file
   * - ``reports/``
     - ``reports/``
     - Clock latency of each timing model (``clock_latency_ss.txt`` and so
       on), and the models as read back (``liberty_check.txt``)

Read each timing model only in the session of the top for that corner. The
models are written one corner to a session, and the check after them
requires every clocked output to be faster at FF than at TT, and at TT than
at SS. A model holds no derate, clock uncertainty, transition limit, port
delay, load or input driver, and the top applies its own. Apply the hold
uncertainty and transition limit of the stepping (table above) at the top as
well, because the checks in the model do not include them. Scan shift has no
model. Time it with the netlist, a SPEF and the shift SDC.

Use the ``func`` SDC of the revision in functional mode and the ``shift``
SDC in scan shift (see Scan). The SDCs of the ECO revision contain the base
SDC that they extend, so no file needs another. They time the block in its
layout, with the netlist and SPEF of the same revision. Set
``::clock_tree_built`` to 1 before you read one, because the port delays
count from the mean clock arrival at the block's registers (see Timing
budgets), which ``at_mean_arrival`` of the installed
``/opt/signoff/sdc.tcl`` finds in the propagated tree.

The clock tree of the top must allow for the clock latency of the block.
The models hold it as clock-tree arcs on ``clk_core`` and ``clk_apb``, from
the earliest to the latest clock pin of a register or SRAM. The table gives
the rising edge without derates, from the views of Route 005 (the first
stepping, Sign-off 006), together with the mean arrival at the port
registers that ``signoff`` measured with its derates, from which the
budgets count. The
second stepping keeps the same tree cells and sinks, but the extracted
parasitics of its tree differ slightly after the ECO's detailed route, so
its views (ECO revision 004) read
each latency in the table 0.0 to 0.6 ps later (``clk_core`` at SS 365.2 to
436.6 ps, ``clk_apb`` at SS 161.3 to 173.1 ps). The third stepping has a tree of its own, and its views (ECO2 layout 001)
read ``clk_core`` at SS 351.3 to 458.0 ps and ``clk_apb`` at SS 179.8 to
193.2 ps. Take each revision's figures from its own
``reports/clock_latency_*.txt``.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Earliest pin
     - Latest pin
     - Mean at the port registers
   * - ``clk_core``
     - SS
     - 365.2 ps
     - 436.2 ps
     - 414.6 ps
   * - ``clk_core``
     - TT
     - 261.5 ps
     - 319.8 ps
     - 301.0 ps
   * - ``clk_core``
     - FF
     - 201.5 ps
     - 254.8 ps
     - 236.8 ps
   * - ``clk_apb``
     - SS
     - 160.7 ps
     - 172.6 ps
     - 177.9 ps
   * - ``clk_apb``
     - TT
     - 121.9 ps
     - 130.9 ps
     - 133.4 ps
   * - ``clk_apb``
     - FF
     - 100.3 ps
     - 107.9 ps
     - 109.2 ps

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

Clocks and resets
-----------------

``clk_core`` enters at the middle of the west edge and runs at 900 MHz.
``clk_apb`` runs at 100 MHz and is asynchronous to it. Each has an active-low
reset (``rst_core_n``, ``rst_apb_n``) that may assert at any time and is
released inside the block through a two-stage synchronizer. The minimum
reset lengths are 16 ``clk_core`` cycles and 4 ``clk_apb`` cycles.

``rst_core_n`` must also reset the command processor's link, the fabric's
AXI port and the clients' invalidation interfaces, because a core reset
clears every credit, window and outstanding write inside the block. Clients
must start to grant credits and to acknowledge from the fourth core cycle
after the release.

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
hold the shootdown latency. Every output is driven from a flip-flop at the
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

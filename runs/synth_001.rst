Synthesis 001: first full synthesis at EPOCHS = 64
===================================================

The run
-------

This is the first synthesis of the complete RTL (22 files in ``rtl/``), run
with ``make synth`` at the RTL default of ``EPOCHS`` = 64. Yosys 0.69 reads the
RTL with ``read_slang`` and maps the 184 ``ptu_clock_gate`` instances to
``ICGx2_ASAP7_75t_R``. The 24 port queues are kept as modules and the rest is
flattened. Logic is mapped to the ASAP7 SS libraries with ABC at a 750 ps
target (see Synthesis 002), and flops are RVT ``DFFHQNx1``. The netlist is
``build/synth/ptu.v``.

From ``build/synth/reports/cells.txt``::

   EPOCHS 64
   cells 94819
   cells_without_buffers_and_ties 82923
   buffers 11894
   flops 17614
   clock_gates 184
   macros 12
   slvt 11013
   slvt_share 0.116
   area_um2 17130.7
   macro_area_um2 4918.1
   cell_area_um2 12212.6

Where the cells are
-------------------

A second run with the same settings kept every unit as a module, so that its
cells could be counted by unit. Mapping stops at module boundaries there, so
its total (95,346) differs a little from the flat run. Counts exclude
submodules.

.. list-table::
   :header-rows: 1

   * - Module
     - Instances
     - Cells
   * - ``ptu_ack_queue``
     - 24
     - 26,025
   * - ``ptu_epoch_table``
     - 1
     - 24,247
   * - ``ptu_port_queue``
     - 24
     - 20,208
   * - ``ptu_ack_bank`` (without its queues)
     - 8
     - 7,824
   * - ``ptu_pte_writer`` (with its two ``ptu_output_skid``)
     - 1
     - 7,559
   * - ``ptu_intake``
     - 1
     - 2,807
   * - ``ptu_coalescer`` (with four ``ptu_less_equal``)
     - 1
     - 3,107
   * - all others
     - 
     - 3,569

The same flow at ``EPOCHS`` = 32, now the RTL default, gives the following.

.. list-table::
   :header-rows: 1

   * - EPOCHS
     - Cells
     - Without buffers and ties
     - Flops
     - Clock gates
     - Cell area (um2)
   * - 64
     - 94,819
     - 82,923
     - 17,614
     - 184
     - 12,213
   * - 32
     - 78,718
     - 69,813
     - 16,051
     - 152
     - 10,366

Result
------

The count at ``EPOCHS`` = 64 is 94,819 cells (82,923 without buffers and
ties), 1.9 times the planned 50,000. Under the sizing rule, a count above
50,000 lowers ``EPOCHS`` toward 32. At 32 the count is still 78,718, because
only the per-epoch state scales with ``EPOCHS``, mostly the epoch table and its
read ports. The 24 acknowledgment queues, the 24 port queues and the eight bank
pipelines hold about 54,000 cells at either size. No value of ``EPOCHS`` in the
allowed range brings the block near 50,000 cells, so the planned size in the
documents must be corrected in either case. The cell area at 64 with the
macros (17,131 um2) is 63% of the planned 210 x 130 um core, against the
planned starting utilization of 50%.

Timing at ideal clocks, without wires (OpenSTA, SS, the functional SDC) has
one failing endpoint group. The 24 client ``inv_valid`` outputs are gated by
the synchronized core reset, and the path from ``u_rst_core_sync.released_reg``
shares the buffer tree of the whole reset network::

   u_rst_core_sync.released_reg/QN (DFFASRHQNx1_ASAP7_75t_R)     85.62
   _098624_/Y (BUFx2_ASAP7_75t_SL)          fanout 33           307.20
   tlbs_inv_valid[10] (out)                                    391.33
   data required time                                          356.00
   slack (VIOLATED)                                            -35.33

The worst register-to-register path has 165 ps of slack
(``u_broadcaster.window[1][8]_reg``), and 87 endpoints have less than 200 ps.
The crossings use at most 574 ps of their 1111 ps bound.

What failed or went unchecked
-----------------------------

- The reset gate on the ``inv_valid`` outputs misses by 35 ps before any wire
  is placed, and the outputs sit on the north and south edges. It needs a
  reset branch of its own for those gates, or a change in the RTL.
- In shift mode OpenSTA leaves 6,373 endpoints behind the 184 clock gates
  unconstrained. With ``SE`` held at 1 the kit's ICG view enables only its
  conditional falling arc, so no rising edge reaches ``GCLK``. With a check-only
  copy of the view without the ``when`` conditions, ``check_setup`` is clean
  in both modes, and the sign-off early run passes ``sdc``, ``constrained``
  and ``exceptions`` in both modes on this netlist.
- Two flops keep generated names, because they drive an internal adder signal
  and no register wire.
- Equivalence, gate-level simulation and placement were not run. Scan chains
  are not stitched, so the scan ports have no timed path yet.

Synthesis 003: carry-skip count increment
=========================================

The cause
---------

The worst setup paths of Global route 004 and ECO 001 end at the bank
SRAMs' write data. In stage A2 each client's 16-bit count is incremented
behind the forwarding mux, and synthesis mapped the increment as a ripple
of six AND3x1 gates at about 76 ps each at SS. Setup was met only by 137
threshold swaps, with 4.2 ps to spare in Sign-off 003.

The change
----------

``rtl/ptu_increment.sv`` is a carry-skip incrementer in four 4-bit blocks.
Each block's propagate signal is the AND of its four bits, and the carry
into a block is the AND of the take signal and the lower blocks' propagate
signals (Rechnerarithmetik, Thema: Ripple-Carry- und Carry-Skip-Addierer,
sections Rekurrenzen im Carry-Skip-Addierer and Gestaltung der
Carry-Skip-Logik (2)). Stage A2 uses one per client.

Flat, ABC saw slack on the increment and folded the blocks back into the
same six-stage ripple (777.0 ps against 797.6 ps before). The synthesis
script therefore keeps ``ptu_increment`` apart through ``abc`` and flattens
it afterwards.

Results
-------

OpenSTA at SS with the functional SDC, ideal clocks and no wires, on the
512 write-data pins of the banks::

   375.9 ^ _103897_/Y (AND5x1_ASAP7_75t_R)
   460.3 ^ _103898_/Y (AND5x1_ASAP7_75t_R)
   545.4 ^ _103899_/Y (AND5x1_ASAP7_75t_R)
   600.2 ^ _103900_/Y (AND3x1_ASAP7_75t_R)
   693.2   data arrival time
   334.8   slack (MET)

.. list-table::
   :header-rows: 1

   * - Netlist
     - Worst write-data arrival
     - Carry chain
     - Cells
     - Cell area
   * - Synthesis 002 (flat ripple)
     - 797.6 ps
     - 6 x AND3x1
     - 78,718
     - 10,366.3 um2
   * - Carry-skip RTL, flat
     - 777.0 ps
     - 6 x AND3x1
     - 78,928
     - 10,379.5 um2
   * - Carry-skip RTL, kept apart through ABC
     - 693.2 ps
     - 3 x AND5x1 + AND3x1
     - 79,203
     - 10,397.3 um2

The old and new bank were proved equivalent with Yosys ``equiv_simple -seq
2`` (1,500 of 1,500 cells), and the proof failed, as it must, on a copy with
one block carry term left out. The function sign-off passed on the new RTL
(bench 16 of 16, lines 722 of 723, mutants 27 of 30 and 20 of 20 in control
logic).

What is left
------------

One new mutant survives: an AND of the carry loop held at 1. It changes the
sum only when a count reaches 512 or more. An epoch carries at most 128
messages, since the range list holds 128 ranges and each gives at most one
message, so no legal stimulus reaches it. It is listed, not removed. The
netlist's equivalence with the RTL (``equiv`` and ``rtl``) is judged by the
next whole sign-off run on a routed database; it was not run here.

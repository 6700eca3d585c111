# Lalitpuri-PTU

The PTU is the page-table update and TLB shootdown engine of a discrete GPU's
memory-management partition. It takes batches of page-table entries and
address ranges from the command processor on a 128-bit link, writes the
entries to memory over 256-bit AXI4, broadcasts range invalidations to 24
translation-cache clients, and returns each batch's fence once every enabled
client has acknowledged its epoch. The block, `ptu`, is one flat partition in
ASAP7 at 900 MHz at the SS corner (0.63 V, 100 C), with 12 SRAM macros.

![Placed layout](runs/ptu_placed.png)

## Status

The design is not signed off. The RTL is complete at full size and passes
its testbench, and the full design has been taken through placement on the
planned floorplan. Clock tree, routing, GDS and the full sign-off run are not
built yet.

| Target | Specification | Measured | Run |
|---|---|---|---|
| PTE writes per cycle, workload | at least 0.99 | 0.999 | bench `workload` |
| Invalidations per cycle, workload | at least 0.99 | 0.991 | bench `workload` |
| Last acknowledgment to completion | at most 8 cycles | 6 cycles | bench `latency` |
| Bench runs | all pass | 12 of 12 | `signoff --only lock,design,bench,coverage,mutants` |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20 | same run |
| Coverage, lines and branches | 90% each | 99.9% of lines, 98.8% of branches | same run |
| Cells | about 50,000 planned, ceiling 100,000 | 78,718 synthesized at `EPOCHS` = 32 | Synthesis 001 |
| Core outline | 1.6:1 at 50% starting utilization | 221.9 x 138.8 um, 50.0% | Placement 003 |
| Setup at SS, placed, ideal clocks | WNS no worse than -55 ps at placement | -1 ps (TNS -1 ps) | Placement 003 |
| Global route overflow at placement | none | 0 | Placement 003 |
| SLVT share of cells | at most 25% | 11.0% | Placement 003 |
| Max transition on data nets | 120 ps | no violation (repair aims at 90 ps) | Placement 003 |
| Early sign-off (sdc, constrained, exceptions, taps) | pass | pass | `signoff --early` on the global placement |

The figures come from commit fbb32d4. The bench and mutant figures are from
`signoff run signoff/ptu.toml --only lock,design,bench,coverage,mutants`, and the
placement figures from `make place` (8 threads), whose records are in runs/.
Placed timing uses placement parasitics and ideal clocks; no clock tree is
built, so hold and clock figures are not measured yet.

## What is closed and what is open

Closed:

- The documents in doc/: the PTU specification, the PTU interface, the PTU
  microarchitecture, the PTU integration notes, the PTU protocol models, and
  the design review table with DR-1 to DR-15 and their outcomes.
- The two Murphi protocol models (`make model`, outside CI), with their
  counterexamples as directed bench cases, and the Python reference model
  with its tests.
- The full RTL at `EPOCHS` = 32 and the self-checking testbench, with
  coverage and mutants in CI. `EPOCHS` is 32 because the first synthesis counted 94,819
  cells at 64 (runs/, Synthesis 001).
- Synthesis, the SDC of both modes, and the layout flow through placement on
  the planned floorplan, with scan flops and clock gates. CI runs the flow
  through global placement, the early sign-off and the floorplan check.

Open (signoff/pending lists each check with its reason):

- The block is about 1.6 times the planned 50,000 cells. The acknowledgment
  queues, port queues and bank pipelines that the plan fixes hold about
  54,000 cells at any `EPOCHS`.
- No routing, GDS, scan stitching or full sign-off run yet, so every check
  that needs the routed database is open. A first clock tree (`make cts`,
  outside CI, runs/ Clock tree 001) misses setup by 29 ps and hold by 88 ps
  at SS, and spreads the port registers 83.8 ps around their mean against
  the 56 ps limit, because the SRAM clock pins and the clock gates share one
  macro tree. That is the next work.
- Two mutants survive. Each needs an epoch sent count above 128, which the
  128-range limit makes unreachable.
- OpenSTA leaves the registers behind clock gates untimed in shift mode,
  because the kit's ICG view passes no rising edge with SE held at 1.
  `signoff` times them itself.
- The testbench repeats some code between its runs.

## Using the repository

You need the tools of the `chip` machine image: Yosys 0.69 with `read_slang`,
OpenROAD, OpenSTA, Verilator 5, KLayout, and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`. You also need the
machine's `signoff` command, the project's sign-off, and for `make model` the
Debian package `rumur`. The reference model's tests use Debian's
`python3-pytest`.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off of the sources, bench and mutants, the reference model tests, synthesis, floorplan and placement, the early sign-off on the placed database, and the floorplan check; `.ci/run` installs the packages and calls it |
| `make synth` | synthesis to `build/synth/ptu.v` |
| `make floorplan`, `make place` | the layout flow through placement, databases in `build/pnr/` |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make picture` | draws `runs/ptu_placed.png` from the placed database |
| `make cts` | the first clock tree on the placed database, with the project's own skew and slew measurement (outside CI) |
| `make model` | runs the two Murphi protocol models (outside CI) |

Each stage reruns when the content of its inputs changes, not their dates.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | the SystemVerilog RTL, one module per file |
| `tb/` | the top-level testbench and the four macro models |
| `model/` | the Murphi protocol models and the Python reference model |
| `tests/` | the reference model's tests |
| `constraints/` | the SDC of the `func` and `shift` modes |
| `flow/` | the Yosys script and the OpenROAD flow library |
| `scripts/` | the floorplan check |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `doc/` | the specification, the interface, the microarchitecture, the protocol models and the design review |
| `runs/` | run records, the run table and the layout picture |

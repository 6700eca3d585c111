# Lalitpuri-PTU

The PTU is the page-table update and TLB shootdown engine of a discrete
GPU's memory-management partition. It takes batches of page-table entries
and address ranges from the command processor on a 128-bit link, writes the
entries to memory over 256-bit AXI4, broadcasts range invalidations to 24
translation-cache clients, and returns each batch's fence once every enabled
client has acknowledged its epoch. The block, `ptu`, is one flat partition in
ASAP7 at 900 MHz at the SS corner (0.63 V, 100 C), with 12 SRAM macros.

![Routed layout](runs/ptu_routed.png)

The routed layout of Sign-off 003 (`make picture-routed`); the placed
layout is in `runs/ptu_placed.png`.

## Status

The design is not signed off. The latest whole `make signoff` (runs/,
Sign-off 003) ran on the layout of commit 3d03b0e, with the port bands
fenced whole, the slow clock branch nets split, two router passes and the
threshold-swap ECO. It ran `signoff run` in both modes at SS, TT and FF on
extracted parasitics, with the scan shift and reset simulations, the chain
check and the own layout checks beside it. Its verdict was SIGNOFF FAIL.
Five checks are open: routing, drc, lvs, slack (hold only; setup now passes
at every corner) and electrical (7 clock-tree pins at SS). The own
clock-tree slew check fails at SS. `signoff/pending` lists each miss with
its figure.

| Target | Specification | Measured | Run |
|---|---|---|---|
| PTE writes per cycle, workload | at least 0.99 | 0.999 | Sign-off 003, `bench` |
| Invalidations per cycle, workload | at least 0.99 | 0.991 | Sign-off 003, `bench` |
| Last acknowledgment to completion | at most 8 cycles | 6 cycles | Sign-off 003, `bench` |
| Bench runs, coverage, mutants | all pass, 90%, 85% and 70% | pass | Sign-off 003 |
| Cells | ceiling 100,000 | 78,682 synthesized | Sign-off 003, `size` |
| Core and die outline | 1.6:1 at 50% | core 221.940 x 138.780 um, die 224.100 x 140.940 um | floorplan check; Sign-off 003 |
| Cell area, utilization | 50% at the start | 13,917.5 um2; 61.5% of the core, 54.0% of the area free of macros | Sign-off 003, own checks |
| Setup, func, SS / TT / FF | 0 | +4.2 ps at SS, the worst of the three corners | Sign-off 003, `slack` |
| Setup, shift, SS | 0 | met | Sign-off 003, `slack` |
| Hold, func and shift, SS / TT / FF | 0 | -20.5 ps (78 endpoints) / -17.2 ps (146) / -18.5 ps (257) | Sign-off 003, `slack` |
| Slew, SS / TT / FF | 120 ps | 7 / 0 / 0 pins over, worst 124.9 ps at a split clock buffer | Sign-off 003, `electrical` |
| Port-register spread, `clk_core`, func, SS / TT / FF | at most 55.6 ps | 25.1 ps / 20.6 ps / 18.4 ps | Sign-off 003, own checks |
| Insertion at the port registers, `clk_core`, func, SS / TT / FF | information | 403.4 ps / 292.1 ps / 229.9 ps (means) | Sign-off 003, own checks |
| Clock-tree slew, SS / TT / FF | 120 ps | 124.9 ps (7 pins) / 114.4 ps / 114.3 ps | Sign-off 003, own checks |
| SLVT share of cells | at most 25% | 11.03% | Sign-off 003, own checks |
| Hold cells, area | under 8% | 2.28% (4,358 cells) | Sign-off 003, own checks |
| Global route overflow | none | 0 | Global route 004 |
| Router violations | none | 16,337 after two passes (24,277 in Route 001) | Route 003 |
| Routing markers | none | 15,083, 2,293 of them shorts | Sign-off 003, `routing` |
| DRC | none | 666 markers in 10 rules on 69 of 345 windows | Sign-off 003, `drc` |
| LVS | clean | 989 shorts | Sign-off 003, `lvs` |
| Antennas | none | passes with a note that the kit has no antenna rules; `check_antennas` found 0 nets | Sign-off 003, `antenna`; Route 003 |
| Crossings, structure, equivalence, RTL match, gate-level bench | pass | pass | Sign-off 003 |
| Power on the workload, TT | | 96.82 mW | Sign-off 003, `power` |
| IR drop, VDD / VSS | at most 3% | 2.88% / 2.81% | Sign-off 003, `ir` |
| Scan shift, 16 chains | pass | pass | Sign-off 003, `make scan-sim` |
| Reset four-state | pass | pass | Sign-off 003, `make reset-sim` |

The figures come from Sign-off 003, made on the layout of commit 3d03b0e;
the layout stages ran on 8 threads and detailed routing on 14. Runs are
recorded in runs/ and `runs/runs.csv`, and the sign-off figures in
`runs/signoff.csv`. Every SRAM figure rests on the macros' typical-only
models, so those are estimates.

## What is closed and what is open

Closed:

- The documents in doc/: the PTU specification (with the frozen outline and
  the RTL freeze), the PTU interface, the PTU microarchitecture, the PTU
  integration notes, the PTU protocol models, and the design review table
  with DR-1 to DR-15 and their outcomes.
- The two Murphi protocol models (`make model`, outside CI), with their
  counterexamples as directed bench cases, and the Python reference model
  with its tests.
- The full RTL at `EPOCHS` = 32 and the self-checking testbench, with
  coverage and mutants in CI.
- Scan: 16 chains stitched by location, 15 of 1,064 or 1,065 flops on
  `clk_core` and one of 74 on `clk_apb`, none ending on a synchronizer's
  first stage. `scripts/check_chains.tcl` traces them in CI (on a stitched
  copy of the global placement) and on the final database, and
  `make scan-sim` shifts through every chain of the final netlist.
- Clock tree: the SRAM clock pins hang on the register tree, the gated
  branches are balanced, and slow branch nets are split by copies of their
  driver; the port registers spread 25.1 ps about their mean at SS against
  55.6 ps on the routed design.
- Placement: each client's port band is fenced whole, with the cells that
  global placement put in it, so no cells pile up at a fence edge.
- Setup on the routed design, after the threshold-swap ECO stage.
- Hold repair by rounds, routing on M2 to M7, fill, GDS, and `make signoff`
  with a whole sign-off run.
- Crossings, structure, equivalence, gate-level simulation, macros, grid,
  antennas, power, IR drop, corners and parasitics pass on the routed
  design.

Open (signoff/pending lists each miss of the sign-off run with its figure):

- Detailed routing stops after two passes, about 35 and 42 minutes on 14
  threads at up to 36 GB, with 16,337 violations, which sign-off reads as
  15,083 routing markers, 666 DRC markers and 989 LVS shorts. A
  second router run on a routed database does not go on from where the
  first stopped (Route 002), so a clean route needs a route stage with
  many more passes in one run. The violations now sit mostly in the rows
  next to the north and south edges, which placement fills to 80 to 98%
  (Placement 004, Route 003); spreading those rows is the next change.
- Hold misses by up to 20.5 ps at SS, 17.2 ps at TT and 18.5 ps at FF
  (78, 146 and 257 endpoints). The worst paths in the reports start at
  input ports (acknowledgment, credit, command and scan-in ports) and end
  at their edge registers. The global-route estimate that hold repair used
  read these paths as met. The ECO stage only swaps threshold flavours,
  and these paths are RVT already, so they need hold cells, which need a
  route of their own.
- Slew: 7 clock-tree pins over 120 ps at SS (124.9 ps worst), at the
  parents of the split branch nets and at the root buffer's input.
- `repair_timing -hold` did not finish a pass at this size, so the flow
  uses its own hold repair (`flow/hold_fix.tcl`).
- The scan-in and scan-out ports are timed against both clocks, so the APB
  chain's scan-in path has 0 ps of slack against `clk_core` in func mode.
- The DRC deck ran on 69 of the die's 345 windows, as `signoff` chooses;
  the other windows were not checked.
- The block is about 1.6 times the planned 50,000 cells (EPOCHS = 32).
- Two mutants survive; each needs an epoch sent count above 128, which the
  128-range limit makes unreachable.
- OpenSTA leaves the registers behind clock gates untimed in shift mode;
  `signoff` times them itself, and the own checks hold scan_en at the scan
  flops only.
- The testbench repeats some code between its runs.

## RTL freeze

The RTL is frozen from the commit that adds this section. The RTL files are
unchanged since commit f681cbe, the runs to the routed database called for
no RTL change, and the netlist checks on the globally routed database
passed. From here on an RTL change needs a reason from a report, a
review or a failing test, given in its commit message. The die and core
outline is frozen with it (PTU specification, Floorplan): core 221.940 x
138.780 um inside a die of 224.100 x 140.940 um.

## Using the repository

You need the tools of the `chip` machine image: Yosys 0.69 with `read_slang`,
OpenROAD, OpenSTA, Verilator 5, Icarus Verilog 13, KLayout, and the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`. You also
need the machine's `signoff` command, which is the project's sign-off, and
for `make model` the Debian package `rumur`. The reference model's tests use
Debian's `python3-pytest`.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off of the sources, bench, coverage and mutants, the reference model tests, synthesis through global placement, the early sign-off on the placed database, the floorplan check, and the chain check on a stitched copy of the global placement; `.ci/run` installs the packages and calls it |
| `make signoff` | rebuilds the design to GDS and runs `signoff run signoff/ptu.toml`, the scan shift and reset simulations, the own layout checks and the chain check; each step's log and exit status go to `build/signoff_steps/`; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make synth` | synthesis to `build/synth/ptu.v` |
| `make floorplan`, `make place` | floorplan, scan flops and placement, databases in `build/pnr/` |
| `make stitch`, `make cts`, `make grt`, `make route`, `make eco`, `make final`, `make gds` | the later stages, each from the one before; `make eco` extracts the routed database and swaps threshold flavours on failing paths |
| `make check-floorplan`, `make check-chains` | the floorplan and scan targets, and the chains of the final database |
| `make scan-sim`, `make reset-sim`, `make own-checks` | the project's own checks on the final netlist and database |
| `make model` | runs the two Murphi protocol models (outside CI) |

Each stage reruns when the content of its inputs changes, not their dates.
The layout stages use 8 threads and detailed routing 14, and their results
depend on those counts. A run to GDS needs up to 37 GB of memory, in detailed routing.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | the SystemVerilog RTL, one module per file |
| `tb/` | the top-level testbench, the four macro models, and the gate-level testbenches in `tb/gate/` |
| `model/` | the Murphi protocol models and the Python reference model |
| `tests/` | the reference model's tests |
| `constraints/` | the SDC of the `func` and `shift` modes |
| `flow/` | the Yosys script and the OpenROAD flow |
| `scripts/` | the floorplan, chain and layout checks, and the gate-level simulations |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `doc/` | the specification, the interface, the microarchitecture, the integration notes, the protocol models and the design review |
| `runs/` | run records, the run table and the layout pictures |

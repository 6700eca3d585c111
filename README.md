# Lalitpuri-PTU

The PTU is the page-table update and TLB shootdown engine of a discrete
GPU's memory-management partition. It takes batches of page-table entries
and address ranges from the command processor on a 128-bit link, writes the
entries to memory over 256-bit AXI4, broadcasts range invalidations to 24
translation-cache clients, and returns each batch's fence once every enabled
client has acknowledged its epoch. The block, `ptu`, is one flat partition in
ASAP7 at 900 MHz at the SS corner (0.63 V, 100 C), with 12 SRAM macros.

![Routed layout](runs/ptu_routed.png)

The routed layout of Sign-off 001 (`make picture-routed`); the placed
layout is in `runs/ptu_placed.png`.

## Status

The design is not signed off. One whole `make signoff` has been run on the
routed design (runs/, Sign-off 001): `signoff run` in both modes at SS, TT
and FF on extracted parasitics, with the scan shift and reset simulations,
the chain check and the own layout checks beside it. Its verdict was
SIGNOFF FAIL. Five checks are open: routing, drc, lvs, slack and
electrical. Every other check passed all its items but one, `pending/*`,
which failed because the pending list still held rows from before the
final stage had run; those rows are now removed. The own clock-tree slew
check fails too. `signoff/pending` lists each miss with its figure.
The run reused the stage databases of `build/` whose inputs' content was
unchanged (the stages rebuild on content, not dates); only the final stage,
the GDS and the checks ran anew. A later `signoff run --only
slack,electrical` with the corrected shift-mode reset constraint (runs/,
Sign-off 002) cleared the removal misses.

| Target | Specification | Measured | Run |
|---|---|---|---|
| PTE writes per cycle, workload | at least 0.99 | 0.999 | Sign-off 001, `bench` |
| Invalidations per cycle, workload | at least 0.99 | 0.991 | Sign-off 001, `bench` |
| Last acknowledgment to completion | at most 8 cycles | 6 cycles | Sign-off 001, `bench` |
| Bench runs, coverage, mutants | all pass, 90%, 85% and 70% | pass | Sign-off 001 |
| Cells | ceiling 100,000 | 78,682 synthesized | Sign-off 001, `size` |
| Core and die outline | 1.6:1 at 50% | core 221.940 x 138.780 um, die 224.100 x 140.940 um | floorplan check; Sign-off 001 (core 30,800.8 um2, die 31,584.7 um2) |
| Cell area, utilization | 50% at the start | 13,991.9 um2; 61.7% of the core, 54.3% of the area free of macros | Sign-off 001, own checks |
| Setup, func, SS / TT / FF | 0 | -102.6 ps (103 endpoints, TNS -3.087 ns) / +76.1 ps / +158.3 ps | Sign-off 001, `slack` |
| Output setup, func, SS | 0 | -69.7 ps (5 endpoints) | Sign-off 001, `slack` |
| Hold, func, SS / TT / FF | 0 | +12.4 ps / +4.1 ps / -17.9 ps (27 SRAM write-data pins) | Sign-off 001, `slack` |
| Removal of `rst_core_n`, shift, SS | 0 | -61.3 ps; no check after the shift SDC's reset exception | Sign-off 001; Sign-off 002 |
| Setup, shift, SS | 0 | +961.9 ps | Sign-off 001, `slack` |
| Slew, SS / TT / FF | 120 ps | 324 / 32 / 20 pins over, worst 249.4 ps | Sign-off 001, `electrical` |
| Port-register spread, `clk_core`, func, SS / TT / FF | at most 55.6 ps | 42.4 ps / 38.1 ps / 35.0 ps | Sign-off 001, own checks (TT: own checks of Sign-off 002) |
| Insertion at the port registers, `clk_core`, func, SS / TT | information | 424.9 ps / 306.0 ps (means) | Sign-off 001; own checks of Sign-off 002 |
| Clock-tree slew, SS / TT / FF | 120 ps | 164.0 ps (32 pins) / 156.2 ps (23 pins) / 158.6 ps (20 pins) | Sign-off 001, own checks (TT: own checks of Sign-off 002) |
| SLVT share of cells | at most 25% | 10.85% | Sign-off 001, own checks |
| Hold cells, area | under 8% | 2.84% (5,253 cells) | Sign-off 001, own checks |
| Global route overflow | none | 0 | Global route 003 |
| Router violations | none | 24,277 after two passes; a second run on that wiring left 24,460 | Route 001, Route 002 |
| Routing markers | none | 27,036, 3,992 of them shorts | Sign-off 001, `routing` |
| DRC | none | 1,200 markers in 14 rules on 69 of 345 windows | Sign-off 001, `drc` |
| LVS | clean | 1,211 shorts | Sign-off 001, `lvs` |
| Antennas | none | passes with a note that the kit has no antenna rules; `check_antennas` found 0 nets | Sign-off 001, `antenna`; Route 001 |
| Crossings, structure, equivalence, RTL match, gate-level bench | pass | pass | Sign-off 001 |
| Power on the workload, TT | | 97.06 mW (SRAMs 75.2 mW) | Sign-off 001, `power` |
| IR drop, VDD / VSS | at most 3% | 2.88% / 2.81% | Sign-off 001, `ir` |
| Scan shift, 16 chains | pass | pass | Sign-off 001, `make scan-sim` |
| Reset four-state | pass | pass | Sign-off 001, `make reset-sim` |

The figures come from Sign-off 001, made on the layout of commit 5bbdca8
with the changes of the commit that records it (fillers of every flavour,
`patience = 4`), and from Sign-off 002 on the same layout (the shift-mode
reset exception, and the own checks at TT added); the layout stages ran on 8 threads and detailed routing on
14. Runs are recorded in runs/ and `runs/runs.csv`, and the sign-off
figures in `runs/signoff.csv`. Every SRAM figure rests on the macros'
typical-only models, so those are estimates.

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
- Clock tree: the SRAM clock pins hang on the register tree, and the gated
  branches are balanced; the port registers spread 42.4 ps about their mean
  at SS against 55.6 ps on the routed design.
- Hold repair by rounds, routing on M2 to M7, fill, GDS, and `make signoff`
  with a whole sign-off run.
- Crossings, structure, equivalence, gate-level simulation, macros, grid,
  antennas, power, IR drop, corners and parasitics pass on the routed
  design.

Open (signoff/pending lists each miss of the sign-off run with its figure):

- Detailed routing stopped after two passes with 24,277 violations, which
  sign-off reads as 27,036 routing markers, 1,200 DRC markers and 1,211 LVS
  shorts. A clean route needs many more passes, about half an hour each on
  14 threads at up to 37 GB, and they have to run in the route stage: a
  second router run on the routed database did not lower the count
  (Route 002). The violations lie mostly in the bands along the north and
  south edges, where the cells fill 71% and 80% of the band against 25 to
  47% between the SRAM rows; spreading those cells is the next change.
- Setup misses by 102.6 ps at SS (103 endpoints), and outputs by 69.7 ps.
  Hold misses by 17.9 ps at FF at SRAM write-data pins.
- Slew: 324 pins over 120 ps at SS, mostly long scan and hold-chain nets,
  and clock nets from branch buffers to up to 18 leaf buffers (164.0 ps at
  SS, 158.6 ps at FF). Splitting those nets in the tree stage is the
  planned fix; a first trial raised the port-register spread to 50.7 ps and
  was not kept.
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

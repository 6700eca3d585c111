# Lalitpuri-PTU

The PTU is the page-table update and TLB shootdown engine of a discrete
GPU's memory-management partition. It takes batches of page-table entries
and address ranges from the command processor on a 128-bit link, writes the
entries to memory over 256-bit AXI4, broadcasts range invalidations to 24
translation-cache clients, and returns each batch's fence once every enabled
client has acknowledged its epoch. The block, `ptu`, is one flat partition in
ASAP7 at 900 MHz at the SS corner (0.63 V, 100 C), with 12 SRAM macros.

![Placed layout](runs/ptu_placed.png)

## Status

The design is not signed off, and no whole `signoff run` has been made on
it yet. The RTL is frozen (see below). The full design has been taken
through scan stitching, clock tree, hold repair and one pass of detailed
routing. The final stage then stopped in its filler step (DPL-0050, RVT
fillers only), so no final database, GDS or full sign-off run exists.
`flow/final.tcl` now lists the fillers of every flavour, but it has not
been run again. `signoff/pending` says for each check what was measured
instead.

| Target | Specification | Measured | Run |
|---|---|---|---|
| PTE writes per cycle, workload | at least 0.99 | 0.999 | bench `workload` |
| Invalidations per cycle, workload | at least 0.99 | 0.991 | bench `workload` |
| Last acknowledgment to completion | at most 8 cycles | 6 cycles | bench `latency` |
| Bench runs, coverage, mutants | all pass, 90%, 85% and 70% | pass | CI at 9e8f57a |
| Cells | ceiling 100,000 | 78,682 synthesized | signoff `size` on the global route |
| Core and die outline | 1.6:1 at 50% | core 221.940 x 138.780 um, die 224.100 x 140.940 um, 50.0% | Placement 003, floorplan check |
| Setup at SS, placed, ideal clocks | | -1 ps | Placement 003 |
| Port-register spread, `clk_core`, SS | at most 55.5 ps | 31.6 ps (placement parasitics) | Clock tree 002 |
| Clock-pin slew at flops and SRAMs, SS | | 48.9 ps | Clock tree 002 |
| Clock-tree slew at buffer inputs, SS | 120 ps | 134.1 ps, 12 pins over | own checks on Clock tree 002 |
| Setup, SS and FF, global route | 0 | -88 ps (TNS -1.6 ns) | Global route 003 |
| Hold, SS and FF, global route | 0 | -14 ps | Global route 003 |
| Global route overflow | none | 0 | Global route 003 |
| Detailed route violations | none | 63,910 after one pass | Route 001 |
| Antenna violations | none | 0 (check_antennas) | Route 001 |
| SLVT share of cells | at most 25% | 11.2% | own checks on Clock tree 002 |
| Hold cells, area | under 8% | not measured on the routed database (5,253 cells added) | Global route 003 |
| Crossings, structure, equivalence, RTL match, gate-level bench | pass | pass on the globally routed netlist | signoff `--only` runs |
| Scan shift, reset four-state | pass | pass on the stitched placed netlist | own scripts |
| Timing, power, IR drop, DRC, LVS at sign-off | pass | not run | none |

The figures come from commit 4f61611 with the working changes of this
commit, on 8 threads (detailed routing on 14). Runs are recorded in runs/
and `runs/runs.csv`. Figures before the detailed route use estimated
parasitics, and every SRAM figure rests on the macros' typical-only models,
so those are estimates.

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
  branches are balanced, so the port registers spread 31.6 ps about their
  mean at SS against 55.5 ps (runs/, Clock tree 002).
- Hold repair by rounds, routing on M2 to M7, fill, GDS, and `make signoff`.
- The clock-domain crossings are listed with their schemes in
  `signoff/ptu.toml`.

Open (signoff/pending lists each miss of the sign-off run with its figure):

- No final database, GDS or whole sign-off run: the final stage stopped at
  DPL-0050, and its fix has not been run.
- Detailed routing ran one pass and left 63,910 violations. A clean route
  needs many more passes, about half an hour each on 14 threads.
- Setup misses by 88 ps at SS after global route, at SRAM write-data pins
  behind hold chains that cost more than the repair assumed (206 ps
  against 135 ps). Hold misses by 14 ps.
- Clock nets from branch buffers to up to 18 leaf buffers over 75 um read
  up to 134 ps at SS, over the 120 ps limit. Splitting them in the tree
  stage is the planned fix; a first trial raised the port-register spread to
  50.7 ps and was not kept.
- `repair_timing -hold` did not finish a pass at this size, so the flow
  uses its own hold repair (`flow/hold_fix.tcl`).
- The scan-in and scan-out ports are timed against both clocks, so the APB
  chain's scan-in path has 0 ps of slack against `clk_core` in func mode.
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
| `make signoff` | rebuilds the design to GDS and runs `signoff run signoff/ptu.toml`, the scan shift and reset simulations, the own layout checks and the chain check; each step's result goes to `build/signoff_steps.txt` |
| `make synth` | synthesis to `build/synth/ptu.v` |
| `make floorplan`, `make place` | floorplan, scan flops and placement, databases in `build/pnr/` |
| `make stitch`, `make cts`, `make grt`, `make route`, `make final`, `make gds` | the later stages, each from the one before |
| `make check-floorplan`, `make check-chains` | the floorplan and scan targets, and the chains of the final database |
| `make scan-sim`, `make reset-sim`, `make own-checks` | the project's own checks on the final netlist and database |
| `make model` | runs the two Murphi protocol models (outside CI) |

Each stage reruns when the content of its inputs changes, not their dates.
The layout stages use 8 threads and detailed routing 14, and their results
depend on those counts. A run to GDS needs about 25 GB of memory, most of it
in detailed routing.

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

# Lalitpuri-PTU

The PTU is the page-table update and TLB shootdown engine of a discrete
GPU's memory-management partition. It takes batches of page-table entries
and address ranges from the command processor on a 128-bit link, writes the
entries to memory over 256-bit AXI4, broadcasts range invalidations to 24
translation-cache clients, and returns each batch's fence once every enabled
client has acknowledged its epoch. The block, `ptu`, is one flat partition in
ASAP7 at 900 MHz at the SS corner (0.63 V, 100 C), with 12 SRAM macros.

![Routed layout](runs/ptu_routed.png)

The routed layout of Route 005, the first stepping's final layout (`make
picture-routed`). `runs/ptu_eco_touched.png` marks the 210 cells that the
second stepping's ECO touched, drawn from its routed final database (`make
picture-eco`, ECO revision 004), `runs/ptu_placed.png` shows the placed cells
by unit, `runs/ptu_congestion.png` the global router's usage per GCell, and
`runs/ptu_violations.png` the 16,337 router markers of Route 003, since the
later routes ended with none.

## Release 1.0

Both revisions are signed off. The first stepping, `ptu`, gave SIGNOFF PASS
(28 checks passed) in Sign-off 006 on Route 005. The second stepping,
`ptu_eco`, an ECO on the first stepping's final database with 10 ps of hold
uncertainty and a 90 ps transition limit, gave SIGNOFF PASS (29 checks
passed) in Sign-off 007 on ECO revision 004. The project's own checks
(scan shift through the 16 chains, reset four-state simulation, own layout
checks at SS, TT and FF in both modes, chain trace, touched-instance count,
ECO SDC check) passed on both. `signoff/pending` is empty (removed) for both
configurations. `signoff run --release` passed on both, at commit a28dba3 on
the same layouts: SIGNOFF PASS ptu (29 passed, the record check against
`runs/signoff.csv` among them) and SIGNOFF PASS ptu_eco (30 passed), with
the frozen check of the second stepping and no item open
(`runs/release_001.rst`). **Release 1.0 is commit 76f27f0** ("Release 1.0:
both steppings signed off"); nothing in the design or the flow changed
after the runs above, and later commits change only the README and the
records.

| Target | Specification | `ptu`, first stepping | `ptu_eco`, second stepping |
|---|---|---|---|
| PTE writes per cycle, workload | at least 0.99 | 0.999 | 0.999 |
| Invalidations per cycle, workload | at least 0.99 | 0.991 | 0.991 |
| Last acknowledgment to completion | at most 8 cycles | 6 cycles | 6 cycles |
| Bench runs, coverage, mutants | all pass, 90%, 85% and 70% | pass (lines 99.9%, branches 98.8%, mutants 90%) | same (same RTL and bench) |
| Cells | ceiling 100,000 | 79,167 synthesized, 101,121 placed | 101,169 placed (48 added) |
| Die outline | at most 31,600 um2, aspect 1.55 to 1.65 | 224.100 x 140.940 um (31,585 um2, 1.59) | same outline (frozen check) |
| Setup, SS / TT / FF | 0 | +10.2 / +125.1 / +186.5 ps | +8.1 / +125.9 / +186.9 ps |
| Hold, SS / TT / FF (uncertainty 5 ps first, 10 ps second) | 0 | +26.4 / +16.8 / +4.9 ps | +21.3 / +12.1 / +2.4 ps |
| Slew, every pin, SS (limit 120 ps first, 90 ps second) | no pin over | 107.2 ps worst | 86.7 ps worst |
| Clock-tree slew, SS / TT / FF, own check | at most 90 ps | 78.1 / 71.8 / 71.9 ps | 78.1 / 71.8 / 71.9 ps |
| Port-register spread, `clk_core`, SS | at most 55.6 ps | 19.6 ps | 20.0 ps |
| SLVT share of cells | at most 25% | 10.52% | 10.61% |
| Hold cells, area | under 8% | 3.67% (7,210 cells) | 3.67% (7,214 cells) |
| Touched instances | under 4% of the base | | 210, 0.21% (48 added, 31 resized, 131 threshold swaps, 0 moved) |
| Frozen flops, macros, tree, ports, outline | unchanged | | no change (`frozen` check) |
| Equivalence | final netlist against the RTL; the second stepping also against the first's netlist | pass | pass, both |
| Routing markers, DRC, LVS | none | 0, 0, 0 | 0, 0, 0 |
| IR drop, VDD | at most 3% | 2.88% | 2.88% |
| Power on the workload, TT | | 97.12 mW | 97.13 mW |
| Scan shift (16 chains), reset four-state | pass | pass | pass |
| `signoff` verdict | SIGNOFF PASS | SIGNOFF PASS (Sign-off 006) | SIGNOFF PASS (Sign-off 007) |

The first stepping's figures come from Sign-off 006 (and the own checks of
Sign-off 005 on the same database): the layout of commit 776311f (Global
route 007, Route 005) with the routed ECO stage and final stages of commit
e69cc7d, recorded in commit 428855a. The second stepping's figures come from
Sign-off 007 and its own steps (`make signoff-eco`) on ECO revision 004,
built and run at commit 50d85c9 and recorded in commit a28dba3
(`runs/eco_rev_004.rst`, with its before-and-after table). The layout
stages ran on 8 threads and detailed routing on 12. Runs are recorded in
runs/ and `runs/runs.csv`, and the sign-off figures in `runs/signoff.csv`.
Every SRAM figure rests on the macros' typical-only models, so those are
estimates.

| Closure figure | Before (run) | Now (run) |
|---|---|---|
| Router violations by pass | 56,758, 16,337, stopped (Route 003) | 24,814, 3,506, 2,518, 153, 3, 0: clean in 90 min on 12 threads (Route 005) |
| Hold, SS / TT / FF | -20.5 / -17.2 / -18.5 ps (Sign-off 003) | +26.4 / +16.8 / +4.9 ps (Sign-off 006) |
| Slew over 120 ps at SS | 7 clock pins (Sign-off 003), 21 pins (Sign-off 004) | none, worst 107.2 ps (Sign-off 006) |
| Worst clock-tree pin at SS, extracted | 124.9 ps (Sign-off 003), 128.2 ps (Sign-off 004) | 78.1 ps (Sign-off 005) |
| Setup at SS | +4.2 ps after 137 swaps (Sign-off 003) | +10.2 ps (Sign-off 006) |
| Worst bank write-data arrival, SS, ideal clocks | 797.6 ps (Synthesis 002) | 693.2 ps (Synthesis 003) |
| Fill windows over 75%, placed / tree / global route | 191 / 248 / 276 (Placement 004 flow) | 1 / 45 / 103 (Placement 006, Global route 007) |
| Second stepping, touched instances | 2,710, 2.64%, setup -14.8 ps (ECO revision 001) | 210, 0.21%, setup +8.1 ps, signed off (ECO revision 004, Sign-off 007) |
| Second stepping, detailed route | 1,350 then 962 markers, stopped after 57 min (ECO revision 004, first attempt) | clean in four passes (423, 9, 3, 0), 30 min (ECO revision 004) |

## What is closed and what is open

Closed:

- The documents in doc/: the PTU specification (with the frozen outline, the
  RTL freeze and where the supply enters), the PTU interface, the PTU
  microarchitecture, the PTU integration notes (with the hand-off views and
  the two revisions), the PTU protocol models, and the design review table
  with DR-1 to DR-19 and their outcomes.
- The two Murphi protocol models (`make model`, outside CI), with their
  counterexamples as directed bench cases, and the Python reference model
  with its tests.
- The full RTL at `EPOCHS` = 32 and the self-checking testbench, with
  coverage and mutants in CI. The count increment is a carry-skip
  incrementer that synthesis keeps apart through ABC (Synthesis 003).
- Scan: 16 chains stitched by location, 15 of 1,064 or 1,065 flops on
  `clk_core` and one of 74 on `clk_apb`, none ending on a synchronizer's
  first stage. `scripts/check_chains.tcl` traces them in CI and on the final
  database, and `make scan-sim` shifts through every chain.
- Floorplan: the frozen outline is placed as given. The port queues are
  placed in their bands by global placement and checked there, not fenced,
  and the rows along the client edges are kept partly free for the port
  buffers and hold cells (Placement 005 and 006, design review DR-16 to
  DR-19). `make check-fill` checks the fill of every 8-row window in CI and
  fails above 75%.
- The clock tree (Clock tree 004) reads at most 78.1 ps at SS after
  extraction, under the 90 ps that the second stepping keeps, with 19.6 ps
  of spread at the port registers.
- Global routing with layer adjustments by layer, and repair margins
  derived from Route 004's extraction: hold to 15 ps (10.4 ps of shortfall
  seen, plus the second stepping's 5 ps) and slew to 84 ps (extracted slew
  up to 1.42 times the estimate), Global route 007.
- The route stage runs the router until no violation is left and keeps the
  count of every pass; Route 005 was clean after six passes in 90 minutes.
- The routed ECO stage reads sign-off's extraction, swaps threshold flavours
  first, repairs only real misses, and starts its incremental global route
  after the edits, so that swapped cells keep their wires. On Route 005 it
  made 24 threshold swaps and needed no routing.
- The first stepping `ptu`: every check of `signoff` and every own check
  passes on Route 005 (Sign-off 005 and 006).
- The second stepping `ptu_eco`: `make eco-rev` edits the first
  stepping's final database (hold and transition repair, threshold swaps
  first), routes what it touched (with guides for local new nets and the
  tree's non-default rule off the routed clock nets), repairs what the
  route left on its extraction, fills and writes its own database, netlist
  and GDS. Every check of `signoff` and every own check passes on ECO
  revision 004 (Sign-off 007), with 210 instances touched (0.21%, under 4%).
- `make signoff` builds both revisions and signs off both, each with its
  own `signoff run` output folder and own checks.
- `make views` writes the GDS, abstract, Liberty at SS, TT and FF (one
  session each), netlists, SPEF and SDCs of both revisions, and reads the
  models back; run on both revisions (the ECO revision's from ECO revision
  004).

Open:

- The ECO's detailed route costs a pass over the whole routed die (about
  11 minutes on 12 threads, 31 GB) whatever the size of the edit, and
  cannot share the machine with a `signoff` run: an attempt was killed by
  the kernel for memory beside Sign-off 005.
- The second stepping takes the clock tree's non-default rule off the
  routed clock nets for its detailed route (the router read the base's
  clock wires back with 1,350 spacing markers against the rails), so a new
  wire beside a clock net gets default spacing; the 461 nets that the
  router rerouted were not compared with the clock nets' neighbours.
- The shared transition repair of `flow/eco_common.tcl` passes over output
  ports, and the first stepping's routed ECO (`flow/eco.tcl`) would leave
  a new local net without guides. Both are left as they are, because the
  first stepping's signed-off stages read them (on Route 005 that stage
  added no cell, and no port was over its limit); the second stepping has
  its own route and routed-repair scripts with both fixed.
  `flow/eco_rev_post.tcl` and `flow/eco_rev_route.tcl` are therefore
  copies of `flow/eco.tcl` and `flow/eco_route.tcl` with their additions
  (about 50 and 10 repeated lines); merging them would rebuild the first
  stepping's routed ECO and everything after it.
- A whole `make signoff` from a fresh clone has not been timed in one go;
  the measured stage times give about 4.3 hours for the first stepping and
  about 1.5 hours more for the second.
- The fill check still fails after the tree and global route (103 windows
  over 75% in Global route 007), now beside the tree's root in the middle
  of the die; the route converged regardless.
- The band check counts a queue's cells, not its port registers (DR-16).
- The placer does not see the global-route layer adjustments (global
  placement is not routability-driven).
- The 51 ps early launch from `a2_counts` against the bank SRAMs' clock at
  FF was not treated; it is the worst FF hold path of both steppings
  (+4.9 ps in the first, +2.4 ps in the second).
- `repair_timing -hold` did not finish a pass at this size, so the flow
  uses its own hold repair (`flow/hold_fix.tcl`).
- The scan-in and scan-out ports are timed against both clocks, so the APB
  chain's scan-in path has 0 ps of slack against `clk_core` in func mode.
- The DRC deck ran on 69 of the die's 345 windows, as `signoff` chooses;
  the other windows were not checked.
- The block is about 1.6 times the planned 50,000 cells (EPOCHS = 32).
- Three mutants survive. Two need an epoch sent count above 128 and one a
  count of 512 or more in the incrementer, which the 128-range limit makes
  unreachable.
- OpenSTA leaves the registers behind clock gates untimed in shift mode;
  `signoff` times them itself, and the own checks hold scan_en at the scan
  flops only.
- The timing models hold neither the hold uncertainty nor the transition
  limit of a stepping, and the constant outputs `axi_awaddr[4:0]` have no
  arcs in them; the abstract blocks every layer to M9 over the outline.
- The testbench repeats some code between its runs.

## RTL freeze

The RTL is frozen from the commit that adds this section. The RTL files are
unchanged since commit f681cbe, the runs to the routed database called for
no RTL change, and the netlist checks on the globally routed database
passed. From here on an RTL change needs a reason from a report, a
review or a failing test, given in its commit message. One such change
has been made since: the count increment became a carry-skip incrementer,
for the setup paths into the bank SRAMs' write data (Global route 004,
ECO 001, Synthesis 003). The die and core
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
| `make signoff` | rebuilds both revisions to GDS (the ECO revision from the first stepping's final database) and runs, side by side, `signoff run` on `signoff/ptu.toml` and `signoff/ptu_eco.toml`, the scan shift and reset simulations, the own layout checks of each revision, the chain check, the touched-instance count and the ECO SDC check; each step's log and exit status go to `build/signoff_steps/`; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`. `make signoff-base` and `make signoff-eco` run one revision's steps |
| `make synth` | synthesis to `build/synth/ptu.v` |
| `make floorplan`, `make place` | floorplan, scan flops and placement, databases in `build/pnr/` |
| `make stitch`, `make cts`, `make grt`, `make route`, `make eco`, `make final`, `make gds` | the later stages, each from the one before; `make eco` extracts the routed database, swaps threshold flavours, repairs hold with cells and routes the touched nets |
| `make eco-rev`, `make eco-report`, `make picture-eco` | the ECO revision from the first stepping's final database: edit and route in `build/pnr_eco/edit/`, routed repair, fill and GDS in `build/pnr_eco/`, then the touched count and the ECO SDC check; its timing one corner at a time; and its picture with the touched cells marked |
| `make views` | the hand-off views of both revisions in `build/views/` (`make views-ptu` for the first stepping alone) |
| `make check-floorplan`, `make check-chains` | the floorplan and scan targets, and the chains of the final database |
| `make check-fill`, `make check-fill-stages` | the fill of every 8-row window of the global placement, or of the placed, tree and global-route databases |
| `make pictures` | the placed, congestion, violation and routed pictures in runs/ |
| `make scan-sim`, `make reset-sim`, `make own-checks` | the project's own checks on the final netlist and database |
| `make model` | runs the two Murphi protocol models (outside CI) |

Each stage reruns when the content of its inputs changes, not their dates.
The layout stages use 8 threads and detailed routing 12, and their results
depend on those counts. A run to GDS needs up to 34 GB of memory, in detailed
routing, so the ECO's detailed route must not run beside a `signoff` run.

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

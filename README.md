# Lalitpuri-PTU

The PTU is the page-table update and TLB shootdown engine of a discrete
GPU's memory-management partition. It takes batches of page-table entries
and address ranges from the command processor on a 128-bit link, writes the
entries to memory over 256-bit AXI4, broadcasts range invalidations to 24
translation-cache clients, and returns each batch's fence once every enabled
client has acknowledged its epoch. The block, `ptu`, is one flat partition in
ASAP7 at 900 MHz at the SS corner (0.63 V, 100 C), with 12 SRAM macros. It
ships in three steppings of the same layout: `ptu`, `ptu_eco` (hold and
transition ECO) and `ptu_eco2` (the `ERR_FENCE` register, a functional ECO).

![Routed layout](runs/ptu_routed.png)

The routed layout of Route 005, the first stepping's final layout (`make
picture-routed`). `runs/ptu_eco2_touched.png` marks the 344 cells that
the third stepping's ECO touched against the second stepping (`make
picture-eco2`, ECO2 revision 001), `runs/ptu_eco_touched.png` the 210 cells
of the second stepping (`make picture-eco`, ECO revision 004),
`runs/ptu_placed.png` the placed cells by unit, `runs/ptu_congestion.png`
the global router's usage per GCell, and `runs/ptu_violations.png` the
16,337 router markers of Route 003, since the later routes ended with none.

## Release 1.1 (not marked)

The first two steppings are released as in release 1.0 and were signed
off again in Release 002. **The third stepping, `ptu_eco2`, is not signed
off**, so release 1.1 is not marked. Its `signoff run --release`
(Sign-off 009, on ECO2 revision 001) passed 29 checks and failed one:
`electrical`, with 3 pins of one net at 90.2 to 90.5 ps against the 90 ps
transition limit at SS. Every own step of the third stepping passed (scan
shift through the 16 chains, reset four-state simulation, own layout
checks at SS, TT and FF in both modes, chain trace, touched-instance
count, ECO SDC check, clock-leaf report). The miss stands in
`signoff/pending` with its figure and cause, after three repair attempts
(two routed repair rounds and a split) took the first routed layout's 66
pins at up to 152 ps down to these three. `signoff run --release` passed
on `ptu` (SIGNOFF PASS, 29 passed) and `ptu_eco` (SIGNOFF PASS, 30 passed)
at commit 5502373 (Release 002), and `make views` wrote all three
revisions' views. Release 1.0 is commit 76f27f0.

| Target | Specification | `ptu`, first stepping | `ptu_eco`, second stepping | `ptu_eco2`, third stepping |
|---|---|---|---|---|
| PTE writes per cycle, workload | at least 0.99 | 0.999 | 0.999 | 0.999 |
| Invalidations per cycle, workload | at least 0.99 | 0.991 | 0.991 | 0.991 |
| Last acknowledgment to completion | at most 8 cycles | 6 cycles | 6 cycles | 6 cycles |
| Bench runs, coverage, mutants | all pass, 90%, 85% and 70% | pass (lines 99.9%, branches 98.8%, mutants 90%) | same (same RTL and bench) | pass, patched RTL and bench (lines 99.9%, branches 98.5%, mutants 27 of 30 and 20 of 20) |
| `ERR_FENCE` directed cases | | | | pass: first error, no overwrite, clear then error, clear and capture at one edge, core reset with VALID set, first access after each reset, write data and status bits |
| Cells | ceiling 100,000 | 79,167 synthesized, 101,121 placed | 101,169 placed (48 added) | 79,143 synthesized (patched RTL), 101,484 placed (315 added) |
| Die outline | at most 31,600 um2, aspect 1.55 to 1.65 | 224.100 x 140.940 um (31,585 um2, 1.59) | same outline (frozen check) | same outline (frozen check) |
| Setup, SS / TT / FF | 0 | +10.2 / +125.1 / +186.5 ps | +8.1 / +125.9 / +186.9 ps | +13.4 / +126.2 / +186.0 ps |
| Hold, SS / TT / FF (uncertainty 5 ps first, 10 ps later) | 0 | +26.4 / +16.8 / +4.9 ps | +21.3 / +12.1 / +2.4 ps | +21.3 / +10.0 / +1.7 ps |
| Slew, every pin, SS (limit 120 ps first, 90 ps later) | no pin over | 107.2 ps worst | 86.7 ps worst | **90.5 ps worst, 3 pins over (miss)** |
| Clock-tree slew, SS / TT / FF, own check | at most 90 ps | 78.1 / 71.8 / 71.9 ps | 78.1 / 71.8 / 71.9 ps | 78.1 / 71.8 / 71.9 ps |
| Clock leaves with new flops, SS / FF, own report | at most 90 ps | | | 26.3 / 17.0 ps on the 11 leaves with the 30 new flops, 3.6 ps to their neighbours |
| Port-register spread, `clk_core`, SS | at most 55.6 ps | 19.6 ps | 20.0 ps | 22.5 ps |
| SLVT share of cells | at most 25% | 10.52% | 10.61% | 10.61% |
| Hold cells, area | under 8% | 3.67% (7,210 cells) | 3.67% (7,214 cells) | 3.66% (7,221 cells) |
| Touched, share of the start's placed cells | under 4% | | 210, 0.21% of 101,121 (48 added, 31 resized, 131 threshold swaps, 0 moved) | 344, 0.34% of 101,169 (315 added, 29 threshold swaps, 0 resized, 0 moved, 0 removed) |
| Frozen macros, tree, placement, ports, outline | unchanged | | no change (`frozen` check) | no change but the 30 new flops on existing leaves (`frozen` check) |
| Equivalence | final netlist against the RTL; later steppings also against their start or the patched RTL's synthesis | pass | pass, both | pass, against a synthesis of the patched RTL, and rtl |
| Routing markers, DRC, LVS | none | 0, 0, 0 | 0, 0, 0 | 0, 0, 0 |
| IR drop, VDD | at most 3% | 2.88% | 2.88% | 2.88% |
| Power on the workload, TT | | 97.12 mW | 97.13 mW | 97.10 mW |
| Scan shift (16 chains), reset four-state | pass | pass | pass | pass (chain 6 of 1,094 flops, chain 15 of 75) |
| `signoff` verdict | SIGNOFF PASS | SIGNOFF PASS (Sign-off 006, Release 002) | SIGNOFF PASS (Sign-off 007, Release 002) | **SIGNOFF FAIL, electrical only (Sign-off 009)** |

The first stepping's figures come from Sign-off 006 (and the own checks of
Sign-off 005 on the same database) on the layout of Route 005, recorded in
commit 428855a. The second stepping's figures come from Sign-off 007 and its
own steps on ECO revision 004, recorded in commit a28dba3. Release 002 ran
`signoff run --release` on both again at commit 5502373, on the same
layouts, with SIGNOFF PASS and the same figures (`runs/release_002.rst`).
The third stepping's figures come from Sign-off 009 (`make signoff-eco2
SIGNOFF_FLAGS=--release` at commit 47fd527) on ECO2 revision 001, built at
commits 90aaed6 (edit, route, first repair round) and d5e18a8 (second round,
split, route, fill), with the record of Sign-off 008 of commit 54d9118 in
`runs/signoff.csv` (`runs/eco2_rev_001.rst`, with its before-and-after
table). The layout stages ran on 8 threads and detailed routing on
12. Runs are recorded in runs/ and `runs/runs.csv`, and the sign-off
figures in `runs/signoff.csv`. Every SRAM figure rests on the macros'
typical-only models, so those are estimates.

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
| Third stepping, pins over 90 ps at SS | 66, worst 152 ps after one routed repair round (Sign-off 008) | 3, worst 90.5 ps after a second round and a split (Sign-off 009) |
| Third stepping, detailed route | killed by the kernel for memory twice beside other runs (24.4 and 31.5 GB) | clean three times: 28, 26 and 24 minutes at 31.5 GB (ECO2 revision 001) |

## What is closed and what is open

Closed:

- The documents in doc/: the PTU specification (with the frozen outline, the
  RTL freeze and where the supply enters), the PTU interface, the PTU
  microarchitecture, the PTU integration notes (with the hand-off views and
  the three revisions, what may be routed over the block and how the tied
  outputs are treated), the PTU protocol models, and the design review
  table with DR-1 to DR-26 and their outcomes (DR-20 to DR-26 from the
  review of the `ERR_FENCE` change).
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
- `make views` writes the GDS, abstract, Liberty at SS, TT and FF (one
  session each), netlists, SPEF and SDCs of the three revisions, and reads
  the models back; run on all three (the third stepping's from ECO2
  revision 001).
- The third stepping `ptu_eco2` (`ERR_FENCE`): the RTL, bench and
  reference-model changes are patches in eco/, applied by `make eco2-src`
  to a copy in the build folder, where the bench (12 runs), coverage,
  mutants, the reference model's tests and `make synth-eco2` run; CI runs
  them too. The edit list (`flow/eco2_edit.tcl`) changes the second
  stepping's final database, which is then routed, repaired twice on its
  extraction, split where one net stayed over the slew limit, filled and
  written (`make eco2`). Its configuration `signoff/ptu_eco2.toml` has a
  `[frozen]` table that keeps the clock tree, placement, ports, pins, pin
  order and outline with the 30 new flops named as the only exception, and
  a touched-share goal. Sign-off 009 passed 29 checks of `signoff` and every own
  step, with 344 cells touched (0.34%), and failed `electrical` on 3 pins
  (open, below).
- `make signoff` builds and signs off the three revisions, the first two
  side by side and the third after them; `make signoff-eco2` starts from
  the second stepping's final database. `make formal` runs the proofs of
  the survivors' bounds (below).

Open:

- The third stepping is not signed off: 3 pins of the read select
  (`eco2_read_term_4/A` and two more, driven by a BUFx6f with 28 loads) read
  90.2 to 90.5 ps at SS against 90 ps after the split stage's reroute
  (`signoff/pending`). The next attempt is to split that net too, or every
  new net of more than 16 loads in the edit list, at the cost of another
  detailed route and sign-off run. Release 1.1 waits for it.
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
- A whole `make signoff` of the three revisions has not been timed in one
  go. Full run 001, from a clean clone, reproduced the first stepping's
  databases byte for byte through global route in 48 minutes and was
  stopped in detailed route for memory, because the third stepping's
  routes could not run beside it. Measured here: the first stepping's
  detailed route takes about 90 minutes (Route 005) and 33 GB, each
  sign-off run about 45 minutes (Release 002), and the third stepping's
  stages from the second's final database about 1 hour 50 minutes of run
  time before its sign-off (edit 7 minutes, three detailed routes of 24 to
  28 minutes, two repair rounds and the split of 6 to 10 minutes each with
  their extractions, fill and GDS 2 minutes), though here the routes waited
  for memory. Three revisions therefore take more than one working
  session in one go, and `make signoff-eco2` is the staged way.
- The fill check still fails after the tree and global route (103 windows
  over 75% in Global route 007), now beside the tree's root in the middle
  of the die; the route converged regardless.
- The band check counts a queue's cells, not its port registers (DR-16).
- The placer does not see the global-route layer adjustments (global
  placement is not routability-driven).
- The 51 ps early launch from `a2_counts` against the bank SRAMs' clock at
  FF was not treated; it is the worst FF hold path of all three steppings
  (+4.9 ps in the first, +2.4 ps in the second, +1.7 ps in the third,
  where the reroute around the banks took 0.7 ps and no hold cell was
  added, since the routed repair adds cells below 1 ps only).
- `repair_timing -hold` did not finish a pass at this size, so the flow
  uses its own hold repair (`flow/hold_fix.tcl`).
- The scan-in and scan-out ports are timed against both clocks, so the APB
  chain's scan-in path has 0 ps of slack against `clk_core` in func mode.
- The DRC deck ran on 69 of the die's 345 windows, as `signoff` chooses;
  the other windows were not checked.
- The block is about 1.6 times the planned 50,000 cells (EPOCHS = 32).
- Three mutants survive in every stepping. The epoch table's (bit 13 of
  slot 12's sent count) needs a sent count of 8,192 or more, and
  `make formal` proves that every sent count stays at most 128, given at
  most 128 broadcasts an epoch, which is assumed there and not proved. The
  incrementer's needs a count of 8,192 or more (not 512, as this README
  said before), and its proof shows that it agrees with the design below
  that. The bank proofs, which would bound the counts themselves and cover
  `a2_sent_less[9]` (a sent count above 512), stop undecided after 300 s,
  so `make formal` fails, and those two survivors rest on the
  specification's bound alone. In an extra draw of the third stepping's
  mutants (seed 2, below the bars at 25 of 30) one new-logic mutant
  survives, the held copy of `apb_pwdata[31]` loaded in every APB cycle,
  which no legal APB transfer seen in the bench shows. The bank and queue
  proofs model the clock gates as open, which is argued in their files and
  not proved. The third stepping's bench misses one branch that the
  released bench reaches (the else arm at line 238 of the PTE writer),
  because its random streams shifted; coverage still passes.
- OpenSTA leaves the registers behind clock gates untimed in shift mode;
  `signoff` times them itself, and the own checks hold scan_en at the scan
  flops only.
- The timing models hold neither the hold uncertainty nor the transition
  limit of a stepping, and the constant outputs `axi_awaddr[4:0]` have no
  arcs in them; the integration notes tell the top level to hold them at
  zero and route nothing over the block, whose abstract blocks every layer.
- The third stepping's edit list taps named cells of the second stepping
  (the reset muxes, the completion and APB registers), so it serves that
  database alone and stops where a named cell is missing.
- The third stepping's repair needed a second round and a split: the
  second stepping's routed repair buffers a driver of many loads with one
  BUFx4 and times new nets without wires. Each round costs a detailed
  route of the whole die (25 to 28 minutes, 31.5 GB).
- `make eco2` repeats the second stepping's GDS and layout-technology rules
  in mk/eco2.mk, and `flow/eco2_edit.tcl` its own guide code, to leave the
  released stages' files as they are.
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
138.780 um inside a die of 224.100 x 140.940 um. The third stepping's RTL
change (`ERR_FENCE`) leaves rtl/ as released: it is the patch
`eco/ptu_eco2_rtl.patch`, with the bench and model patches beside it.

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
| `make ci` (continued) | also applies the third stepping's patches and runs lock, design, bench, coverage and mutants on `signoff/ptu_eco2.toml` and the patched model tests (18 minutes in all in a clean clone) |
| `make signoff` | rebuilds the three revisions to GDS (each ECO revision from the one before) and runs `signoff run` on `signoff/ptu.toml` and `signoff/ptu_eco.toml` side by side, then on `signoff/ptu_eco2.toml`, each with the scan shift and reset simulations, the own layout checks, the chain check, the touched-instance count, the ECO SDC check and, for the third stepping, the clock-leaf report; each step's log and exit status go to `build/signoff_steps/` and `build/signoff_steps_eco2/`; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`. `make signoff-base`, `make signoff-eco` and `make signoff-eco2` run one revision's steps |
| `make synth` | synthesis to `build/synth/ptu.v` |
| `make floorplan`, `make place` | floorplan, scan flops and placement, databases in `build/pnr/` |
| `make stitch`, `make cts`, `make grt`, `make route`, `make eco`, `make final`, `make gds` | the later stages, each from the one before; `make eco` extracts the routed database, swaps threshold flavours, repairs hold with cells and routes the touched nets |
| `make eco-rev`, `make eco-report`, `make picture-eco` | the ECO revision from the first stepping's final database: edit and route in `build/pnr_eco/edit/`, routed repair, fill and GDS in `build/pnr_eco/`, then the touched count and the ECO SDC check; its timing one corner at a time; and its picture with the touched cells marked |
| `make eco2-src`, `make synth-eco2` | the patched copy of rtl/, tb/, model/ and tests/ in `build/eco2/src/`, and its synthesis, the third stepping's equivalence reference |
| `make eco2`, `make eco2-count`, `make eco2-clock-report`, `make picture-eco2` | the third stepping from the second stepping's final database: edit in `build/pnr_eco2/edit/`, two routed repair rounds, split and route, fill and GDS in `build/pnr_eco2/`; its touched count, its clock leaves at SS and FF, and its picture |
| `make views` | the hand-off views of the three revisions in `build/views/` (`make views-ptu`, `views-ptu_eco`, `views-ptu_eco2` for one) |
| `make formal` | the proofs of the bounds behind the surviving mutants (outside CI; two of four do not close) |
| `make check-floorplan`, `make check-chains` | the floorplan and scan targets, and the chains of the final database |
| `make check-fill`, `make check-fill-stages` | the fill of every 8-row window of the global placement, or of the placed, tree and global-route databases |
| `make pictures` | the placed, congestion, violation and routed pictures in runs/ |
| `make scan-sim`, `make reset-sim`, `make own-checks` | the project's own checks on the final netlist and database |
| `make model` | runs the two Murphi protocol models (outside CI) |

Each stage reruns when the content of its inputs changes, not their dates.
The layout stages use 8 threads and detailed routing 12, and their results
depend on those counts. A run to GDS needs up to 34 GB of memory, in detailed
routing, and every ECO route 31.5 GB, so no detailed route may run beside a
`signoff` run or another route.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | the SystemVerilog RTL, one module per file |
| `tb/` | the top-level testbench, the four macro models, and the gate-level testbenches in `tb/gate/` |
| `model/` | the Murphi protocol models and the Python reference model |
| `tests/` | the reference model's tests |
| `eco/` | the third stepping's RTL, bench and reference-model patches |
| `formal/` | the SymbiYosys proofs of the surviving mutants' bounds |
| `constraints/` | the SDC of the `func` and `shift` modes |
| `flow/` | the Yosys script and the OpenROAD flow |
| `scripts/` | the floorplan, chain and layout checks, and the gate-level simulations |
| `signoff/` | the sign-off configurations of the three revisions and the locked limits |
| `doc/` | the specification, the interface, the microarchitecture, the integration notes, the protocol models and the design review |
| `runs/` | run records, the run table and the layout pictures |

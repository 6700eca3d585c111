# Lalitpuri-PTU

The PTU is the page-table update and TLB shootdown engine of a discrete
GPU's memory-management partition. It takes batches of page-table entries
and address ranges from the command processor on a 128-bit link, writes the
entries to memory over 256-bit AXI4, broadcasts range invalidations to 24
translation-cache clients, and returns each batch's fence once every enabled
client has acknowledged its epoch. The block, `ptu`, is one flat partition in
ASAP7 at 900 MHz at the SS corner (0.63 V, 100 C), with 12 SRAM macros. It
ships in three steppings: `ptu` and `ptu_eco` (release 1.0, one layout and
its hold and transition ECO), and `ptu_eco2` (the `ERR_FENCE` register and
the mends of two RTL faults, laid out anew with the same floorplan).

![Routed layout](runs/ptu_routed.png)

The routed layout of Route 005, the first stepping's final layout (`make
picture-routed`). `runs/ptu_eco2_routed.png` is the third stepping's final
layout (`make picture-eco2`, ECO2 layout 001), `runs/ptu_eco_touched.png`
marks the 210 cells that the second stepping touched (`make picture-eco`,
ECO revision 004), `runs/ptu_placed.png` the placed cells by unit,
`runs/ptu_congestion.png` the global router's usage per GCell, and
`runs/ptu_violations.png` the 16,337 router markers of Route 003, since the
later routes ended with none. `runs/ptu_eco2_touched.png` is the 344 cells
of the earlier gate-level ECO of the third stepping (ECO2 revision 001),
which the new layout replaces.

## Release 1.1

The first two steppings are released as in release 1.0 and were signed
off again in Release 002 (SIGNOFF PASS on `ptu`, 29 passed, and on
`ptu_eco`, 30 passed, at commit 5502373). The RTL, flow scripts,
constraints and sign-off configurations that they read are unchanged
since (`git diff 5502373` over them shows only new files), and they were
not rebuilt after Release 002. The third stepping, `ptu_eco2`, carries
`ERR_FENCE` and the mends of two faults that release 1.0 keeps (a fence
burst delaying the oldest completion, and an APB reset at a capture edge
replaying or mixing an access), and is laid out anew (ECO2 layout 001).
Sign-off 010 (`signoff run signoff/ptu_eco2.toml --record` at commit
8efaff0) gave SIGNOFF PASS with 28 checks passed (frozen, antenna,
rebuilt, levels, faults and record not applicable), and every own step of
`make signoff-eco2` passed (scan shift through the 16 chains, reset
four-state, own layout checks at SS, TT and FF in both modes, chain trace,
ECO SDC check). Release 003 then ran `signoff run signoff/ptu_eco2.toml
--release` at commit c8d8d10, on the same layout: SIGNOFF PASS, 29 passed,
the record among them (`runs/release_003.rst`). Release 1.1 is `ptu` and
`ptu_eco` as in release 1.0 with `ptu_eco2` beside them, marked by the
commit that adds Release 003's record. Release 1.0 is commit 76f27f0.

| Target | Specification | `ptu`, first stepping | `ptu_eco`, second stepping | `ptu_eco2`, third stepping |
|---|---|---|---|---|
| PTE writes per cycle, workload | at least 0.99 | 0.999 | 0.999 | 0.999 |
| Invalidations per cycle, workload | at least 0.99 | 0.991 | 0.991 | 0.991 |
| Last acknowledgment to completion | at most 8 cycles | 6 cycles | 6 cycles | 6 cycles, also behind 26-fence bursts (13 to 27 before the mend) |
| Bench runs, coverage, mutants | all pass, 90%, 85% and 70% | pass (lines 99.9%, branches 98.8%, mutants 90%) | same (same RTL and bench) | pass, patched RTL and bench (lines 99.9%, branches 98.8%, mutants 27 of 30 and 20 of 20) |
| `ERR_FENCE` directed cases | | | pass: first error, no overwrite, clear then error, clear and capture at one edge, core reset with VALID set, first access after each reset, write data and status bits |
| Cells | ceiling 100,000 | 79,167 synthesized, 101,121 placed | 101,169 placed (48 added) | 79,143 synthesized (patched RTL), 109,548 in the own checks' count |
| Die outline | at most 31,600 um2, aspect 1.55 to 1.65 | 224.100 x 140.940 um (31,585 um2, 1.59) | same outline (frozen check) | 224.100 x 140.940 um (31,585 um2, 1.59), laid out anew |
| Setup, SS / TT / FF | 0 | +10.2 / +125.1 / +186.5 ps | +8.1 / +125.9 / +186.9 ps | +11.6 / +125.7 / +185.5 ps |
| Hold, SS / TT / FF (uncertainty 5 ps first, 10 ps later) | 0 | +26.4 / +16.8 / +4.9 ps | +21.3 / +12.1 / +2.4 ps | +32.1 / +17.7 / +4.3 ps |
| Slew, every pin, SS (limit 120 ps first, 90 ps later) | no pin over | 107.2 ps worst | 86.7 ps worst | 87.8 ps worst (a clock leaf) |
| Clock-tree slew, SS / TT / FF, own check | at most 90 ps | 78.1 / 71.8 / 71.9 ps | 78.1 / 71.8 / 71.9 ps | 87.8 / 73.9 / 70.5 ps |
| Port-register spread, `clk_core`, SS | at most 55.6 ps | 19.6 ps | 20.0 ps | 35.7 ps |
| SLVT share of cells | at most 25% | 10.52% | 10.61% | 9.71% |
| Hold cells, area | under 8% | 3.67% (7,210 cells) | 3.67% (7,214 cells) | 4.75% (9,919 cells) |
| Touched, share of the start's placed cells | under 4% | | 210, 0.21% of 101,121 (48 added, 31 resized, 131 threshold swaps, 0 moved) | laid out anew |
| Frozen macros, tree, placement, ports, outline | unchanged | | no change (`frozen` check) | laid out anew, same floorplan, pins and outline |
| Equivalence | final netlist against the RTL; later steppings also against their start or the patched RTL's synthesis | pass | pass, both | pass, against the synthesis of the patched RTL, and rtl |
| Routing markers, DRC, LVS | none | 0, 0, 0 | 0, 0, 0 | 0, 0, 0 |
| IR drop, VDD | at most 3% | 2.88% | 2.88% | 2.90% |
| Power on the workload, TT | | 97.12 mW | 97.13 mW | 97.88 mW |
| Scan shift (16 chains), reset four-state | pass | pass | pass | pass (15 chains of 1,066 or 1,067 flops, one of 76) |
| `signoff` verdict | SIGNOFF PASS | SIGNOFF PASS (Sign-off 006, Release 002) | SIGNOFF PASS (Sign-off 007, Release 002) | SIGNOFF PASS (Sign-off 010, Release 003) |

The first stepping's figures come from Sign-off 006 (and the own checks of
Sign-off 005 on the same database) on the layout of Route 005, recorded in
commit 428855a. The second stepping's figures come from Sign-off 007 and its
own steps on ECO revision 004, recorded in commit a28dba3. Release 002 ran
`signoff run --release` on both again at commit 5502373, on the same
layouts, with SIGNOFF PASS and the same figures (`runs/release_002.rst`).
The third stepping's figures come from Sign-off 010 and the own steps of
`make signoff-eco2` on ECO2 layout 001, built with `make eco2` at commits
30bbe82 (through the routed ECO's edit) and 8efaff0 (its route, fill and
GDS), with the record of Sign-off 010 in `runs/signoff.csv`
(`runs/eco2_layout_001.rst`). The layout stages ran on 8 threads and detailed routing on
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
| Third stepping, clock slew at the APB registers, SS | 158.6 ps on one leaf from the west edge to the east (first placement of ECO2 layout 001) | 34.0 ps, synchronizer fixed beside the registers (Sign-off 010 own checks) |
| Third stepping, hold held back by setup at global route | 11 endpoints, client credit inputs at -20.9 ps FF (first placement) | 4 at -3.3 ps before repair, +7 ps after global route, +4.3 ps FF at sign-off |
| Third stepping, ECO route of the routed repair | 988, 989, 988 markers with the first stepping's script, stopped | 2, 0 in one pass of 17.5 minutes with the second stepping's script |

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
  the models back; run on all three (the third stepping's
  from ECO2 layout 001).
- The third stepping `ptu_eco2`: `ERR_FENCE` and the mends of two RTL
  faults of release 1.0 (PTU specification, Steppings). The RTL, bench and
  reference-model changes are patches in eco/, applied by `make eco2-src`
  to a copy in the build folder, where the bench (12 runs), coverage,
  mutants, the reference model's tests and `make synth-eco2` run; CI runs
  them too. The bench's latency run ends with a sweep of 26-fence bursts
  across the last acknowledgment of the oldest epoch, which reads 13 to 27
  cycles on the unmended RTL and 6 on the mended one, and `make
  ci-reset-cones` fails the released RTL and passes the third stepping's
  on the structural reset check (no flop without reset sees an
  asynchronously asserting reset in its D, enable or clock gate). `make
  eco2` lays the patched RTL out with the first stepping's flow and the
  second stepping's SDC, in `build/pnr_eco2`, with two stages of its own
  (the APB reset synchronizer fixed beside the APB registers, and hold
  delay on port-side gate inputs where the endpoint's setup is short).
  Every check of `signoff` and every own step passes on ECO2 layout 001
  (Sign-off 010).
- `make signoff` builds and signs off the three revisions, the first two
  side by side and the third after them; `make signoff-eco2` builds and
  signs off the third alone. `make formal` runs the proofs of
  the survivors' bounds (below).

Open:

- Release 1.0 (`ptu`, `ptu_eco`) keeps both RTL faults: a burst of
  back-to-back fences holds the oldest epoch's completion back until the
  burst ends, and an APB reset asserted at a capture edge can carry out
  the previous access again or one mixed from two. rtl/ is its source and
  stays as released; `make check-reset-cones-released` fails on it by
  design. Its flows and sign-off files are unchanged since Release 002.
- An ECO's detailed route costs a pass over the whole routed die (about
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
  stepping's routed ECO and everything after it. The third stepping's
  layout runs `flow/eco.tcl` as the first stepping's does.
- A whole `make signoff` of the three revisions has not been timed in one
  go. Full run 001, from a clean clone, reproduced the first stepping's
  databases byte for byte through global route in 48 minutes and was
  stopped in detailed route for memory, because the third stepping's
  routes could not run beside it. Measured here: the first stepping's
  detailed route takes about 90 minutes (Route 005) and 33 GB, each
  sign-off run about 45 minutes (Release 002), and the third stepping's
  layout from its synthesis about 2 hours 45 minutes of run time at commit
  8efaff0 (synthesis 1 minute, placement and tree 15 minutes, global route 47,
  detailed route 67, routed repair and its route 30, fill and GDS 2), with
  its sign-off run of 24 minutes on 13 cores. Three revisions therefore
  take more than one working session in one go, and `make signoff-base`,
  `make signoff-eco` and `make signoff-eco2` are the staged way.
- The fill check still fails after the tree and global route (103 windows
  over 75% in Global route 007), now beside the tree's root in the middle
  of the die; the route converged regardless.
- The band check counts a queue's cells, not its port registers (DR-16).
- The placer does not see the global-route layer adjustments (global
  placement is not routability-driven).
- The 51 ps early launch from `a2_counts` against the bank SRAMs' clock at
  FF was not treated; it is the worst FF hold path of the first two
  steppings (+4.9 ps in the first, +2.4 ps in the second).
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
  specification's bound alone. The bank and queue proofs model the clock
  gates as open, which is argued in their files and not proved.
- OpenSTA leaves the registers behind clock gates untimed in shift mode;
  `signoff` times them itself, and the own checks hold scan_en at the scan
  flops only.
- The timing models hold neither the hold uncertainty nor the transition
  limit of a stepping, and the constant outputs `axi_awaddr[4:0]` have no
  arcs in them; the integration notes tell the top level to hold them at
  zero and route nothing over the block, whose abstract blocks every layer.
- The gate-level ECO that built the third stepping before its RTL mends
  (ECO2 revision 001: `eco/ptu_eco2_edit.mk` with `flow/eco2_edit.tcl`,
  `flow/eco2_split.tcl` and `scripts/eco2_clock_report.tcl`) is outside
  the build and CI. It ran at commit 8adf6ec, on that commit's patches and
  the second stepping's final database, and its layout missed the
  transition limit on 3 pins (Sign-off 009).
- The third stepping's two stages of its own rewrite a database of the
  first stepping's flow in place (`2_scan.odb` and `5_cts.odb` in
  `build/pnr_eco2`), so that the flow's scripts stay as released. For the
  same reason `flow/eco2_port_hold.tcl` repeats the chain insertion of
  `flow/hold_fix.tcl` (9 lines), and `eco/ptu_eco2_edit.mk` the GDS and
  route rules of mk/eco.mk and mk/route.mk. The port-side hold stage added
  no cell on the final placement, so it has served only on the abandoned
  first placement.
- The fence-burst sweep rides on the bench's latency run, since `signoff`
  takes at most 12 bench runs; `+test=fence_burst` runs it alone. The
  bench's latency figure counts an epoch only when it was the oldest in
  flight at its last acknowledgment, as the interface's bound states; an
  epoch behind older ones read up to 15 cycles in the sweep.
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
changes (`ERR_FENCE`, and the mends of the fence-burst and APB-reset
faults, whose reports are the bench's latency run and the reset-cone
check) leave rtl/ as released: they are the patch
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
| `make ci` (continued) | also applies the third stepping's patches and runs lock, design, bench, coverage and mutants on `signoff/ptu_eco2.toml`, the patched model tests, and the reset-cone check on both RTLs (`make ci-reset-cones`) |
| `make signoff` | rebuilds the three revisions to GDS (each ECO revision from the one before) and runs `signoff run` on `signoff/ptu.toml` and `signoff/ptu_eco.toml` side by side, then on `signoff/ptu_eco2.toml`, each with the scan shift and reset simulations, the own layout checks, the chain check, the touched-instance count, the ECO SDC check and, for the third stepping, the clock-leaf report; each step's log and exit status go to `build/signoff_steps/` and `build/signoff_steps_eco2/`; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`. `make signoff-base`, `make signoff-eco` and `make signoff-eco2` run one revision's steps |
| `make synth` | synthesis to `build/synth/ptu.v` |
| `make floorplan`, `make place` | floorplan, scan flops and placement, databases in `build/pnr/` |
| `make stitch`, `make cts`, `make grt`, `make route`, `make eco`, `make final`, `make gds` | the later stages, each from the one before; `make eco` extracts the routed database, swaps threshold flavours, repairs hold with cells and routes the touched nets |
| `make eco-rev`, `make eco-report`, `make picture-eco` | the ECO revision from the first stepping's final database: edit and route in `build/pnr_eco/edit/`, routed repair, fill and GDS in `build/pnr_eco/`, then the touched count and the ECO SDC check; its timing one corner at a time; and its picture with the touched cells marked |
| `make eco2-src`, `make synth-eco2` | the patched copy of rtl/, tb/, model/ and tests/ in `build/eco2/src/`, and its synthesis, the third stepping's equivalence reference |
| `make eco2`, `make picture-eco2` | the third stepping laid out from `make synth-eco2` by the first stepping's stages with the second stepping's SDC, in `build/pnr_eco2/` (its content stamps in `build/eco2/flow/`), with the APB reset synchronizer fixed after scan insertion and the port-side hold stage after the tree; and its routed picture |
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
| `eco/` | the third stepping's RTL, bench and reference-model patches, and the rules of its earlier gate-level ECO (outside the build) |
| `formal/` | the SymbiYosys proofs of the surviving mutants' bounds |
| `constraints/` | the SDC of the `func` and `shift` modes |
| `flow/` | the Yosys script and the OpenROAD flow |
| `scripts/` | the floorplan, chain and layout checks, and the gate-level simulations |
| `signoff/` | the sign-off configurations of the three revisions and the locked limits |
| `doc/` | the specification, the interface, the microarchitecture, the integration notes, the protocol models and the design review |
| `runs/` | run records, the run table and the layout pictures |

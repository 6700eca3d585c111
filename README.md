# Lalitpuri-PTU

The PTU is the page-table update and TLB shootdown engine of a discrete
GPU's memory-management partition. It takes batches of page-table entries
and address ranges from the command processor on a 128-bit link, writes the
entries to memory over 256-bit AXI4, broadcasts range invalidations to 24
translation-cache clients, and returns each batch's fence once every enabled
client has acknowledged its epoch. The block, `ptu`, is one flat partition in
ASAP7 at 900 MHz at the SS corner (0.63 V, 100 C), with 12 SRAM macros.

![Routed layout](runs/ptu_routed.png)

The routed layout of Route 004, the first clean route (`make
picture-routed`). The placed cells by unit (`runs/ptu_placed.png`,
Placement 005) and the global router's usage per GCell
(`runs/ptu_congestion.png`, Global route 005, where the layer adjustments
count as used) come from `make pictures`; `runs/ptu_violations.png` keeps
the 16,337 markers of Route 003, since Route 004 ended with none.

## Status

The design is not signed off, and neither revision has been signed off.
The latest sign-off run (runs/, Sign-off 004) ran every step of `make
signoff` on Route 004, the first clean route, made by the flow of commit
98e0d30 and finished (fill, GDS) by that of e2464ba without the routed ECO
stage, whose detailed route was stopped (ECO 002). Its verdict was SIGNOFF
FAIL, but routing, DRC and LVS failed only on their stale pending rows,
which are now removed: 0 routing markers, 0 DRC markers and 0 LVS shorts.
Two checks are open: slack (one hold endpoint at FF, -0.4 ps) and
electrical (21 pins over 120 ps at SS). The own clock-tree slew check fails
at 90 ps. `signoff/pending` lists each miss with its figure. The ECO
revision (`signoff/ptu_eco.toml`) has not been run through `signoff`.

Since Route 004, the committed flow has changed in global placement (the
edge strip at 60%, Placement 006) and in the clock tree (Clock tree 004);
both went through global routing (Global route 006) but not yet through
routing and sign-off.

| Target | Specification | Measured | Run |
|---|---|---|---|
| PTE writes per cycle, workload | at least 0.99 | 0.999 | Sign-off 004, `bench` |
| Invalidations per cycle, workload | at least 0.99 | 0.991 | Sign-off 004, `bench` |
| Last acknowledgment to completion | at most 8 cycles | 6 cycles | Sign-off 004, `bench` |
| Bench runs, coverage, mutants | all pass, 90%, 85% and 70% | pass | Sign-off 004 |
| Cells | ceiling 100,000 | 79,167 synthesized | Sign-off 004, `size` |
| Core and die outline | die area at most 31,600 um2, aspect 1.55 to 1.65 | die 224.100 x 140.940 um (31,585 um2, 1.59), core 221.940 x 138.780 um | floorplan check; Sign-off 004 |
| Cell area, utilization | 50% at the start | 14,033.6 um2; 61.9% of the core, 54.4% of the area free of macros | Sign-off 004, own checks |
| Setup, func, SS / TT / FF | 0 | +5.3 ps / +122.7 ps / +187.5 ps | Sign-off 004, `slack` |
| Setup, shift, SS | 0 | +5,051 ps | Sign-off 004, `slack` |
| Hold, func and shift, SS / TT / FF | 0 | +14.1 ps / +7.4 ps / -0.4 ps (1 endpoint) | Sign-off 004, `slack` |
| Slew, SS / TT / FF | 120 ps | 21 / 0 / 0 pins over, worst 135.9 ps at `axi_awaddr[0]` | Sign-off 004, `electrical` |
| Port-register spread, `clk_core`, func, SS / TT | at most 55.6 ps | 34.2 ps / 26.0 ps | Sign-off 004, own checks |
| Insertion at the port registers, `clk_core`, func, SS / TT | information | 418.3 ps / 299.9 ps (means) | Sign-off 004, own checks |
| Clock-tree slew, SS / TT / FF | 90 ps | 128.2 ps (38 pins) / 111.1 ps (8) / 106.5 ps (8) | Sign-off 004, own checks |
| SLVT share of cells | at most 25% | 10.83% | Sign-off 004, own checks |
| Hold cells, area | under 8% | 3.32% (6,232 cells) | Sign-off 004, own checks |
| Global route overflow | none | 0 | Global route 005 |
| Router violations | none | 0 after six passes | Route 004 |
| Routing markers | none | 0, no open and no short | Sign-off 004, `routing` |
| DRC | none | 0 judged markers on 69 of 345 windows | Sign-off 004, `drc` |
| LVS | clean | 0 shorts | Sign-off 004, `lvs` |
| Antennas | none | not applicable, the kit has no antenna rules; `check_antennas` found 0 nets | Sign-off 004, `antenna`; Route 004 |
| Crossings, structure, equivalence, RTL match, gate-level bench | pass | pass | Sign-off 004 |
| Power on the workload, TT | | 96.77 mW | Sign-off 004, `power` |
| IR drop, VDD / VSS | at most 3% | 2.87% / 2.80% | Sign-off 004, `ir` |
| Scan shift, 16 chains | pass | pass | Sign-off 004, `make scan-sim` |
| Reset four-state | pass | pass | Sign-off 004, `make reset-sim` |

The figures come from Sign-off 004, made on the layout of commit 98e0d30
(final stage and GDS of e2464ba); the layout stages ran on 8 threads and
detailed routing on 12. Runs are recorded in runs/ and `runs/runs.csv`, and
the sign-off figures in `runs/signoff.csv`. Every SRAM figure rests on the
macros' typical-only models, so those are estimates.

| Closure figure | Before (run) | Now (run, commit) |
|---|---|---|
| Fill windows over 75%, placed / tree / global route | 191 / 248 / 276 (Placement 004 flow) | 34 / 68 / 96 (Placement 005, 98e0d30) |
| Global placement, highest fill window | 69.6% (Placement 004) | 63.5% (Placement 006, 57c6b02) |
| Global route demand, M2 use | 1,171,076, 48.7% (Global route 004) | 989,531, 59.6% of less capacity (Global route 005, 98e0d30) |
| Setup / hold on the global-route estimate | -55 / -13 ps (Global route 004) | +5 / +10 ps (Global route 005) |
| Hold cells, area | 4,358, 2.28% (Sign-off 003) | 6,232, 3.32% (Global route 005) |
| Router violations by pass | 56,758, 16,337, stopped (Route 003) | 25,839, 3,648, 2,585, 162, 13, 0: clean in 113 min on 12 threads (Route 004, 98e0d30) |
| Worst clock-tree pin at SS, tree-stage estimate | 126.2 ps, 45 pins over 90 ps (Clock tree 003) | 69.3 ps, none over 80 ps (Global route 006, e2464ba) |
| Worst bank write-data arrival, SS, ideal clocks | 797.6 ps (Synthesis 002) | 693.2 ps (Synthesis 003, 4b28c9e) | Runs are
recorded in runs/ and `runs/runs.csv`, and the sign-off figures in
`runs/signoff.csv`. Every SRAM figure rests on the macros' typical-only
models, so those are estimates.

## What is closed and what is open

Closed:

- The documents in doc/: the PTU specification (with the frozen outline, the
  RTL freeze and where the supply enters), the PTU interface, the PTU
  microarchitecture, the PTU integration notes, the PTU protocol models, and
  the design review table with DR-1 to DR-19 and their outcomes.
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
  fails above 75%; `make check-fill-stages` checks the later databases.
- Global routing with layer adjustments by layer, and hold repair whose
  setup guard is read in functional mode, to a 10 ps margin derived from
  the global-route and extracted slacks of the same endpoints (Global route
  005).
- The route stage runs the router until no violation is left and keeps the
  count of every pass (`reports/route_passes.txt`).
- The routed ECO stage reads parasitics as sign-off does, repairs hold with
  cells, and routes only the touched nets; the ECO revision's flow
  (`make eco-rev`), its SDCs, its touched-instance count and its sign-off
  configuration are written (ECO revision 001).
- Routing, DRC and LVS clean, and setup met at every corner, on Route 004
  (Sign-off 004); fill, GDS, and `make signoff`.
- Crossings, structure, equivalence, RTL match, gate-level simulation,
  macros, grid, power, IR drop, corners and parasitics pass on the routed
  design of Sign-off 004.

Open (signoff/pending lists each miss of the sign-off run with its figure):

- The routed ECO stage (ECO 002) ran a whole router pass over the design
  for 49 hold cells, left 1,089 violations on the clean Route 004 and was
  stopped; its detailed route must be kept to the touched nets. Sign-off
  004 therefore ran without it.
- Hold misses by 0.4 ps at FF on one scan-in endpoint (Sign-off 004),
  which the routed ECO stage would repair.
- Slew over 120 ps on 21 pins at SS (Sign-off 004), the constant output
  `axi_awaddr[0]`, some data nets and the tree of Clock tree 003.
- The clock tree of Clock tree 004 reads at most 69.3 ps at SS on the
  tree-stage estimate on Placement 006, but has not been routed; Route
  004's tree (Clock tree 003 script) reads 128.2 ps and fails the own
  clock-tree check, now at 90 ps.
- The fill check fails after placement, the tree and hold repair (34, 68
  and 96 windows over 75% in Placement 005), in the rows just inside the
  thinned strip and beside batch buffer A.
- The ECO revision has neither been routed nor signed off; its edit read
  -14.8 ps of setup at SS on an SRAM write-data path (ECO revision 001).
  Release 1.0 is not made, and `make views` does not exist yet.
- The band check counts a queue's cells, not its port registers (DR-16).
- The placer does not see the global-route layer adjustments (global
  placement is not routability-driven).
- The 51 ps early launch from `a2_counts` against the bank SRAMs' clock at
  FF (Global route 004) was not treated.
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
| `make signoff` | rebuilds the design to GDS and runs `signoff run signoff/ptu.toml`, the scan shift and reset simulations, the own layout checks and the chain check; each step's log and exit status go to `build/signoff_steps/`; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make synth` | synthesis to `build/synth/ptu.v` |
| `make floorplan`, `make place` | floorplan, scan flops and placement, databases in `build/pnr/` |
| `make stitch`, `make cts`, `make grt`, `make route`, `make eco`, `make final`, `make gds` | the later stages, each from the one before; `make eco` extracts the routed database, swaps threshold flavours, repairs hold with cells and routes the touched nets |
| `make eco-rev`, `make eco-report` | the ECO revision from the base revision's final database, into `build/pnr_eco/`, and its timing one corner at a time |
| `make check-floorplan`, `make check-chains` | the floorplan and scan targets, and the chains of the final database |
| `make check-fill`, `make check-fill-stages` | the fill of every 8-row window of the global placement, or of the placed, tree and global-route databases |
| `make pictures` | the placed, congestion, violation and routed pictures in runs/ |
| `make scan-sim`, `make reset-sim`, `make own-checks` | the project's own checks on the final netlist and database |
| `make model` | runs the two Murphi protocol models (outside CI) |

Each stage reruns when the content of its inputs changes, not their dates.
The layout stages use 8 threads and detailed routing 12, and their results
depend on those counts. A run to GDS needs up to 34 GB of memory, in detailed routing.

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

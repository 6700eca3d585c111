# PTU third stepping (ERR_FENCE functional ECO)

include = "signoff/ptu_eco2.limits.toml"

# design_eco2.json names the patched copy of the RTL, bench and reference
# model that make eco2-src writes into the build folder, and the second
# stepping's flow SDC, which this stepping keeps.
design = "design_eco2.json"

# The routed design has about 101,300 placed cells and a 150 MB GDS, so
# every tool's time-out is stretched fourfold.
patience = 4

# The third stepping's layout and the second stepping it starts from.
[vars]
pnr = "build/pnr_eco2"
base = "build/pnr_eco"

# equiv compares the ECO netlist with a synthesis of the patched RTL.
[files]
synth = "build/synth_eco2/ptu.v"
odb = "$pnr/6_final.odb"
gds = "$pnr/6_final.gds"

# The ECO adds the register's flops and logic on the second stepping's final
# database and keeps every other cell where it was. Fill is placed again
# after routing, and the check leaves it out by itself.
# The 30 new flops are new sinks on existing leaves of the clock tree, so
# the clock_tree check lists them as added.
[frozen]
start = "$base/6_final.odb"
keep = ["clock_tree", "placement", "ports", "pins", "pin_order", "outline"]
except = ["u_apb_regs.err_fence*", "u_apb_regs.hold_fence_clear_reg"]
reason = "ERR_FENCE's 29 flops and the held copy of apb_pwdata[31] are new scan flops on existing clk_core and clk_apb leaves"

# Touched instances: cells added, removed, resized (threshold swaps
# included) or moved, as a share of the second stepping's placed cells. The
# specification allows under 4%.
[[goal]]
figure = "touched_share"
value = "(cells_added + cells_removed + cells_resized + cells_moved) / (placed_cells - cells_added + cells_removed)"
max = 0.04

# modes, with the second stepping's constraints
[[mode]]
name = "func"
sdc = ["constraints/ptu_eco_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ptu_eco_shift.sdc"]

# macros, with the project's own models
[[macro]]
name = "fakeram_256x128"
model = ["build/eco2/src/tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x21"
model = ["build/eco2/src/tb/macros/fakeram7_64x21.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["build/eco2/src/tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["build/eco2/src/tb/macros/fakeregfile_64x64.sv"]

# Scan chains are stitched in the layout, so the RTL ties scan_out low and
# leaves scan_in unread.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added in the first stepping's layout, and the ECO stitches its new flops into them"

# Scan ports carry no data while scan_en is low. In functional mode they keep
# the 40% share of the period that they have in shift mode.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.444]

# structure
[[allow]]
what = "unread_input"
names = ["apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]"]
reason = "the widest register field is 24 bits and ERR_FENCE reads bit 31 alone, so APB write data bits 24 to 30 are ignored"

[[allow]]
what = "constant_output"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]", "axi_awaddr[4]"]
reason = "every write is a full-width 32-byte beat at an aligned address, and the strobes select the PTE's lane"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.acknowledge_reg", "u_apb_regs.request_reg"]
reason = "request and acknowledge of the four-phase configuration handshake, each through a two-stage ptu_sync"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_rst_core_sync.meta_reg", "u_rst_core_sync.released_reg"]
modes = ["func"]
reason = "the core reset asserts asynchronously and is released through ptu_reset_sync"

[[crossing]]
scheme = "reset"
from = ["rst_apb_n"]
to = ["u_rst_apb_sync.meta_reg", "u_rst_apb_sync.released_reg"]
modes = ["func"]
reason = "the APB reset asserts asynchronously and is released through ptu_reset_sync"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.hold_addr[*]_reg", "u_apb_regs.hold_wdata[*]_reg", "u_apb_regs.hold_write_reg", "u_apb_regs.hold_fence_clear_reg"]
gated_by = ["u_apb_regs.u_request_sync.q_reg"]
reason = "the APB access is held stable from the request toggle until the acknowledge returns, and the core samples it only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.response_data[*]_reg", "u_apb_regs.response_error_reg"]
gated_by = ["u_apb_regs.u_acknowledge_sync.q_reg"]
reason = "the core's response is held stable until the next request, and the APB side samples it only on the synchronized acknowledge"

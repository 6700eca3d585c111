# PTU ECO revision

include = "signoff/ptu_eco.limits.toml"

# design_eco.json is design.json with this revision's flow SDC and make
# file: the same RTL, bench and macros.
design = "design_eco.json"

# The routed design has 101,169 placed cells (106,257 instances with the
# well taps and macros, fill aside) and a 150 MB GDS, so every tool's
# time-out is stretched fourfold.
patience = 4

# The ECO layout and the base revision it starts from.
[vars]
pnr = "build/pnr_eco"
base = "build/pnr"

# equiv compares the ECO netlist with the base revision's routed netlist.
[files]
synth = "$base/6_final.v"
odb = "$pnr/6_final.odb"
gds = "$pnr/6_final.gds"

# The ECO adds and resizes cells on the base revision's final database and
# keeps every other cell where it was. It removes the base revision's fill
# and places its own after routing; the check leaves fill cells out by
# itself (run on the edit database, which has no fill, it counted no removed
# cell and failed the exception FILLER_* for matching no change), so there
# is no exception.
[frozen]
start = "$base/6_final.odb"
keep = ["logic", "clock_tree", "placement", "ports", "pins", "pin_order", "outline"]

# Touched instances: cells added, removed, resized (threshold swaps
# included) or moved, as a share of the base revision's placed cells, which
# are the ECO's placed cells less those it added plus those it removed. The
# second stepping allows under 4%.
[[goal]]
figure = "touched_share"
value = "(cells_added + cells_removed + cells_resized + cells_moved) / (placed_cells - cells_added + cells_removed)"
max = 0.04

# modes
[[mode]]
name = "func"
sdc = ["constraints/ptu_eco_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ptu_eco_shift.sdc"]

# macros, with the project's own models
[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x21"
model = ["tb/macros/fakeram7_64x21.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

# Scan chains are stitched in the layout, so the RTL ties scan_out low and
# leaves scan_in unread. The base revision's routed netlist has them, so
# equiv compares them too.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "synthesis"
reason = "scan flops and chains are added in the base revision's layout, which the ECO starts from"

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
names = ["apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "the widest register is 24 bits, so APB write data above bit 23 is ignored"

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
from = ["u_apb_regs.hold_addr[*]_reg", "u_apb_regs.hold_wdata[*]_reg", "u_apb_regs.hold_write_reg"]
gated_by = ["u_apb_regs.u_request_sync.q_reg"]
reason = "the APB access is held stable from the request toggle until the acknowledge returns, and the core samples it only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.response_data[*]_reg", "u_apb_regs.response_error_reg"]
gated_by = ["u_apb_regs.u_acknowledge_sync.q_reg"]
reason = "the core's response is held stable until the next request, and the APB side samples it only on the synchronized acknowledge"

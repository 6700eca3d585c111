# PTU third stepping (ERR_FENCE, laid out anew)

include = "signoff/ptu_eco2.limits.toml"

# design_eco2.json names the patched copy of the RTL, bench and reference
# model that make eco2-src writes into the build folder, and the second
# stepping's flow SDC, which this stepping keeps.
design = "design_eco2.json"

# The routed design has about 101,000 placed cells and a 150 MB GDS, so
# every tool's time-out is stretched fourfold.
patience = 4

[vars]
pnr = "build/pnr_eco2"

# equiv compares the final netlist with the synthesis of the patched RTL,
# which the layout starts from.
[files]
synth = "build/synth_eco2/ptu.v"
odb = "$pnr/6_final.odb"
gds = "$pnr/6_final.gds"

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
reason = "scan flops and chains are added in the layout"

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

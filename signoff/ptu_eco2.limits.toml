# Lalitpuri-PTU third stepping (functional ECO on the second stepping): limits from the specification

kind = "block"
kit = "asap7"

# Planned size is about 50,000 cells; this is a ceiling of twice that,
# since synthesis settings alone move the count by half.
cells = 100000

[limits]
ir_drop_pct = 3.0

# Macro power assumed for IR analysis, per instance.
[power.macro_mw]
fakeram_256x128 = 4.0
fakeregfile_128x64 = 2.0
fakeregfile_64x64 = 1.5
fakeram7_64x21 = 0.8

[routing]
# Signals on M1 to M7; M8 and M9 carry power only.
top_layer = "M7"

[timing]
# Max transition, ECO revision: 90 ps. The clock tree stays as in the base
# revision, and this bar holds every net, so the base tree is built to it.
max_slew_ns = 0.090

# Core clock, functional mode: 900 MHz.
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.111

# APB clock: 100 MHz, asynchronous to the core, in both modes.
[[timing.clock]]
name = "clk_apb"
modes = ["func", "shift"]
period_ns = 10.0

# Scan shift: 100 MHz on every clock.
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0

# Uncertainty, ECO revision: hold 10 ps, setup 33 ps, every clock and mode.
[[timing.clock]]
name = "*"
uncertainty_ns = [0.010, 0.033]

# Client ports, north and south edges: 65% of the core period.
[[timing.port]]
name = ["tlbn_*", "tlbs_*"]
modes = ["func"]
input_ns = [0.0, 0.722]
output_ns = [0.0, 0.722]

# Command and completion links, west edge.
[[timing.port]]
name = ["cmd_*", "cpl_*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

# AXI4 write channels, west edge.
[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]

# APB, east edge, on its own 100 MHz clock in both modes.
[[timing.port]]
name = ["apb_*"]
modes = ["func", "shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Scan shift: every other port gets 40% of the 10 ns shift period, as APB does.
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Driver and load at every port, both modes.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Throughput: one PTE write and one broadcast invalidation per cycle,
# measured by the testbench's sustained workload.
[[goal]]
figure = "bench_pte_writes_per_cycle"
min = 0.99

[[goal]]
figure = "bench_invalidations_per_cycle"
min = 0.99

# Last acknowledgment of an epoch to the completion port, without contention.
[[goal]]
figure = "bench_max_ack_to_completion_cycles"
max = 8

# Outline frozen at RTL freeze: 1.6:1 at 50% starting utilization,
# die 224.100 x 140.940 um.
[[goal]]
figure = "die_area_um2"
max = 31600

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.55
max = 1.65

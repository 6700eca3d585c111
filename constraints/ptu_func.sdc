# PTU functional mode

# clocks
create_clock -name clk_core -period 1111 [get_ports clk_core]
create_clock -name clk_apb -period 10000 [get_ports clk_apb]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 5 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros have a typical view only, so their delays get 10% instead of 5%.
set macro_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_64x21 */fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late 1.10 -cell_delay $macro_cells

# Scan shift and the reset bypass are off in functional mode.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# drive, load and slew
set_max_transition 120 [current_design]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port delays count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set apb_clock [at_mean_arrival clk_apb]

# clients, north and south edges
set client_inputs [get_ports {tlbn_inv_credit tlbn_ack_valid tlbn_ack_epoch tlbs_inv_credit tlbs_ack_valid tlbs_ack_epoch}]
set client_outputs [get_ports {tlbn_inv_valid tlbn_inv_data tlbs_inv_valid tlbs_inv_data}]
set_input_delay {*}$core_clock -max 722 $client_inputs
set_input_delay {*}$core_clock -min 0 $client_inputs
set_output_delay {*}$core_clock -max 722 $client_outputs
set_output_delay {*}$core_clock -min 0 $client_outputs

# command and completion links
set link_inputs [get_ports {cmd_valid cmd_data cpl_ready}]
set link_outputs [get_ports {cmd_ready cpl_valid cpl_data}]
set_input_delay {*}$core_clock -max 500 $link_inputs
set_input_delay {*}$core_clock -min 0 $link_inputs
set_output_delay {*}$core_clock -max 500 $link_outputs
set_output_delay {*}$core_clock -min 0 $link_outputs

# AXI4 write
set axi_inputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp}]
set axi_outputs [get_ports {axi_awvalid axi_awaddr axi_wvalid axi_wdata axi_wstrb axi_bready}]
set_input_delay {*}$core_clock -max 555 $axi_inputs
set_input_delay {*}$core_clock -min 0 $axi_inputs
set_output_delay {*}$core_clock -max 555 $axi_outputs
set_output_delay {*}$core_clock -min 0 $axi_outputs

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata}]
set apb_outputs [get_ports {apb_prdata apb_pready apb_pslverr}]
set_input_delay {*}$apb_clock -max 4000 $apb_inputs
set_input_delay {*}$apb_clock -min 0 $apb_inputs
set_output_delay {*}$apb_clock -max 4000 $apb_outputs
set_output_delay {*}$apb_clock -min 0 $apb_outputs

# Scan ports carry no data while scan_en is low. They get 40% of the core
# period, the share that they have in shift mode, so that the paths of the
# stitched chains stay constrained in this mode too. A chain keeps to one
# clock domain and either clock can own it, so both clocks are given.
set_input_delay {*}$core_clock -max 444 [get_ports scan_in]
set_input_delay {*}$core_clock -min 0 [get_ports scan_in]
set_input_delay {*}$apb_clock -max 444 -add_delay [get_ports scan_in]
set_input_delay {*}$apb_clock -min 0 -add_delay [get_ports scan_in]
set_output_delay {*}$core_clock -max 444 [get_ports scan_out]
set_output_delay {*}$core_clock -min 0 [get_ports scan_out]
set_output_delay {*}$apb_clock -max 444 -add_delay [get_ports scan_out]
set_output_delay {*}$apb_clock -min 0 -add_delay [get_ports scan_out]

# The core handshake outputs are gated by the synchronized reset. The gate
# releases while the flops behind it still hold their reset value, which an
# assertion in the top level checks, so the release edge of the synchronizer
# never reaches these ports.
set handshake_outputs [get_ports {cmd_ready cpl_valid axi_awvalid axi_wvalid axi_bready tlbn_inv_valid tlbs_inv_valid}]
set_false_path -from [get_cells {u_rst_core_sync.released_reg}] -to $handshake_outputs

# Reset ports are asynchronous. With test_mode held low their timed paths end
# at the clear pins of the reset synchronizers, which resolve the release, so
# each port gets a zero input delay, a bound of one period of its own clock and
# no hold check.
set_input_delay {*}$core_clock 0 [get_ports rst_core_n]
set_max_delay 1111 -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
set_input_delay {*}$apb_clock 0 [get_ports rst_apb_n]
set_max_delay 10000 -from [get_ports rst_apb_n]
set_false_path -hold -from [get_ports rst_apb_n]

# The core and APB clocks are asynchronous. Each crossing is either a
# handshake bit into a ptu_sync or data that the handshake holds for at least
# two cycles of the capturing clock, so bound every path between the clocks to
# one core period and drop its hold check.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk_apb] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_apb] -to [get_clocks clk_core]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_apb]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_apb]

# PTU scan shift mode

# clocks
create_clock -name clk_core -period 10000 [get_ports clk_core]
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

# Shift holds scan_en high, and test_mode bypasses the reset synchronizers.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# drive, load and slew
set_max_transition 120 [current_design]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port delays count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set apb_clock [at_mean_arrival clk_apb]

# APB ports, on their own clock
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata rst_apb_n}]
set apb_outputs [get_ports {apb_prdata apb_pready apb_pslverr}]
set_input_delay {*}$apb_clock -max 4000 $apb_inputs
set_input_delay {*}$apb_clock -min 0 $apb_inputs
set_output_delay {*}$apb_clock -max 4000 $apb_outputs
set_output_delay {*}$apb_clock -min 0 $apb_outputs

# every other port, 40% of the shift period against the core clock
set core_inputs [get_ports -filter "direction == input" {rst_core_n scan_en test_mode scan_in cmd_* cpl_* axi_* tlbn_* tlbs_*}]
set core_outputs [get_ports -filter "direction == output" {scan_out cmd_* cpl_* axi_* tlbn_* tlbs_*}]
set_input_delay {*}$core_clock -max 4000 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 4000 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# A chain keeps to one clock domain and either clock can own it, so the scan
# ports are also timed against the APB clock.
set_input_delay {*}$apb_clock -max 4000 -add_delay [get_ports scan_in]
set_input_delay {*}$apb_clock -min 0 -add_delay [get_ports scan_in]
set_output_delay {*}$apb_clock -max 4000 -add_delay [get_ports scan_out]
set_output_delay {*}$apb_clock -min 0 -add_delay [get_ports scan_out]

# Both clocks run at the shift period here, and paths between them keep a
# single-cycle setup check. No shift data passes between them, because chains
# keep to one domain, and the two trees are not balanced against each other,
# so hold between the clocks is not checked.
set_false_path -hold -from [get_clocks clk_apb] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_apb]

# The reset ports reach the clear pins of the two reset synchronizers in this
# mode too. Their release there needs no removal check: a late release at the
# first stage can only delay the second stage's release by a cycle, and the
# second stage takes the first stage's cleared output on the edge it meets,
# so it releases cleanly (see ptu_reset_sync). The func mode drops the same
# checks. The bypassed reset that test_mode hands to the rest of the block
# keeps its hold checks.
set_false_path -hold -from [get_ports rst_core_n] -to [get_pins {u_rst_core_sync.meta_reg/RESETN u_rst_core_sync.released_reg/RESETN}]
set_false_path -hold -from [get_ports rst_apb_n] -to [get_pins {u_rst_apb_sync.meta_reg/RESETN u_rst_apb_sync.released_reg/RESETN}]

# PTU ECO revision edits

set base_dir [expr {[info exists ::env(ECO_BASE_DIR)] ? $::env(ECO_BASE_DIR) : "build/pnr"}]
set start_db $base_dir/6_final.odb
source [file join [file dirname [file normalize [info script]]] setup.tcl]
source $flow_dir/eco_common.tcl
source $flow_dir/hold_fix.tcl
set report_dir $pnr_dir/reports
file mkdir $report_dir
set block [ord::get_db_block]
set snapshot [eco_snapshot]

# Read the base revision's parasitics, then the constraints
# The SPEF goes first, as in sign-off, because the port delays count from
# the mean clock arrival that the SDC finds when it is read.
foreach corner $corners {
  read_spef -corner $corner $base_dir/6_final.spef
}
set ::clock_tree_built 1
tee -variable sdc_log [list read_sdc $sdc_file]
require_clean "read_sdc with the tree built" $sdc_log
set_propagated_clock [all_clocks]
proc report_state {label} {
  with_output_to_variable slew_text {report_check_types -max_slew -violators}
  set over [llength [regexp -all -line -inline {VIOLATED} $slew_text]]
  puts [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, %d slew violations" \
    $label [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] $over]
}
report_state "base revision"

# Free the rows
remove_fillers

# Repair transition on data nets
set_max_transition 85 [current_design]
repair_slew 4
set_max_transition 90 [current_design]
report_state "after transition repair"

# Speed up failing setup paths
set faster [swap_rounds max SL slack_min 15.0 8]
report_state "after setup swaps"

# Insert hold cells
# Same repair and margin as the base revision's routed ECO, against the
# doubled hold uncertainty. Case analysis is lifted so that the scan paths
# of shift mode are repaired too.
set ::hold_fix_count [eco_next_index hold_fix_]
unset_case_analysis [get_ports {scan_en test_mode}]
repair_hold_rounds 2.0 3 {}
set_case_analysis 0 [get_ports {scan_en test_mode}]
report_state "after hold repair"

# Give back setup that the hold cells took
set hold_cells [lsearch -all -inline -glob [dict get [eco_changes $snapshot] added] hold_fix_*]
eco_back_out_hold $hold_cells 10.0
report_state "after setup recovery"

# Legalize the new and resized cells alone
legalize_with_reverts $snapshot

# Repair what the reverts left
# A buffer behind a reverted cell can meet a load that it cannot drive
# within the limit, and its delay lands after the first setup recovery.
set_max_transition 85 [current_design]
repair_slew 2
set_max_transition 90 [current_design]
legalize_with_reverts $snapshot
set hold_cells [lsearch -all -inline -glob [dict get [eco_changes $snapshot] added] hold_fix_*]
eco_back_out_hold $hold_cells 10.0

tee -variable legal_log [list check_placement -verbose]
require_clean "check_placement after the ECO" $legal_log
global_connect
check_supplies
report_state "after legalization"
set changes [eco_changes $snapshot]
set share [eco_report_changes "eco revision touched" $snapshot $changes]
if {$share >= 4.0} {
  fail [format "eco revision: %.2f%% of the instances touched, limit under 4%%" $share]
}

# Route the touched nets globally
set nets [eco_touched_nets $changes]
set destroyed [eco_global_route $nets $report_dir/eco_grt_congestion.rpt]
puts "eco route: $destroyed of [llength $nets] touched nets unrouted"

report_checks -path_delay max -group_path_count 10 -digits 1 > $report_dir/eco_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $report_dir/eco_hold.rpt
report_check_types -max_slew -violators > $report_dir/eco_slew.rpt
write_db $pnr_dir/7_eco_edit.odb
puts "wrote $pnr_dir/7_eco_edit.odb"

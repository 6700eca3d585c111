# PTU global route

set start_db [file join [expr {[info exists ::env(PNR_DIR)] ? $::env(PNR_DIR) : "build/pnr"}] 5_cts.odb]
source [file join [file dirname [file normalize [info script]]] setup.tcl]
set report_dir $pnr_dir/reports
file mkdir $report_dir

# Size up the buffers that drive constant outputs
# Synthesis drives each constant output through a BUFx2 from a tie cell, and
# repair_design leaves constant nets alone, so axi_awaddr[4:0] kept 125 ps
# at SS on the estimate and 136 ps after extraction (Route 004). The swap
# goes through the database ahead of any parasitics estimate, because
# replace_cell here left repair_design with EST-0104 further on. Returns the
# number of buffers resized.
proc size_constant_outputs {master_name} {
  set resized 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
      continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![string match BUF* $master] || $master eq $master_name} {
        continue
      }
      set input_net [[$inst findITerm A] getNet]
      if {$input_net eq "NULL"} {
        continue
      }
      foreach driver [$input_net getITerms] {
        if {[$driver isOutputSignal] && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
          $inst swapMaster [[ord::get_db] findMaster $master_name]
          incr resized
          break
        }
      }
    }
  }
  puts "constant outputs: $resized buffers resized to $master_name"
  return $resized
}

# Read the constraints with the tree built
set ::clock_tree_built 1
tee -variable sdc_log [list read_sdc $sdc_file]
require_clean "read_sdc with the tree built" $sdc_log
set_propagated_clock [all_clocks]
size_constant_outputs BUFx4f_ASAP7_75t_R

# Repair hold on placement parasitics
# Case analysis is lifted so that the scan paths of shift mode are repaired
# too. flow/hold_fix.tcl says why repair_timing -hold is not used.
source $flow_dir/hold_fix.tcl
# The margin is the largest shortfall seen after extraction plus the second
# stepping's added uncertainty. With 10 ps, one FF scan-in endpoint read
# -0.4 ps at sign-off, 10.4 ps under its target (Sign-off 004). The ECO
# revision raises the hold uncertainty by 5 ps on the same layout, so the
# base is repaired to 15 ps and that revision is left few hold cells to add.
set hold_margin 15.0
set_wire_rc -clock -layer M5
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_hold_rounds $hold_margin 3 {estimate_parasitics -placement}
set_case_analysis 0 [get_ports {scan_en test_mode}]
legalize
tee -variable legal_log [list check_placement -verbose]
require_clean "check_placement after hold repair" $legal_log

# Route signals on M2 to M7
# M1 carries cell pins and rails, and M8 and M9 carry the grid alone.
set_routing_layers -signal M2-M7 -clock M4-M7
# Leave more of M2 to M4 to the detailed router
# With a flat 0.25, the bands' M2 to M4 were 90% used over most of their
# GCells while M5 to M7 stayed under a fifth used, and the detailed router
# left most of its violations on M2 to M4 there (Global route 004, Route
# 003). These values still route the Clock tree 003 database with no
# overflow, with M2 demand down from 309,000 to 176,000 tracks.
set_global_routing_layer_adjustment M2 0.60
set_global_routing_layer_adjustment M3 0.55
set_global_routing_layer_adjustment M4 0.40
set_global_routing_layer_adjustment M5-M7 0.10
set_macro_extension 2

tee -variable route_log [list global_route -verbose \
  -congestion_iterations 50 -congestion_report_file $report_dir/grt_congestion.rpt]
if {![regexp {Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $route_log -> overflow]} {
  fail "no total overflow in the global route log"
}
puts "global route: overflow $overflow"
if {$overflow > 0} {
  fail "global route left $overflow overflow"
}

# Repair with routed parasitics
# Slew and setup are repaired against the global routes, then what is left
# of hold at both corners. Extraction after routing read hold at FF up to
# 8.6 ps below this estimate on the same endpoints (5.5 ps at the 1st
# percentile of 11,562, Global route 004 against Sign-off 003), and 10.4 ps
# below the repair target on Route 004; see hold_margin above.
# Extraction read slew at SS up to 1.42 times this estimate, 1.22 at the
# 99th percentile of the 8,570 pins over 80 ps (Global route 005 against
# Route 004), so slew is repaired to 70% of the limit (84 ps), which keeps
# 120 ps at the largest ratio seen.
estimate_parasitics -global_routing
puts [format "routed estimate: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
global_route -start_incremental
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 30
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_buffer_removal
unset_case_analysis [get_ports {scan_en test_mode}]
repair_hold_rounds $hold_margin 2 {estimate_parasitics -global_routing}
set_case_analysis 0 [get_ports {scan_en test_mode}]
legalize
tee -variable legal_log [list check_placement -verbose]
require_clean "check_placement after routed repair" $legal_log
global_route -end_incremental -congestion_report_file $report_dir/grt_congestion_repair.rpt

# Repair antennas on the global routes
# The diodes go in now, so that detailed routing sees them.
repair_antennas -iterations 5 -ratio_margin 20
legalize
tee -variable legal_log [list check_placement -verbose]
require_clean "check_placement after antenna repair" $legal_log

global_connect
check_supplies
write_guides $pnr_dir/route.guide
write_db $pnr_dir/6_grt.odb
puts "wrote $pnr_dir/6_grt.odb"

# Report timing on the global routes
estimate_parasitics -global_routing
set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns [sta::worst_slack -min]
report_checks -path_delay max -scenes ss -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew capacitance fanout} -digits 1 > $report_dir/grt_setup_ss.rpt
report_checks -path_delay min -scenes ff -group_path_count 10 -digits 1 > $report_dir/grt_hold_ff.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/grt_electrical.rpt
set summary [format "wns_ns=%.3f tns_ns=%.3f hold_ns=%.3f overflow=%s" \
  [expr {$setup_wns / 1000.0}] [expr {$setup_tns / 1000.0}] [expr {$hold_wns / 1000.0}] $overflow]
set file [open $report_dir/grt_summary.txt w]
puts $file $summary
close $file
puts "grt: $summary"

# PTU ECO revision: routed repair
# The base revision's routed ECO (flow/eco.tcl) under the ECO revision's
# SDC, with the output ports' drivers repaired as well. The shared
# repair_slew passes over a port in the list of pins over the limit (it
# looks the name up as a pin), and the detailed route left axi_wdata[182]
# at 90.4 ps. It is a file of its own, so that the base revision's stages,
# which read flow/eco.tcl and flow/eco_common.tcl, keep their content and
# their results.

set start_db [file join [expr {[info exists ::env(PNR_DIR)] ? $::env(PNR_DIR) : "build/pnr"}] 7_route.odb]
source [file join [file dirname [file normalize [info script]]] setup.tcl]
source $flow_dir/eco_common.tcl
source $flow_dir/hold_fix.tcl
set report_dir $pnr_dir/reports
file mkdir $report_dir
set snapshot [eco_snapshot]

# Read the routed parasitics, then the constraints with the tree built
# ASAP7 has one set of extraction rules, so both corners read the same SPEF.
# The SPEF goes first, as in sign-off, because the port delays count from
# the mean clock arrival that the SDC finds when it is read. Read the other
# way round, the worst hold slack came out 10 ps better than sign-off's.
foreach corner $corners {
  read_spef -corner $corner $pnr_dir/7_route.spef
}
set ::clock_tree_built 1
tee -variable sdc_log [list read_sdc $sdc_file]
require_clean "read_sdc with the tree built" $sdc_log
set_propagated_clock [all_clocks]
puts [format "routed: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]

# Repair transition on data nets
# The global route stage aims at 84 ps, which kept 120 ps at the largest
# ratio of extracted to estimated slew seen so far. This session reads the
# same extraction as sign-off, so only pins over the limit are repaired,
# because every repair that moves a pin costs a detailed route of the
# whole design.
repair_slew 4

# Repair the drivers of output ports over the limit
# As repair_slew does for pins: the next faster threshold flavour first,
# then the next drive strength, then a BUFx4 behind a driver that has
# neither.
proc repair_port_slew {rounds} {
  set block [ord::get_db_block]
  set table [strength_table]
  set ::slew_fix_count [eco_next_index slew_fix_]
  for {set round 1} {$round <= $rounds} {incr round} {
    set drivers {}
    foreach name [slew_violators] {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL" || [$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
        continue
      }
      foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          dict set drivers [[$iterm getInst] getName] $iterm
        }
      }
    }
    if {[dict size $drivers] == 0} {
      break
    }
    set actions {}
    dict for {name iterm} $drivers {
      set master_name [[[$iterm getInst] getMaster] getName]
      set twin ""
      if {[regexp {_ASAP7_75t_(R|L)$} $master_name -> flavour]} {
        set twin [flavour_twin $master_name [dict get {R L L SL} $flavour]]
      }
      set bigger [next_size $table $master_name]
      if {$twin ne "" && [[ord::get_db] findMaster $twin] ne "NULL"} {
        replace_cell $name $twin
        lappend actions "$name $master_name to $twin"
      } elseif {$bigger ne ""} {
        replace_cell $name $bigger
        lappend actions "$name $master_name to $bigger"
      } else {
        buffer_driver $iterm
        lappend actions "$name $master_name buffered"
      }
    }
    puts "port slew repair: round $round, [dict size $drivers] drivers: [join $actions {; }]"
  }
}
repair_port_slew 4

# Speed up failing setup paths
set faster [swap_rounds max SL slack_min 15.0 8]

# Slow down failing hold paths
set slower [swap_rounds min R slack_max 30.0 4]

# Insert hold cells where no swap is left
# Each endpoint under 1 ps gets cells. With two corners loaded, this
# session reads hold 0.5 to 1.5 ps worse than sign-off's one-corner
# sessions, and the new nets are timed without wires, which also reads
# hold low. The global route stage has repaired to 15 ps already, and every
# cell added here costs a detailed route of the whole design. Case analysis
# is lifted so that the scan paths of shift mode are repaired too. New
# cells get hold_fix names after the highest in the database.
set ::hold_fix_count [eco_next_index hold_fix_]
unset_case_analysis [get_ports {scan_en test_mode}]
repair_hold_rounds 1.0 3 {}
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Give back setup that the hold cells took
set added [dict get [eco_changes $snapshot] added]
set backed_out [eco_back_out_hold $added 10.0]

# Legalize the new and resized cells alone
legalize_with_reverts $snapshot
tee -variable legal_log [list check_placement -verbose]
require_clean "check_placement after the ECO" $legal_log
global_connect
check_supplies
set changes [eco_changes $snapshot]
eco_report_changes "eco touched" $snapshot $changes

# Route the touched nets globally
# Detailed routing runs in a session of its own (flow/eco_route.tcl), on the
# guides that this one saves with the database.
set nets [eco_touched_nets $changes]
set destroyed [eco_global_route $nets $report_dir/eco_grt_congestion.rpt]
puts "eco route: $destroyed of [llength $nets] touched nets unrouted"

set summary [format "wns_ns=%.3f tns_ns=%.3f hold_ns=%.3f to_slvt=%d to_rvt=%d hold_cells=%d backed_out=%d" \
  [expr {[sta::worst_slack -max] / 1000.0}] [expr {[sta::total_negative_slack -max] / 1000.0}] \
  [expr {[sta::worst_slack -min] / 1000.0}] $faster $slower [llength [dict get $changes added]] $backed_out]
set file [open $report_dir/eco_summary.txt w]
puts $file $summary
close $file
puts "eco: $summary"
report_checks -path_delay max -group_path_count 10 -digits 1 > $report_dir/eco_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $report_dir/eco_hold.rpt

write_db $pnr_dir/7_eco_edit.odb
puts "wrote $pnr_dir/7_eco_edit.odb"

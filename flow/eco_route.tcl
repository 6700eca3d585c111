# PTU ECO detailed route

set start_db [file join [expr {[info exists ::env(PNR_DIR)] ? $::env(PNR_DIR) : "build/pnr"}] 7_eco_edit.odb]
set corners ss
source [file join [file dirname [file normalize [info script]]] setup.tcl]
source $flow_dir/eco_common.tcl
set report_dir $pnr_dir/reports
file mkdir $report_dir

# Route on the saved guides at a fixed thread count
# The router's result follows its thread count. ECO_THREADS may set another
# count for a trial, whose result then differs.
set_thread_count [expr {[info exists ::env(ECO_THREADS)] ? $::env(ECO_THREADS) : 12}]
# Skip the router when no net lost its wires
# Threshold swaps keep every pin where it was, so an ECO of swaps alone
# leaves nothing to route, and the router would only spend its pin access.
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
if {$unrouted > 0} {
  puts "eco route: $unrouted nets without wires"
  eco_detail_route $report_dir
} else {
  puts "eco route: every net is routed, the router is not run"
}

write_db $pnr_dir/7_eco.odb
puts "wrote $pnr_dir/7_eco.odb"

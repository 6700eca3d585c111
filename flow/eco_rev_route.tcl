# PTU ECO revision: detailed route
# The base revision's ECO route (flow/eco_route.tcl), with the clock tree's
# non-default rules taken off the nets that keep their wires. It is a file
# of its own, so that the base revision's stages, which read
# flow/eco_route.tcl, keep their content and their results.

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
# Take the clock tree's non-default rules off the nets that keep their wires
# Read back from the database, the base revision's clock wires met the
# router's first pass with 1,350 markers, 951 of them spacing between a
# clock net and VDD or VSS on M1 and M2 at the clock pins, across the whole
# die. The router ended the base revision's route with no marker on the
# same wires, and sign-off finds them within the technology rules, so the
# markers come from the double spacing of CTS_NDR_* as the router reads it
# back from the database. Passes of 11 to 25 minutes then worked on clock
# wires that the ECO never touched (962 markers after the
# second pass). No clock net loses its wires in the ECO, so a net that
# keeps its wires keeps its shapes, and the rule only marks it for the
# router. New wires beside a clock net then keep the default spacing.
set relaxed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr relaxed
  }
}
puts "eco route: non-default rule taken off $relaxed routed nets"

if {$unrouted > 0} {
  puts "eco route: $unrouted nets without wires"
  eco_detail_route $report_dir
} else {
  puts "eco route: every net is routed, the router is not run"
}

write_db $pnr_dir/7_eco.odb
puts "wrote $pnr_dir/7_eco.odb"

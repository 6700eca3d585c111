# PTU detailed route

set start_db [file join [expr {[info exists ::env(PNR_DIR)] ? $::env(PNR_DIR) : "build/pnr"}] 6_grt.odb]
set corners ss
source [file join [file dirname [file normalize [info script]]] setup.tcl]
set report_dir $pnr_dir/reports
file mkdir $report_dir

# Route on the guides that the global route stage saved in the database
# The router's result follows its thread count, which is therefore fixed.
# It runs until no violation is left or its pass limit is reached, and
# prints the count after every pass; make collects those lines into
# reports/route_passes.txt.
set_thread_count [expr {[info exists ::env(ROUTE_THREADS)] ? $::env(ROUTE_THREADS) : 12}]
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc $report_dir/route_drc.rpt -output_maze $report_dir/route_maze.log \
  -save_guide_updates -verbose 1

# Repair antennas left by the router
# Each round places diodes and routes the touched nets again. The diodes
# are legalized by the repair itself, since a placement pass would move
# routed cells.
for {set round 1} {$round <= 3} {incr round} {
  set violations [check_antennas -report_file $report_dir/route_antenna_$round.rpt]
  puts "antenna round $round: $violations nets over the ratio"
  if {$violations == 0} {
    break
  }
  repair_antennas -iterations 5 -ratio_margin 20
  detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1
}

write_db $pnr_dir/7_route.odb
puts "wrote $pnr_dir/7_route.odb"

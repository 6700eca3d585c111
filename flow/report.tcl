# PTU placement reports

set report_dir $pnr_dir/reports
file mkdir $report_dir
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Report the worst paths at each corner
report_checks -path_delay max -scenes ss -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew capacitance fanout} -digits 1 > $report_dir/place_setup_ss.rpt
report_checks -path_delay min -scenes ss -group_path_count 10 -digits 1 > $report_dir/place_hold_ss.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_electrical.rpt

# Sum setup slack by endpoint group
set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns [sta::worst_slack -min]

# Count cells, area and threshold voltage
set cell_area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}

# Estimate congestion with the global router
tee -variable route_log [list global_route -verbose -allow_congestion -congestion_iterations 30 \
  -congestion_report_file $report_dir/place_congestion.rpt]
if {![regexp {Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $route_log -> overflow]} {
  fail "no total overflow in the global route log"
}

set summary [format "wns_ns=%.3f tns_ns=%.3f hold_ns=%.3f overflow=%s cells=%d area_um2=%.0f slvt_pct=%.1f" \
  [expr {$setup_wns / 1000.0}] [expr {$setup_tns / 1000.0}] [expr {$hold_wns / 1000.0}] \
  $overflow $cells $cell_area [expr {100.0 * $slvt / $cells}]]
set file [open $report_dir/place_summary.txt w]
puts $file $summary
close $file
puts "place: $summary"

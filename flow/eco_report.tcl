# PTU ECO timing report

# Read the session settings
# One corner and one mode per session, because OpenSTA mixes the clock
# latencies of corners that are loaded together.
foreach name {ECO_REPORT_DB ECO_REPORT_SPEF ECO_REPORT_CORNER PNR_SDC} {
  if {![info exists ::env($name)]} {
    puts "FAIL: $name is not set"
    exit 1
  }
}
set start_db $::env(ECO_REPORT_DB)
set spef_file $::env(ECO_REPORT_SPEF)
set corners $::env(ECO_REPORT_CORNER)
foreach path [list $start_db $spef_file] {
  if {![file exists $path]} {
    puts "FAIL: $path is missing"
    exit 1
  }
}

# Hold the scan enable at the scan flops alone in shift mode
# The kit's ICG view passes no rising edge with SE held at 1, which leaves
# the gated registers unconstrained, so the session reads run-time copies of
# the SDCs in which the case is set on the flops' SE pins instead, as the
# own layout checks do. A sourced base SDC is copied beside the file that
# sources it.
set held {set_case_analysis 1 [get_ports scan_en]}
set flops {set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" *] -filter "lib_pin_name == SE"]}
if {[string match *shift* [file tail $::env(PNR_SDC)]]} {
  set copy_dir [file join $::env(PNR_DIR) sdc]
  file mkdir $copy_dir
  set found 0
  foreach path [glob [file join [file dirname $::env(PNR_SDC)] *shift*.sdc]] {
    set source_file [open $path]
    set text [read $source_file]
    close $source_file
    if {[string first $held $text] >= 0} {
      set found 1
    }
    set copy_file [open [file join $copy_dir [file tail $path]] w]
    puts -nonewline $copy_file [string map [list $held $flops] $text]
    close $copy_file
  }
  if {!$found} {
    puts "FAIL: no shift SDC holds scan_en with '$held'"
    exit 1
  }
  set ::env(PNR_SDC) [file join $copy_dir [file tail $::env(PNR_SDC)]]
}
source [file join [file dirname [file normalize [info script]]] setup.tcl]
set mode [file rootname [file tail $sdc_file]]
set session "$mode [join $corners +]"

# Load parasitics and the built tree
foreach corner $corners {
  read_spef -corner $corner $spef_file
}
set ::clock_tree_built 1
tee -variable sdc_log [list read_sdc $sdc_file]
require_clean "read_sdc with the tree built" $sdc_log
set_propagated_clock [all_clocks]

# Count failing hold endpoints by corner
foreach corner $corners {
  set hold_ends [find_timing_paths -path_delay min -scenes $corner -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0.0]
  set hold_wns [expr {[llength $corners] == 1 ? [sta::worst_slack -min] : 0.0}]
  set worst_text none
  foreach path_end $hold_ends {
    set slack [expr {[$path_end slack] * 1e12}]
    if {$slack < $hold_wns} {
      set hold_wns $slack
      set worst_text "[get_full_name [get_property $path_end startpoint]] to [get_full_name [$path_end pin]]"
    }
  }
  puts [format "eco report %s: %s hold WNS %.1f ps, %d endpoints under 0, worst %s" \
    $session $corner $hold_wns [llength $hold_ends] $worst_text]
}
puts [format "eco report %s: setup WNS %.1f ps, TNS %.1f ps" $session \
  [sta::worst_slack -max] [sta::total_negative_slack -max]]

# Find the worst data-net slew
# Pins of the clock network are kept apart, because the ECO leaves the
# clock tree as it is.
set slew_limit ""
with_output_to_variable limit_text {report_check_types -max_slew}
regexp -line {^\S+\s+([0-9.]+)\s+[0-9.]+\s+-?[0-9.]+} $limit_text -> slew_limit
if {![string is double -strict $slew_limit]} {
  fail "eco report: no slew limit in report_check_types"
}
set data_worst {0.0 none}
set data_over 0
set clock_worst {0.0 none}
set clock_over 0
foreach pin [get_pins -hierarchical *] {
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew]} {
    continue
  }
  if {[sta::is_clock $pin]} {
    if {$slew > $slew_limit} {
      incr clock_over
    }
    if {$slew > [lindex $clock_worst 0]} {
      set clock_worst [list $slew [get_full_name $pin]]
    }
    continue
  }
  if {$slew > $slew_limit} {
    incr data_over
  }
  if {$slew > [lindex $data_worst 0]} {
    set data_worst [list $slew [get_full_name $pin]]
  }
}
puts [format "eco report %s: data slew worst %.1f ps at %s, %d pins over %.0f ps; clock slew worst %.1f ps at %s, %d pins over" \
  $session {*}$data_worst $data_over $slew_limit {*}$clock_worst $clock_over]

# Keep the worst paths
report_checks -path_delay max -group_path_count 3 -digits 1 > $pnr_dir/eco_report_setup.rpt
report_checks -path_delay min -group_path_count 3 -digits 1 > $pnr_dir/eco_report_hold.rpt
puts "eco report $session: worst paths in $pnr_dir"

# PTU timing view

# Read the session settings
# Load one corner per session, because with several corners loaded the fast
# model takes the slow corner's clock-to-output and hides hold misses at the
# top. setup.tcl finds the TT libraries by the names and dates of the SS and
# FF ones.
foreach name {VIEWS_DB VIEWS_SPEF VIEWS_CORNER VIEWS_SDC VIEWS_LIBRARY VIEWS_LIBERTY VIEWS_REPORT PNR_DIR} {
  if {![info exists ::env($name)]} {
    puts "FAIL: $name is not set"
    exit 1
  }
}
set start_db $::env(VIEWS_DB)
set spef_file $::env(VIEWS_SPEF)
set corners $::env(VIEWS_CORNER)
foreach path [list $start_db $spef_file $::env(VIEWS_SDC)] {
  if {![file exists $path]} {
    puts "FAIL: $path is missing"
    exit 1
  }
}

# Drop the driving cell from a run-time copy of the SDC
# write_timing_model counts the clock port's driving cell into every arc,
# which would make the top read the block's hold better than flat timing.
set source_file [open $::env(VIEWS_SDC)]
set text [read $source_file]
close $source_file
set removed [regsub -all -line {^[ \t]*set_driving_cell[ \t].*(\n|$)} $text {} text]
if {$removed == 0 || [string first set_driving_cell $text] >= 0} {
  puts "FAIL: $::env(VIEWS_SDC) has no single-line set_driving_cell to drop"
  exit 1
}
file mkdir $::env(PNR_DIR)
set ::env(PNR_SDC) [file join $::env(PNR_DIR) [file tail $::env(VIEWS_SDC)]]
set copy_file [open $::env(PNR_SDC) w]
puts -nonewline $copy_file $text
close $copy_file
puts "views: $removed set_driving_cell line(s) dropped in $::env(PNR_SDC)"

source [file join [file dirname [file normalize [info script]]] setup.tcl]

# Load parasitics and the built tree
read_spef -corner $corners $spef_file
set ::clock_tree_built 1
tee -variable sdc_log [list read_sdc $sdc_file]
require_clean "read_sdc with the tree built" $sdc_log
set_propagated_clock [all_clocks]

# Write the timing model
write_timing_model -library_name $::env(VIEWS_LIBRARY) -cell_name ptu $::env(VIEWS_LIBERTY)
puts "views: wrote $::env(VIEWS_LIBERTY)"

# Report the clock latency that the model holds
# write_timing_model sets the derates aside, so they are lifted here too.
unset_timing_derate
with_output_to_variable latency_text {report_clock_latency -include_internal_latency -digits 1}
set report [open $::env(VIEWS_REPORT) w]
puts $report "Clock latency of $::env(VIEWS_LIBRARY) at the registers and macros, without derates (ps)"
puts $report ""
puts $report [string trimright $latency_text]
puts $report ""
foreach clock {clk_core clk_apb} {
  set line [format "%s mean arrival at the flops: %.1f ps" $clock [mean_clock_arrival $clock]]
  puts $report $line
  puts "views: $line"
}
close $report
puts "views: wrote $::env(VIEWS_REPORT)"

# ECO touched-instance count

set project_dir [file dirname [file dirname [file normalize [info script]]]]
source [file join $project_dir flow eco_common.tcl]
source [file join $project_dir flow eco_share.tcl]

# Read the settings
foreach name {ECO_COUNT_BASE ECO_COUNT_DB} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "FAIL: $name is not set or its database is missing"
    exit 1
  }
}
set limit 4.0
if {[info exists ::env(ECO_COUNT_LIMIT_PCT)] && $::env(ECO_COUNT_LIMIT_PCT) ne ""} {
  if {![string is double -strict $::env(ECO_COUNT_LIMIT_PCT)] || $::env(ECO_COUNT_LIMIT_PCT) > $limit} {
    puts "FAIL: ECO_COUNT_LIMIT_PCT may only tighten the limit of $limit%"
    exit 1
  }
  set limit $::env(ECO_COUNT_LIMIT_PCT)
}

# Load both databases
puts "eco count: reading $::env(ECO_COUNT_BASE)"
set base_db [odb::dbDatabase_create]
odb::read_db $base_db $::env(ECO_COUNT_BASE)
set snapshot [eco_snapshot [[$base_db getChip] getBlock]]
set base_cells [eco_placed_cells [[$base_db getChip] getBlock]]
puts "eco count: reading $::env(ECO_COUNT_DB)"
set eco_db [odb::dbDatabase_create]
odb::read_db $eco_db $::env(ECO_COUNT_DB)
set changes [eco_changes $snapshot [[$eco_db getChip] getBlock]]

# Compare against the limit
# Fill cells are left out of both counts, since every revision places its
# own after routing. Macros and well taps are left out of the base.
set share [eco_report_share "eco count" $base_cells $changes]
foreach kind {resized moved removed} {
  foreach name [lrange [dict get $changes $kind] 0 9] {
    puts "eco count: $kind $name"
  }
}
if {$share >= $limit} {
  puts [format "FAIL: %.2f%% of the base placed cells touched, limit under %.1f%%" $share $limit]
  exit 1
}
puts [format "eco count: PASS, %.2f%% under %.1f%%" $share $limit]

# ECO touched share

# Count the placed standard cells
# This is the base of the touched share everywhere, the same count that
# sign-off gives as placed cells: macros, well taps and fill are left out.
proc eco_placed_cells {block} {
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} || [is_filler $master]} {
      continue
    }
    incr count
  }
  return $count
}

# Print the touched count as a share of the base's placed cells
proc eco_report_share {label base_cells changes} {
  set touched 0
  foreach kind {added resized swapped moved} {
    incr touched [llength [dict get $changes $kind]]
  }
  set share [expr {100.0 * $touched / $base_cells}]
  puts [format "%s: %d touched of %d placed cells in the base (%.2f%%): %d added, %d resized, %d swapped, %d moved, %d removed" \
    $label $touched $base_cells $share \
    [llength [dict get $changes added]] [llength [dict get $changes resized]] \
    [llength [dict get $changes swapped]] [llength [dict get $changes moved]] \
    [llength [dict get $changes removed]]]
  return $share
}

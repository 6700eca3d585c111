# PTU placement fill check

proc setting {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

set pnr_dir [setting PNR_DIR build/pnr]
set fill_db [setting FILL_DB $pnr_dir/3_gplace.odb]

# Windows of 8 rows over 75% held twice the router violations per window of
# any fill bucket below them after the two passes of Route 003.
set bar [setting FILL_BAR 75.0]
set window_width [setting FILL_WIDTH 10.0]
set window_rows [setting FILL_ROWS 8]
set min_free [setting FILL_MIN_FREE 50.0]
set depth [setting FILL_DEPTH 24.0]
set table [setting FILL_TABLE ""]

# Read the database
if {![file exists $fill_db]} {
  puts "FAIL  fill: $fill_db is missing"
  exit 1
}
puts "check_fill: reading $fill_db"
if {[catch {read_db $fill_db} message]} {
  puts "FAIL  fill: cannot read $fill_db: $message"
  exit 1
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "FAIL  fill: $fill_db holds no block"
  exit 1
}
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]

# Take the site from the first row
set rows [$block getRows]
if {[llength $rows] == 0} {
  puts "FAIL  fill: $fill_db has no rows"
  exit 1
}
set site [[lindex $rows 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

# Split an extent into windows of whole units
# Full windows are kept at both edges, where the port bands are, and the
# remainder joins the middle window. Returns the window edges.
proc window_edges {origin units unit per_window} {
  set count [expr {max(1, $units / $per_window)}]
  set sizes [lrepeat $count $per_window]
  set middle [expr {$count / 2}]
  lset sizes $middle [expr {[lindex $sizes $middle] + $units - $count * $per_window}]
  set edges [list $origin]
  set edge $origin
  foreach size $sizes {
    set edge [expr {$edge + $size * $unit}]
    lappend edges $edge
  }
  return $edges
}

# Lay out the windows
set sites_per_window [expr {max(1, round($window_width * $dbu / $site_width))}]
set x_edges [window_edges $core_x0 [expr {($core_x1 - $core_x0) / $site_width}] $site_width $sites_per_window]
set y_edges [window_edges $core_y0 [expr {($core_y1 - $core_y0) / $row_height}] $row_height $window_rows]
set columns [expr {[llength $x_edges] - 1}]
set bands [expr {[llength $y_edges] - 1}]
set nominal_area [expr {$sites_per_window * $site_width * double($window_rows * $row_height)}]
puts [format "check_fill: %d x %d windows of %.3f x %.3f um (%d rows), bar %.1f%%" \
  $columns $bands [expr {$sites_per_window * $site_width / double($dbu)}] \
  [expr {$window_rows * $row_height / double($dbu)}] $window_rows $bar]

# Add the overlap of a box with every window it touches to an array
proc spread {array_name x0 y0 x1 y1} {
  upvar $array_name area
  global x_edges y_edges columns bands
  if {$x1 <= $x0 || $y1 <= $y0} {
    return
  }
  set first_column [expr {max(0, [lsearch -sorted -integer -bisect $x_edges $x0])}]
  set first_band [expr {max(0, [lsearch -sorted -integer -bisect $y_edges $y0])}]
  for {set j $first_band} {$j < $bands && [lindex $y_edges $j] < $y1} {incr j} {
    set dy [expr {min($y1, [lindex $y_edges $j+1]) - max($y0, [lindex $y_edges $j])}]
    if {$dy <= 0} {
      continue
    }
    for {set i $first_column} {$i < $columns && [lindex $x_edges $i] < $x1} {incr i} {
      set dx [expr {min($x1, [lindex $x_edges $i+1]) - max($x0, [lindex $x_edges $i])}]
      if {$dx > 0} {
        set area($i,$j) [expr {$area($i,$j) + double($dx) * $dy}]
      }
    }
  }
}

for {set j 0} {$j < $bands} {incr j} {
  for {set i 0} {$i < $columns} {incr i} {
    set free($i,$j) 0.0
    set blocked($i,$j) 0.0
    set used($i,$j) 0.0
  }
}

# Collect obstacles
# Partial blockages only steer the global placer and are removed before
# legalization, so only hard blockages and macros take area from the rows.
set obstacles {}
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] <= 0.0 && ![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set macros 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    incr macros
  }
}

# Measure the free row area per window
# The floorplan cuts the rows inside every macro halo, so the rows already
# leave out halos. Obstacles are assumed not to overlap each other.
foreach row $rows {
  set box [$row getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  spread free $x0 $y0 $x1 $y1
  foreach obstacle $obstacles {
    lassign $obstacle ox0 oy0 ox1 oy1
    spread blocked [expr {max($x0, $ox0)}] [expr {max($y0, $oy0)}] \
      [expr {min($x1, $ox1)}] [expr {min($y1, $oy1)}]
  }
}
foreach key [array names blocked] {
  set free($key) [expr {$free($key) - $blocked($key)}]
}

# Sum the cell area per window
# Global placement leaves port buffers on their pins outside the core, so
# every cell is moved just inside the core before it is counted.
set placed 0
set unplaced {}
set spacers 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[$master getType] eq "CORE_SPACER"} {
    incr spacers
    continue
  }
  if {![$inst isPlaced]} {
    lappend unplaced [$inst getName]
    continue
  }
  incr placed
  set box [$inst getBBox]
  set width [$box getDX]
  set height [$box getDY]
  set x0 [expr {min(max([$box xMin], $core_x0), $core_x1 - $width)}]
  set y0 [expr {min(max([$box yMin], $core_y0), $core_y1 - $height)}]
  spread used $x0 $y0 [expr {$x0 + $width}] [expr {$y0 + $height}]
  set cell_area [expr {$cell_area + double($width) * $height}]
}
puts [format "check_fill: %d placed cells, %.1f um2, %d macros, %d fillers and decaps left out" \
  $placed [expr {$cell_area / $dbu / $dbu}] $macros $spacers]
if {[llength $unplaced] > 0} {
  puts "FAIL  fill: [llength $unplaced] cells are not placed, first [lindex $unplaced 0]"
  exit 1
}
if {$placed == 0} {
  puts "FAIL  fill: $fill_db has no placed cells"
  exit 1
}

# Compute the fill of each window
set windows {}
set skipped 0
for {set j 0} {$j < $bands} {incr j} {
  for {set i 0} {$i < $columns} {incr i} {
    if {$free($i,$j) < $min_free / 100.0 * $nominal_area} {
      incr skipped
      continue
    }
    lappend windows [list [expr {100.0 * $used($i,$j) / $free($i,$j)}] $i $j]
  }
}
set windows [lsort -real -decreasing -index 0 $windows]
if {[llength $windows] == 0} {
  puts "FAIL  fill: no window has $min_free% of its area free"
  exit 1
}

proc window_name {i j} {
  global x_edges y_edges dbu
  return [format "x %6.2f to %6.2f, y %6.2f to %6.2f um" \
    [expr {[lindex $x_edges $i] / double($dbu)}] [expr {[lindex $x_edges $i+1] / double($dbu)}] \
    [expr {[lindex $y_edges $j] / double($dbu)}] [expr {[lindex $y_edges $j+1] / double($dbu)}]]
}

# Write the window table
if {$table ne ""} {
  set channel [open $table w]
  puts $channel "x0 y0 x1 y1 free_um2 cell_um2 fill"
  for {set j 0} {$j < $bands} {incr j} {
    for {set i 0} {$i < $columns} {incr i} {
      puts $channel [format "%.3f %.3f %.3f %.3f %.3f %.3f %.2f" \
        [expr {[lindex $x_edges $i] / double($dbu)}] [expr {[lindex $y_edges $j] / double($dbu)}] \
        [expr {[lindex $x_edges $i+1] / double($dbu)}] [expr {[lindex $y_edges $j+1] / double($dbu)}] \
        [expr {$free($i,$j) / $dbu / $dbu}] [expr {$used($i,$j) / $dbu / $dbu}] \
        [expr {$free($i,$j) > 0 ? 100.0 * $used($i,$j) / $free($i,$j) : 0.0}]]
    }
  }
  close $channel
  puts "check_fill: window table in $table"
}

# Histogram by 10% bucket
set histogram {}
set over 0
foreach window $windows {
  set bucket [expr {min(10, int([lindex $window 0] / 10.0))}]
  dict incr histogram $bucket
  if {[lindex $window 0] > $bar} {
    incr over
  }
}
puts "fill histogram ([llength $windows] windows, $skipped with under $min_free% free area left out):"
for {set bucket 0} {$bucket <= 10} {incr bucket} {
  set count [expr {[dict exists $histogram $bucket] ? [dict get $histogram $bucket] : 0}]
  set label [expr {$bucket < 10 ? [format "%3d to %3d%%" [expr {$bucket * 10}] [expr {$bucket * 10 + 10}]] : " 100% and up"}]
  puts [format "  %s %5d %s" $label $count [string repeat "#" [expr {($count + 3) / 4}]]]
}

# List the worst windows
puts "fullest windows:"
foreach window [lrange $windows 0 9] {
  lassign $window fill i j
  puts [format "  %5.1f%%  %s  %s" $fill [window_name $i $j] [expr {$fill > $bar ? "over" : ""}]]
}

# Profile the edge bands
# Each line is one band of windows across the core, up to the given depth
# from the north or the south edge.
puts [format "edge profile (bands within %.1f um of the edge):" $depth]
set depth_dbu [expr {round($depth * $dbu)}]
for {set j 0} {$j < $bands} {incr j} {
  set y0 [lindex $y_edges $j]
  set y1 [lindex $y_edges $j+1]
  if {$y0 - $core_y0 >= $depth_dbu && $core_y1 - $y1 >= $depth_dbu} {
    continue
  }
  set band_free 0.0
  set band_used 0.0
  set band_max 0.0
  for {set i 0} {$i < $columns} {incr i} {
    set band_free [expr {$band_free + $free($i,$j)}]
    set band_used [expr {$band_used + $used($i,$j)}]
  }
  foreach window $windows {
    if {[lindex $window 2] == $j} {
      set band_max [expr {max($band_max, [lindex $window 0])}]
    }
  }
  set side [expr {$y0 - $core_y0 < $depth_dbu ? "south" : "north"}]
  puts [format "  %s y %6.2f to %6.2f um  mean %5.1f%%  max %5.1f%%" $side \
    [expr {$y0 / double($dbu)}] [expr {$y1 / double($dbu)}] \
    [expr {$band_free > 0 ? 100.0 * $band_used / $band_free : 0.0}] $band_max]
}

# Judge against the bar
lassign [lindex $windows 0] worst i j
set summary [format "max %.1f%% at %s, %d of %d windows over %.1f%%" \
  $worst [window_name $i $j] $over [llength $windows] $bar]
if {$over > 0} {
  puts "FAIL  fill: $summary"
  exit 1
}
puts "PASS  fill: $summary"

# PTU port bands

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Find the port queues by instance path
# Synthesis keeps each queue as a module of its own, so its cells share a
# path prefix that ends in the queue instance. The client is the last number
# in that prefix.
set queues {}
foreach inst [$block getInsts] {
  if {[regexp {^(u_broadcaster[^/]*queue[^/]*)/} [$inst getName] -> path]} {
    dict lappend queues $path $inst
  }
}
set clients {}
dict for {path members} $queues {
  set client [lindex [regexp -all -inline {\d+} $path] end]
  if {$client eq "" || [dict exists $clients $client]} {
    fail "port queue $path has no client number of its own"
  }
  dict set clients $client $members
}
set found [lsort -integer [dict keys $clients]]
if {[llength $found] != 24 || [lindex $found 0] != 0 || [lindex $found end] != 23} {
  fail "expected port queues 0 to 23, found [llength $found]: $found"
}

# Find the band depth
# A band reaches from the core edge to the nearest macro, on the row grid.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set north_depth [expr {[$core yMax] - [$core yMin]}]
set south_depth $north_depth
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {[$box yMax] > $middle} {
      set north_depth [expr {min($north_depth, [$core yMax] - [$box yMax])}]
    }
    if {[$box yMin] < $middle} {
      set south_depth [expr {min($south_depth, [$box yMin] - [$core yMin])}]
    }
  }
}
set north_depth [expr {$north_depth / $row_height * $row_height}]
set south_depth [expr {$south_depth / $row_height * $row_height}]

# Check each queue against its band
# The queues are placed in their bands by global placement alone. A fence
# region made the legalizer give up its local search for the whole group
# and pack the group against the region's edges (brick placement), which
# filled the rows along the core edge to 90% and more (Placement 005), so
# the bands are checked here instead of fenced.
set span [expr {([$core xMax] - [$core xMin]) / 12.0}]
# The check guards against a queue that leaves its band wholesale. A
# queue's write side faces the broadcaster in the middle, so some of its
# cells sit beyond the band: with the edge rows thinned, global placement
# left 68.6 to 100% of each queue inside (Placement 005). A cell within 2 um
# of the band's side counts as inside, and a band under 60% fails the stage.
set band_reach [expr {round(2.0 * $dbu)}]
set band_min_share 0.60
set outside_total 0
set queue_total 0
set worst_share 1.0
foreach client $found {
  set slot [expr {$client % 12}]
  set x0 [expr {round([$core xMin] + $slot * $span)}]
  set x1 [expr {round([$core xMin] + ($slot + 1) * $span)}]
  if {$client < 12} {
    set y0 [expr {[$core yMax] - $north_depth}]
    set y1 [$core yMax]
  } else {
    set y0 [$core yMin]
    set y1 [expr {[$core yMin] + $south_depth}]
  }
  set members [dict get $clients $client]
  set outside 0
  foreach inst $members {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x < $x0 - $band_reach || $x >= $x1 + $band_reach || $y < $y0 || $y >= $y1} {
      incr outside
    }
  }
  set share [expr {1.0 - double($outside) / [llength $members]}]
  set worst_share [expr {min($worst_share, $share)}]
  incr outside_total $outside
  incr queue_total [llength $members]
  puts [format "  band %-2d %4d queue cells, %4d outside, %5.1f%% inside x %6.1f to %6.1f um, y %6.1f to %6.1f um" \
    $client [llength $members] $outside [expr {100.0 * $share}] \
    [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$y1 / double($dbu)}]]
}
puts [format "port bands: %d of %d queue cells outside their bands, worst band %.1f%% inside" \
  $outside_total $queue_total [expr {100.0 * $worst_share}]]
if {$worst_share < $band_min_share} {
  fail [format "a port queue has only %.1f%% of its cells in its band, under %.0f%%" \
    [expr {100.0 * $worst_share}] [expr {100.0 * $band_min_share}]]
}

# PTU port queue fences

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

# Fence each client's band behind its own pins
# Clients 0 to 11 sit on the north edge and 12 to 23 on the south edge, each
# in its twelfth of the width. The legalizer keeps every cell outside a
# fence's group out of the fence, and when only the queues were fenced it
# pushed the other cells of the band over the fence's inner edge, where they
# stood at up to 100% density under most of the router's violations. So
# every cell that global placement put in a band joins its group too, and
# the group holds the band as placed.
set span [expr {([$core xMax] - [$core xMin]) / 12.0}]
set fence_boxes {}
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
  set region [odb::dbRegion_create $block "queue_$client"]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region "queue_$client"]
  foreach inst [dict get $clients $client] {
    $group addInst $inst
  }
  lappend fence_boxes [list $client $group $x0 $y0 $x1 $y1]
}
set joined [join_fences]

# Report each fence's fill
set fence_area {}
foreach inst [$block getInsts] {
  set group [$inst getGroup]
  if {$group ne "NULL"} {
    set master [$inst getMaster]
    dict incr fence_area [$group getName] [expr {[$master getWidth] * [$master getHeight]}]
  }
}
foreach fence $fence_boxes {
  lassign $fence client group x0 y0 x1 y1
  set queue_cells [llength [dict get $clients $client]]
  set cells [llength [$group getInsts]]
  set fill [expr {[dict get $fence_area [$group getName]] / (double($x1 - $x0) * ($y1 - $y0))}]
  puts [format "  fence queue_%-2d %4d queue and %4d other cells, %4.1f%% of x %6.1f to %6.1f um, y %6.1f to %6.1f um" \
    $client $queue_cells [expr {$cells - $queue_cells}] [expr {100.0 * $fill}] \
    [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$y1 / double($dbu)}]]
}
puts "fences: [llength $found] port bands fenced, $joined other cells joined them"

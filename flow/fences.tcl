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

# Fence each queue behind its own pins
# Clients 0 to 11 sit on the north edge and 12 to 23 on the south edge, each
# in its twelfth of the width. A fence is only as deep as its cells need at
# 55% density, so the rest of the band stays free for the acknowledgment
# edge registers and for repair. The fences are inclusive, because buffers
# that repair adds on a queue's own nets join no group and must be able to
# sit among the queue's cells.
set fence_density 0.55
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set span [expr {([$core xMax] - [$core xMin]) / 12.0}]
foreach client $found {
  set cell_area 0.0
  foreach inst [dict get $clients $client] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
  set depth [expr {int(ceil($cell_area / $fence_density / $span / $row_height)) * $row_height}]
  set depth [expr {min($depth, round(23.0 * $dbu))}]
  set slot [expr {$client % 12}]
  set x0 [expr {round([$core xMin] + $slot * $span)}]
  set x1 [expr {round([$core xMin] + ($slot + 1) * $span)}]
  if {$client < 12} {
    set y0 [expr {[$core yMax] - $depth}]
    set y1 [$core yMax]
  } else {
    set y0 [$core yMin]
    set y1 [expr {[$core yMin] + $depth}]
  }
  set region [odb::dbRegion_create $block "queue_$client"]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region "queue_$client"]
  set cells 0
  foreach inst [dict get $clients $client] {
    $group addInst $inst
    incr cells
  }
  puts [format "  fence queue_%-2d %4d cells at x %6.1f to %6.1f um, y %6.1f to %6.1f um" $client $cells \
    [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$y1 / double($dbu)}]]
}
puts "fences: [llength $found] port queues fenced"

# PTU scan enable tree

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set scan_net [[$block findBTerm scan_en] getNet]

# Add one buffer level over a set of loads
# Loads are binned on a square grid, and each bin gets one buffer at the
# centroid of its loads. Returns the input pins of the new buffers.
proc buffer_level {loads tile_um master_name prefix} {
  global block db dbu scan_net
  set master [$db findMaster $master_name]
  set tile [expr {round($tile_um * $dbu)}]
  set bins {}
  foreach iterm $loads {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict lappend bins "[expr {$x / $tile}] [expr {$y / $tile}]" [list $iterm $x $y]
  }
  set inputs {}
  set index 0
  dict for {key members} $bins {
    set sum_x 0
    set sum_y 0
    foreach member $members {
      incr sum_x [lindex $member 1]
      incr sum_y [lindex $member 2]
    }
    set name "${prefix}_$index"
    set net [odb::dbNet_create $block $name]
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm Y] connect $net
    foreach member $members {
      set iterm [lindex $member 0]
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
      $iterm connect $net
    }
    set input [$buffer findITerm A]
    $input connect $scan_net
    lappend inputs $input
    incr index
  }
  return $inputs
}

# Buffer the scan enable by location
# The loads were detached before global placement, and the resizer takes
# hours over a net of that size, so the two lower levels are built here and
# the resizer only sizes what is left at the port.
set leaves [buffer_level $scan_loads 8.0 BUFx4_ASAP7_75t_R scan_enable_leaf]
set branches [buffer_level $leaves 48.0 BUFx12f_ASAP7_75t_R scan_enable_branch]
puts "scan enable: [llength $scan_loads] loads, [llength $leaves] leaf and [llength $branches] branch buffers"

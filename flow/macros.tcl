# PTU macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]

# Find the macros by master
set batch_halves {}
set banks {}
set range_list {}
set fence_mem {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  switch $master {
    fakeram_256x128 {
      if {![regexp -nocase {batch_?([ab])\M} $name -> half]} {
        fail "batch buffer $name: no half in its name"
      }
      dict set batch_halves [string tolower $half] $inst
    }
    fakeregfile_64x64 {
      if {![regexp {bank\D{0,3}(\d+)} $name -> number]} {
        fail "scoreboard bank $name: no bank number in its name"
      }
      dict set banks $number $inst
    }
    fakeregfile_128x64 {
      lappend range_list $inst
    }
    fakeram7_64x21 {
      lappend fence_mem $inst
    }
    default {
      if {[[$inst getMaster] isBlock]} {
        fail "unexpected macro $name ($master)"
      }
    }
  }
}
if {[lsort [dict keys $batch_halves]] ne {a b}} {
  fail "batch buffer halves found: [dict keys $batch_halves]"
}
if {[lsort -integer [dict keys $banks]] ne {0 1 2 3 4 5 6 7}} {
  fail "scoreboard banks found: [lsort [dict keys $banks]]"
}
if {[llength $range_list] != 1 || [llength $fence_mem] != 1} {
  fail "expected one range list and one fence memory"
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

proc place_at {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  puts [format "  %-48s %-3s at %8.3f %8.3f" [$inst getName] $orientation \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

# Place the batch buffer on the west edge
# Half A is mirrored so that its pins face the intake and writer, which sit in
# the channel between the halves. Both are centred in y.
set port_band 23.0
set half_gap 23.0
lassign [macro_size [dict get $batch_halves a]] half_width half_height
set half_y [expr {$core_y0 + ($core_height - $half_height) / 2.0}]
puts "batch buffer"
place_at [dict get $batch_halves a] $core_x0 $half_y MY
set half_b_x [expr {$core_x0 + $half_width + $half_gap}]
place_at [dict get $batch_halves b] $half_b_x $half_y R0
set west_x1 [expr {$half_b_x + $half_width}]

# Place the range list west of the bank rows
# Its pins face east, toward the coalescer. The gaps either side stay wider
# than 14 um so that the short rows there still get taps.
set macro_gap 15.0
set range_list [lindex $range_list 0]
lassign [macro_size $range_list] list_width list_height
set list_x [expr {$west_x1 + $macro_gap}]
puts "range list"
place_at $range_list $list_x [expr {$core_y0 + ($core_height - $list_height) / 2.0}] MY

# Place the banks in two rows
# Banks 0 to 3 serve the north clients and banks 4 to 7 the south clients.
# Each pair faces inward, MY then R0, so that two banks share one strip of
# update logic between their pin edges.
lassign [macro_size [dict get $banks 0]] bank_width bank_height
set channel [expr {$core_height - 2 * $port_band - 2 * $bank_height}]
if {$channel < 15.0} {
  fail [format "channel between bank rows is %.1f um, under 15 um" $channel]
}
set banks_x0 [expr {$list_x + $list_width + $macro_gap}]
set banks_x1 [expr {$core_x1 - $macro_gap}]
set bank_gap [expr {($banks_x1 - $banks_x0 - 4 * $bank_width) / 4.0}]
if {$bank_gap < 14.0} {
  fail [format "gap between banks is %.1f um, under 14 um" $bank_gap]
}
set north_y [expr {$core_y1 - $port_band - $bank_height}]
set south_y [expr {$core_y0 + $port_band}]
puts [format "scoreboard banks, channel %.1f um, gap %.1f um" $channel $bank_gap]
for {set column 0} {$column < 4} {incr column} {
  set x [expr {$banks_x0 + $bank_gap / 2.0 + $column * ($bank_width + $bank_gap)}]
  set orientation [expr {$column % 2 == 0 ? "MY" : "R0"}]
  place_at [dict get $banks $column] $x $north_y $orientation
  place_at [dict get $banks [expr {$column + 4}]] $x $south_y $orientation
}

# Place the fence memory in the channel
# The epoch table sits at the centre of the client span, and the fence
# memory stands just east of it with its pins facing west.
set fence_mem [lindex $fence_mem 0]
lassign [macro_size $fence_mem] fence_width fence_height
puts "fence memory"
place_at $fence_mem [expr {$core_x0 + $core_width / 2.0 + 4.0}] \
  [expr {$core_y0 + ($core_height - $fence_height) / 2.0}] R0

# Check every macro
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getOrient] ni {R0 MY}} {
    fail "$name is [$inst getOrient], not R0 or MY"
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    fail "$name is off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "$name overlaps [$other getName]"
    }
  }
  $inst setPlacementStatus FIRM
  lappend macros $inst
}
puts "macros: [llength $macros] placed and checked"

# Keep a strip in front of each pin edge half empty
# The SRAM inputs need about five hold buffers each after the clock tree, so
# the logic must not pack up against the pins.
set pin_strip 4.0
foreach inst $macros {
  set box [$inst getBBox]
  set depth [expr {int($pin_strip * $dbu)}]
  if {[$inst getOrient] eq "R0"} {
    set x0 [expr {[$box xMin] - $depth}]
    set x1 [$box xMin]
  } else {
    set x0 [$box xMax]
    set x1 [expr {[$box xMax] + $depth}]
  }
  set blockage [odb::dbBlockage_create $block $x0 [$box yMin] $x1 [$box yMax]]
  $blockage setMaxDensity 50.0
}

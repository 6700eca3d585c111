# PTU floorplan and scan check

set pnr_dir [expr {[info exists ::env(PNR_DIR)] ? $::env(PNR_DIR) : "build/pnr"}]
set placed_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$pnr_dir/3_gplace.odb"}]
set floorplan_db $pnr_dir/1_floorplan.odb
set failures 0

proc check {name ok detail} {
  global failures
  if {$ok} {
    puts "PASS  $name: $detail"
  } else {
    puts "FAIL  $name: $detail"
    incr failures
  }
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

foreach path [list $placed_db $floorplan_db] {
  if {![file exists $path]} {
    puts "FAIL  inputs: $path is missing"
    exit 1
  }
}
puts "checking $placed_db"
read_db $placed_db
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [um [expr {[$core xMax] - [$core xMin]}]]
set core_height [um [expr {[$core yMax] - [$core yMin]}]]

# Outline
set aspect [expr {$core_width / $core_height}]
check outline [expr {$aspect >= 1.5 && $aspect <= 1.7}] \
  [format "core %.1f x %.1f um, aspect %.2f (1.5 to 1.7, long edges north and south)" $core_width $core_height $aspect]

# Frozen outline
# The specification fixes the core and die at RTL freeze, so a netlist that
# derives another outline fails here.
set die_width [um [expr {[$die xMax] - [$die xMin]}]]
set die_height [um [expr {[$die yMax] - [$die yMin]}]]
check "frozen outline" [expr {abs($core_width - 221.940) < 0.001 && abs($core_height - 138.780) < 0.001 \
  && abs($die_width - 224.100) < 0.001 && abs($die_height - 140.940) < 0.001}] \
  [format "core %.3f x %.3f um, die %.3f x %.3f um (221.940 x 138.780, 224.100 x 140.940)" \
  $core_width $core_height $die_width $die_height]

# Starting utilization, from the floorplan database
set start [odb::dbDatabase_create]
odb::read_db $start $floorplan_db
set start_block [[$start getChip] getBlock]
set used 0.0
foreach inst [$start_block getInsts] {
  set master [$inst getMaster]
  if {[string match TAPCELL* [$master getName]]} {
    continue
  }
  set used [expr {$used + [$master getWidth] * double([$master getHeight])}]
}
set start_core [$start_block getCoreArea]
set utilization [expr {100.0 * $used / ([$start_core dx] * double([$start_core dy]))}]
check utilization [expr {$utilization >= 45.0 && $utilization <= 55.0}] \
  [format "%.1f%% of the core at the floorplan (45%% to 55%%)" $utilization]

# Macros
set expected {fakeram_256x128 2 fakeregfile_128x64 1 fakeregfile_64x64 8 fakeram7_64x21 1}
set grid [$tech getManufacturingGrid]
set macros {}
set counts {}
set bad {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  lappend macros $inst
  dict incr counts [$master getName]
  set box [$inst getBBox]
  if {[$inst getOrient] ni {R0 MY}} {
    lappend bad "[$inst getName] is [$inst getOrient]"
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    lappend bad "[$inst getName] is off the grid"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend bad "[$inst getName] is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend bad "[$inst getName] is outside the core"
  }
}
set count_ok 1
foreach {name number} $expected {
  if {![dict exists $counts $name] || [dict get $counts $name] != $number} {
    set count_ok 0
  }
}
check "macro count" $count_ok "$counts"
check "macro orientation and grid" [expr {[llength $bad] == 0}] \
  [expr {[llength $bad] ? [lindex $bad 0] : "[llength $macros] macros R0 or MY, on the grid, fixed, inside the core"}]

# Macro plan
set half_a {}
set half_b {}
set north {}
set south {}
set bank_rows_ok 1
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  switch [[$inst getMaster] getName] {
    fakeram_256x128 {
      if {[regexp -nocase {batch_?a\M} $name]} { set half_a $inst } else { set half_b $inst }
    }
    fakeregfile_64x64 {
      if {![regexp {bank\D{0,3}(\d+)} $name -> number]} {
        set bank_rows_ok 0
        continue
      }
      if {$number < 4} { lappend north $box } else { lappend south $box }
      set row_orient [expr {$number % 2 == 0 ? "MY" : "R0"}]
      if {[$inst getOrient] ne $row_orient} {
        set bank_rows_ok 0
      }
    }
  }
}
set west_ok [expr {$half_a ne "" && $half_b ne "" &&
  [$half_a getOrient] eq "MY" && [[$half_a getBBox] xMin] == [$core xMin] &&
  [$half_b getOrient] eq "R0" && [[$half_b getBBox] xMin] > [[$half_a getBBox] xMax]}]
check "batch buffer" $west_ok "A flush west and mirrored, B east of it facing west"
set channel 0.0
if {[llength $north] == 4 && [llength $south] == 4} {
  set north_bottom [tcl::mathfunc::min {*}[lmap box $north {$box yMin}]]
  set south_top [tcl::mathfunc::max {*}[lmap box $south {$box yMax}]]
  set channel [um [expr {$north_bottom - $south_top}]]
} else {
  set bank_rows_ok 0
}
check "bank rows" [expr {$bank_rows_ok && $channel >= 15.0}] \
  [format "banks 0 to 3 north and 4 to 7 south in MY and R0 pairs, channel %.1f um (15 um or more)" $channel]

# Keep-outs
# Rows are cut within the 2 um halo of every macro, so that no standard cell
# can be legalized there, and each pin edge needs its partial blockage. The
# global placer ignores rows, so the halo is judged by the rows themselves.
set halo [expr {round(2.0 * $dbu) - 1}]
set crowded 0
set macro_boxes [lmap inst $macros {$inst getBBox}]
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach macro_box $macro_boxes {
    if {[$box xMax] > [$macro_box xMin] - $halo && [$box xMin] < [$macro_box xMax] + $halo &&
        [$box yMax] > [$macro_box yMin] - $halo && [$box yMin] < [$macro_box yMax] + $halo} {
      incr crowded
    }
  }
}
check "macro halo" [expr {$crowded == 0}] "$crowded rows within 2 um of a macro"
set unguarded 0
foreach inst $macros {
  set box [$inst getBBox]
  set pin_x [expr {[$inst getOrient] eq "R0" ? [$box xMin] - 1 : [$box xMax] + 1}]
  set guarded 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {[$blockage getMaxDensity] < 100.0 && [$area xMin] <= $pin_x && [$area xMax] >= $pin_x &&
        [$area yMin] <= [$box yMin] && [$area yMax] >= [$box yMax]} {
      set guarded 1
    }
  }
  if {!$guarded} {
    incr unguarded
  }
}
check "pin edge blockages" [expr {$unguarded == 0}] "$unguarded macro pin edges without a partial blockage"

# Pins by interface
set a_y0 [[$half_a getBBox] yMin]
set a_y1 [[$half_a getBBox] yMax]
set span [expr {[$core dx] / 12.0}]
set wrong {}
set clock_y ""
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set bpin [lindex [$bterm getBPins] 0]
  if {$bpin eq "" || [$bpin getPlacementStatus] eq "NONE"} {
    lappend wrong "$name is not placed"
    continue
  }
  set box [lindex [$bpin getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box xMin] == [$die xMin]} {
    set side west
  } elseif {[$box xMax] == [$die xMax]} {
    set side east
  } elseif {[$box yMin] == [$die yMin]} {
    set side south
  } elseif {[$box yMax] == [$die yMax]} {
    set side north
  } else {
    set side inside
  }
  if {[regexp {^(clk_|rst_|scan_|test_mode|cmd_|cpl_|axi_)} $name]} {
    set want_side west
    set want_layers [expr {$y > $a_y0 && $y < $a_y1 ? "M6" : "M4"}]
    if {$name eq "clk_core"} {
      set clock_y $y
    }
  } elseif {[regexp {^apb_} $name]} {
    set want_side east
    set want_layers M4
  } elseif {[regexp {^tlb([ns])_(\w+)\[(\d+)\]$} $name -> edge field bit]} {
    set want_side [expr {$edge eq "n" ? "north" : "south"}]
    set want_layers {M5 M7}
    switch $field {
      inv_data { set client [expr {$bit / 80}] }
      ack_epoch { set client [expr {$bit / 7}] }
      default { set client $bit }
    }
    set x0 [expr {[$core xMin] + $client * $span}]
    if {$x < $x0 || $x > $x0 + $span} {
      lappend wrong "$name lies outside client $client's span"
    }
  } else {
    lappend wrong "$name belongs to no interface"
    continue
  }
  if {$side ne $want_side || $layer ni $want_layers} {
    lappend wrong "$name is on the $side edge on $layer, not $want_side on $want_layers"
  }
}
check "pins" [expr {[llength $wrong] == 0}] \
  [expr {[llength $wrong] ? "[llength $wrong] misplaced, first: [lindex $wrong 0]" : "every port on its interface's edge and layer, clients in order"}]
set middle [expr {([$die yMin] + [$die yMax]) / 2.0}]
check "core clock pin" [expr {$clock_y ne "" && abs($clock_y - $middle) <= $dbu}] \
  [expr {$clock_y eq "" ? "clk_core not found" : [format "clk_core %.2f um from the middle of the west edge" [um [expr {abs($clock_y - $middle)}]]]}]

# Layers
set max_layer [$block getMaxRoutingLayer]
set top_signal [[$tech findRoutingLayer $max_layer] getName]
check "signal layers" [expr {$top_signal eq "M7"}] "signal routing up to $top_signal (M7)"
set supply_layers {}
set supply_pins {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        dict set supply_layers [[$box getTechLayer] getName] 1
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict set supply_pins [[$box getTechLayer] getName] 1
      }
    }
  }
}
set grid_layers [lsort [dict keys $supply_layers]]
check "power layers" [expr {"M8" in $grid_layers && "M9" in $grid_layers && [dict keys $supply_pins] eq "M9"}] \
  "grid on $grid_layers, supply pins on [dict keys $supply_pins]"

# Scan
# Every flop must be a scan flop with SE on scan_en, through buffers only,
# except the two flops of each reset synchronizer.
set scan_net [[$block findBTerm scan_en] getNet]
set plain {}
set scan_flops 0
set synchronizers 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^DFFASRHQN} $master_name]} {
    incr synchronizers
    continue
  }
  if {[regexp {^DFF} $master_name]} {
    lappend plain "[$inst getName] is $master_name"
    continue
  }
  if {![regexp {^SDF} $master_name]} {
    continue
  }
  incr scan_flops
  set net [[$inst findITerm SE] getNet]
  for {set depth 0} {$depth < 20 && $net ne "NULL" && $net ne $scan_net} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set net NULL
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {$net ne $scan_net} {
    lappend plain "[$inst getName] has SE off scan_en"
  }
}
check "scan flops" [expr {[llength $plain] == 0 && $scan_flops > 0}] \
  [expr {[llength $plain] ? "[llength $plain] flops, first: [lindex $plain 0]" : "$scan_flops scan flops with SE on scan_en"}]
check "reset synchronizers" [expr {$synchronizers == 4}] "$synchronizers flops without scan (4, two per reset synchronizer)"

# Port queues behind their pins
# A queue counts as in its band when most of its cells lie within 23 um of
# its edge and within its twelfth of the width, with 2 um at the sides.
set depth [expr {round(23.0 * $dbu)}]
set reach [expr {round(2.0 * $dbu)}]
set queue_cells {}
set queue_inside {}
foreach inst [$block getInsts] {
  if {![regexp {^u_broadcaster[^/]*queue[^/]*/} [$inst getName] path]} {
    continue
  }
  set client [lindex [regexp -all -inline {\d+} $path] end]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set x0 [expr {[$core xMin] + ($client % 12) * $span}]
  set in_y [expr {$client < 12 ? $y >= [$core yMax] - $depth : $y < [$core yMin] + $depth}]
  dict incr queue_cells $client
  if {$in_y && $x >= $x0 - $reach && $x < $x0 + $span + $reach} {
    dict incr queue_inside $client
  }
}
set banded 0
dict for {client cells} $queue_cells {
  set inside [expr {[dict exists $queue_inside $client] ? [dict get $queue_inside $client] : 0}]
  if {$inside >= 0.6 * $cells} {
    incr banded
  }
}
check "queue bands" [expr {$banded == 24 && [dict size $queue_cells] == 24}] \
  "$banded of 24 port queues with 60% of their cells in their bands ([dict size $queue_cells] found)"

if {$failures > 0} {
  puts "check_floorplan: $failures check(s) failed"
  exit 1
}
puts "check_floorplan: all checks passed"

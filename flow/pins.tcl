# PTU pin placement

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_width [expr {([$core xMax] - [$core xMin]) / double($dbu)}]

# Return the free tracks of a layer between two edge coordinates (um).
# Tracks that a supply strap on the same layer would cut are left out.
proc free_tracks {layer_name low high} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set tracks [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
  set clearance [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
  set straps {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] ne $layer} {
          continue
        }
        if {$horizontal} {
          lappend straps [list [expr {[$box yMin] - $clearance}] [expr {[$box yMax] + $clearance}]]
        } else {
          lappend straps [list [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}]]
        }
      }
    }
  }
  set free {}
  foreach track $tracks {
    if {$track < $low * $dbu || $track > $high * $dbu} {
      continue
    }
    set blocked 0
    foreach strap $straps {
      if {$track > [lindex $strap 0] && $track < [lindex $strap 1]} {
        set blocked 1
        break
      }
    }
    if {!$blocked} {
      lappend free $track
    }
  }
  return $free
}

# Spread pins evenly over the free tracks of one edge segment, at least two
# tracks apart, in list order from the low coordinate to the high one.
proc place_pin_row {pins layer_name edge low high} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set tracks [free_tracks $layer_name $low $high]
  set count [llength $pins]
  set step [expr {[llength $tracks] / double($count)}]
  if {$step < 2.0} {
    fail [format "%d pins need %d free %s tracks between %.1f and %.1f um, found %d" \
      $count [expr {2 * $count}] $layer_name $low $high [llength $tracks]]
  }
  set thickness [expr {[$layer getWidth] / double($dbu)}]
  set length 0.5
  for {set i 0} {$i < $count} {incr i} {
    set name [lindex $pins $i]
    if {[$block findBTerm $name] eq "NULL"} {
      fail "no port $name"
    }
    set track [expr {[lindex $tracks [expr {int(($i + 0.5) * $step)}]] / double($dbu)}]
    switch $edge {
      west  { set location [list 0 $track]; set size [list $length $thickness] }
      east  { set location [list [expr {[$die xMax] / double($dbu)}] $track]; set size [list $length $thickness] }
      south { set location [list $track 0]; set size [list $thickness $length] }
      north { set location [list $track [expr {[$die yMax] / double($dbu)}]]; set size [list $thickness $length] }
    }
    place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size \
      -force_to_die_boundary -placed_status
  }
  puts [format "  %-4s %-5s %4d pins from %6.1f to %6.1f um, pitch %.3f um" $layer_name $edge \
    $count $low $high [expr {($high - $low) / $count}]]
}

proc bus {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# Find batch buffer A's span on the west edge
# M1 to M4 are blocked over the macro, and M6 is the one horizontal layer
# that crosses it, so pins in front of it go on M6 and the rest on M4.
set half_a {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128" && [$inst getOrient] eq "MY"} {
    set half_a $inst
  }
}
if {$half_a eq ""} {
  fail "batch buffer A not found"
}
set a_y0 [expr {[[$half_a getBBox] yMin] / double($dbu)}]
set a_y1 [expr {[[$half_a getBBox] yMax] / double($dbu)}]
set middle [expr {$die_height / 2.0}]

# Place the west pins
puts "west pins"
place_pin_row [concat cmd_valid cmd_ready [bus cmd_data 128]] M4 west [expr {$a_y1 + 1.0}] [expr {$die_height - 1.0}]
place_pin_row [concat cpl_valid cpl_ready [bus cpl_data 32]] M4 west 1.0 [expr {$a_y0 - 1.0}]
place_pin_row {clk_core} M6 west [expr {$middle - 0.2}] [expr {$middle + 0.2}]
place_pin_row [concat rst_core_n rst_apb_n clk_apb test_mode scan_en [bus scan_in 16] [bus scan_out 16] \
  axi_awvalid axi_awready [bus axi_awaddr 52] axi_bvalid axi_bready [bus axi_bresp 2] [bus axi_wstrb 32]] \
  M6 west [expr {$middle + 1.0}] [expr {$a_y1 - 1.0}]
place_pin_row [concat axi_wvalid axi_wready [bus axi_wdata 256]] \
  M6 west [expr {$a_y0 + 1.0}] [expr {$middle - 1.0}]

# Place the client pins, each client behind its own port queue
# A client's span is one twelfth of the core width, in client order west to east.
set client_span [expr {$core_width / 12.0}]
foreach {edge prefix} {north tlbn south tlbs} {
  puts "$edge pins"
  for {set client 0} {$client < 12} {incr client} {
    set pins [list "${prefix}_inv_valid\[$client\]"]
    for {set bit 0} {$bit < 80} {incr bit} {
      lappend pins "${prefix}_inv_data\[[expr {80 * $client + $bit}]\]"
    }
    lappend pins "${prefix}_inv_credit\[$client\]" "${prefix}_ack_valid\[$client\]"
    for {set bit 0} {$bit < 7} {incr bit} {
      lappend pins "${prefix}_ack_epoch\[[expr {7 * $client + $bit}]\]"
    }
    set x0 [expr {$core_x0 + $client * $client_span}]
    place_pin_row $pins M5 $edge [expr {$x0 + 0.5}] [expr {$x0 + $client_span - 0.5}]
  }
}

# Place the APB pins
puts "east pins"
place_pin_row [concat apb_psel apb_penable apb_pwrite [bus apb_paddr 12] [bus apb_pwdata 32] \
  [bus apb_prdata 32] apb_pready apb_pslverr] M4 east [expr {$middle - 20.0}] [expr {$middle + 20.0}]

# Check that every port is placed
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set placed 0
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] ne "NONE"} {
      set placed 1
    }
  }
  if {!$placed} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  fail "[llength $unplaced] ports have no place, first [lindex $unplaced 0]"
}
puts "pins: [llength [$block getBTerms]] ports placed"

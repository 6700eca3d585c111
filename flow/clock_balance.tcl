# PTU clock branch balancing

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc nearest_inst {insts x y} {
  set best ""
  set best_distance inf
  foreach inst $insts {
    lassign [inst_centre $inst] inst_x inst_y
    set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

# Find the leaf buffers between the clk_core port and its flops
# A leaf drives flops, and no clock gate lies between it and the port.
proc register_leaf_buffers {} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set flops 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "CLK" && [is_flop [$iterm getInst]]} {
        incr flops
      }
    }
    if {$flops == 0} {
      continue
    }
    set up [[$inst findITerm A] getNet]
    set root ""
    for {set depth 0} {$depth < 32 && $up ne "NULL"} {incr depth} {
      if {[llength [$up getBTerms]] > 0} {
        set root [[lindex [$up getBTerms] 0] getName]
        break
      }
      set driver [net_driver $up]
      if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set up [[[$driver getInst] findITerm A] getNet]
    }
    if {$root eq "clk_core"} {
      lappend leaves $inst
    }
  }
  return $leaves
}

# Collect the flop clock pins below a net, through clock buffers
proc flop_clock_pins {net} {
  set pins {}
  if {$net eq "NULL"} {
    return $pins
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_flop $inst]} {
      lappend pins $iterm
    } elseif {[string match BUF* [[$inst getMaster] getName]]} {
      lappend pins {*}[flop_clock_pins [[$inst findITerm Y] getNet]]
    }
  }
  return $pins
}

# Map flop clock pins from the database to the timer
proc map_clock_pins {} {
  set ::sta_clock_pins {}
  foreach pin [sta::all_registers -clock_pins] {
    dict set ::sta_clock_pins [sta::sta_to_db_pin $pin] $pin
  }
}

proc mean_arrival {iterms} {
  set sum 0.0
  foreach iterm $iterms {
    set pin [dict get $::sta_clock_pins $iterm]
    set sum [expr {$sum + ([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
  }
  return [expr {$sum / [llength $iterms]}]
}

# Delay early clock gates toward the register tree
# The builder clocks the gated branches 20 to 40 ps ahead of the ungated
# flops. Each round puts one more BUFx4 ahead of every gate whose flops
# arrive more than half a buffer early, and times the tree again.
proc balance_gated_branches {rounds} {
  set block [ord::get_db_block]
  set ungated {}
  set gates {}
  foreach leaf [register_leaf_buffers] {
    foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
      if {[[$iterm getMTerm] getName] eq "CLK" && [is_flop [$iterm getInst]]} {
        lappend ungated $iterm
      }
    }
  }
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set sinks [flop_clock_pins [[$inst findITerm GCLK] getNet]]
      if {[llength $sinks] > 0} {
        lappend gates [list $inst $sinks]
      }
    }
  }
  map_clock_pins
  set target [mean_arrival $ungated]
  puts [format "balance: %d ungated flops at %.1f ps, %d clock gates" [llength $ungated] $target [llength $gates]]

  set added 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set moved 0
    foreach gate $gates {
      lassign $gate inst sinks
      set arrival [mean_arrival $sinks]
      if {$arrival > $target - 8.0} {
        continue
      }
      set clock_pin [$inst findITerm CLK]
      set name "clkbuf_balance_$added"
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] $name]
      lassign [inst_centre $inst] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set net [odb::dbNet_create $block "${name}_net"]
      $net setSigType CLOCK
      [$buffer findITerm A] connect [$clock_pin getNet]
      $clock_pin disconnect
      $clock_pin connect $net
      [$buffer findITerm Y] connect $net
      incr added
      incr moved
    }
    estimate_parasitics -placement
    puts "balance: round $round delayed $moved clock gates"
    if {$moved == 0} {
      break
    }
  }

  set early 0
  foreach gate $gates {
    lassign $gate inst sinks
    if {[mean_arrival $sinks] < $target - 8.0} {
      incr early
    }
  }
  puts "balance: $added buffers added, $early clock gates still early"
}

# Split slow branch nets
# A branch net that spans tens of microns reaches its leaf buffers with a
# slow edge however large its driver is, because the wire's own RC
# dominates. The sinks of such a net are split in two along its longer side,
# and the far half gets a copy of the driver at the middle of its sinks, fed
# from the driver's own input. A further buffer level would have delayed
# those branches by 20 ps against the rest of the tree.
proc split_slow_tree_nets {limit_ps} {
  set block [ord::get_db_block]
  if {![info exists ::split_count]} {
    set ::split_count 0
  }
  set nets {}
  foreach pin [get_pins -of_objects [get_cells clkbuf*] -filter "direction == input"] {
    if {[get_property $pin slew_max] > $limit_ps} {
      set net [[sta::sta_to_db_pin $pin] getNet]
      dict set nets [$net getName] $net
    }
  }
  set split 0
  dict for {net_name net} $nets {
    set driver [net_driver $net]
    if {$driver eq ""} {
      continue
    }
    set driver_inst [$driver getInst]
    set input_net [[$driver_inst findITerm A] getNet]
    if {![string match BUF* [[$driver_inst getMaster] getName]] || $input_net eq "NULL"} {
      continue
    }
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend sinks [list $iterm {*}[inst_centre [$iterm getInst]]]
      }
    }
    if {[llength $sinks] < 2} {
      continue
    }

    # Keep the half nearer the driver
    set xs [lsort -integer [lmap sink $sinks {lindex $sink 1}]]
    set ys [lsort -integer [lmap sink $sinks {lindex $sink 2}]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
    set sorted [lsort -integer -index $axis $sinks]
    set half [expr {[llength $sorted] / 2}]
    set low [lrange $sorted 0 [expr {$half - 1}]]
    set high [lrange $sorted $half end]
    set driver_position [lindex [inst_centre $driver_inst] [expr {$axis - 1}]]
    set far [expr {abs([lindex $low 0 $axis] - $driver_position) > abs([lindex $high end $axis] - $driver_position) ? $low : $high}]

    set sum_x 0
    set sum_y 0
    foreach sink $far {
      incr sum_x [lindex $sink 1]
      incr sum_y [lindex $sink 2]
    }
    set name "clkbuf_split_$::split_count"
    incr ::split_count
    set copy [odb::dbInst_create $block [$driver_inst getMaster] $name]
    $copy setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
    $copy setPlacementStatus PLACED
    set copy_net [odb::dbNet_create $block "${name}_net"]
    $copy_net setSigType CLOCK
    foreach sink $far {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $copy_net
    }
    [$copy findITerm A] connect $input_net
    [$copy findITerm Y] connect $copy_net
    incr split
  }
  estimate_parasitics -placement
  return $split
}

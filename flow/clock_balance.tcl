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

# Buffer a clock port beside its pin
# The builder puts the root buffer at the middle of its sinks, so the port's
# external driver sees the whole wire to the die centre. The buffer takes
# that wire instead and feeds every load that the port fed.
proc buffer_clock_port {port_name} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port_name] getNet]
  set core [$block getCoreArea]
  set box [[$block findBTerm $port_name] getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + 1000), [$core xMax] - 3000)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + 1000), [$core yMax] - 1000)}]

  set name "clkbuf_port_$port_name"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_R] $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set buffered_net [odb::dbNet_create $block "clknet_port_$port_name"]
  $buffered_net setSigType CLOCK
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $buffered_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered_net
  estimate_parasitics -placement
  puts [format "port buffer: %s at %.1f, %.1f um" $name [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

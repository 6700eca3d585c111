# PTU ECO procedures

# Swap threshold flavours
# The RVT, LVT and SLVT views of a cell differ in their implant layers
# alone, so a swap leaves every pin and route where it is and needs no
# routing. Clock tree and hold cells keep their flavour, and so do the
# flops, whose scan paths are not timed in every session. A cell is swapped
# only while its output keeps the given slack of the other check.
proc flavour_twin {master_name flavour} {
  return [regsub {_ASAP7_75t_(R|L|SL)$} $master_name "_ASAP7_75t_$flavour"]
}

proc swap_candidates {path_ends flavour guard_property guard_ps} {
  # Path ends die at the next timing query, so their pins are taken first.
  set pins {}
  foreach path_end $path_ends {
    lappend pins {*}[[$path_end path] pins]
  }
  set candidates {}
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "" || $iterm eq "NULL" || ![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set name [$inst getName]
    set master_name [[$inst getMaster] getName]
    if {[string match clkbuf* $name] || [string match hold_fix* $name] || [[$inst getMaster] isBlock]
        || [string match ICG* $master_name] || [string match TIE* $master_name]
        || [string match SDF* $master_name]} {
      continue
    }
    set twin [flavour_twin $master_name $flavour]
    if {$twin eq $master_name || [[ord::get_db] findMaster $twin] eq "NULL"} {
      continue
    }
    if {[get_property $pin $guard_property] < $guard_ps} {
      continue
    }
    dict set candidates $name $twin
  }
  return $candidates
}

proc swap_rounds {check flavour guard_property guard_ps rounds {target_ps 0.0}} {
  set total 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set path_ends [find_timing_paths -path_delay $check -group_path_count 5000 \
      -endpoint_path_count 1 -slack_max $target_ps]
    if {[llength $path_ends] == 0} {
      break
    }
    set candidates [swap_candidates $path_ends $flavour $guard_property $guard_ps]
    dict for {name twin} $candidates {
      replace_cell $name $twin
    }
    incr total [dict size $candidates]
    puts [format "eco: %s round %d, %d failing endpoints, %d cells to %s, setup WNS %.1f ps, hold WNS %.1f ps" \
      $check $round [llength $path_ends] [dict size $candidates] $flavour \
      [sta::worst_slack -max] [sta::worst_slack -min]]
    if {[dict size $candidates] == 0} {
      break
    }
  }
  return $total
}

# Take out a buffer and join its nets again
proc eco_remove_buffer {inst} {
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm Y] getNet]
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input_net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
}

# Give back setup that new hold cells took
# The hold repair sizes its chains from fixed delays and leaves the buffer
# in front of an SRAM pin out of its setup guard, so a chain can cost a
# setup path more than its slack. Each setup path under the margin gets
# swaps to SLVT first. Each endpoint still under it then loses the cells
# from the given list that lie on its path, and its hold miss is left for
# the report. The margin covers the wiring of the split nets, which the
# session times without parasitics: an SRAM write-data path read +4.2 ps
# here and -4.8 ps with the SPEF read onto the edited netlist. Returns the
# number of cells taken out.
proc eco_back_out_hold {new_cells margin_ps} {
  set block [ord::get_db_block]
  set new {}
  foreach name $new_cells {
    dict set new $name 1
  }
  swap_rounds max SL slack_min 15.0 4 $margin_ps
  set removed 0
  for {set round 1} {$round <= 3} {incr round} {
    set names {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count 5000 \
      -endpoint_path_count 1 -slack_max $margin_ps] {
      foreach pin [[$path_end path] pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm ne "" && $iterm ne "NULL" && [dict exists $new [[$iterm getInst] getName]]} {
          dict set names [[$iterm getInst] getName] 1
        }
      }
    }
    if {[dict size $names] == 0} {
      break
    }
    foreach name [dict keys $names] {
      eco_remove_buffer [$block findInst $name]
      dict unset new $name
    }
    incr removed [dict size $names]
    puts [format "eco: setup round %d, %d hold cells taken out, setup WNS %.1f ps, hold WNS %.1f ps" \
      $round [dict size $names] [sta::worst_slack -max] [sta::worst_slack -min]]
  }
  return $removed
}

# Record the instances before the edits
# Filler cells are left out, since they are placed again after every ECO.
proc is_filler {master} {
  return [expr {[$master getType] eq "CORE_SPACER" || [string match FILLER* [$master getName]]}]
}

proc eco_snapshot {{block ""}} {
  if {$block eq ""} {
    set block [ord::get_db_block]
  }
  set snapshot {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[is_filler $master]} {
      continue
    }
    dict set snapshot [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $snapshot
}

# Sort the changed instances
# Each instance counts once, in the first of: added, resized, swapped
# (threshold flavour only), moved. Removed instances are listed apart.
proc eco_changes {snapshot {block ""}} {
  if {$block eq ""} {
    set block [ord::get_db_block]
  }
  set changes {added {} resized {} swapped {} moved {} removed {}}
  set seen {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[is_filler $master]} {
      continue
    }
    set name [$inst getName]
    dict set seen $name 1
    if {![dict exists $snapshot $name]} {
      dict lappend changes added $name
      continue
    }
    lassign [dict get $snapshot $name] old_master x y orient
    set master_name [$master getName]
    set base_old [regsub {_ASAP7_75t_(R|L|SL)$} $old_master ""]
    set base_new [regsub {_ASAP7_75t_(R|L|SL)$} $master_name ""]
    if {$base_old ne $base_new} {
      dict lappend changes resized $name
    } elseif {$old_master ne $master_name} {
      dict lappend changes swapped $name
    } elseif {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
      dict lappend changes moved $name
    }
  }
  foreach name [dict keys $snapshot] {
    if {![dict exists $seen $name]} {
      dict lappend changes removed $name
    }
  }
  return $changes
}

# Print the touched count against the start
proc eco_report_changes {label snapshot changes} {
  set touched 0
  foreach kind {added resized swapped moved} {
    incr touched [llength [dict get $changes $kind]]
  }
  set share [expr {100.0 * $touched / [dict size $snapshot]}]
  puts [format "%s: %d of %d instances touched (%.2f%%): %d added, %d resized, %d swapped, %d moved, %d removed" \
    $label $touched [dict size $snapshot] $share \
    [llength [dict get $changes added]] [llength [dict get $changes resized]] \
    [llength [dict get $changes swapped]] [llength [dict get $changes moved]] \
    [llength [dict get $changes removed]]]
  return $share
}

# Find the next free index of a cell name
proc eco_next_index {prefix} {
  set next 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp "^${prefix}(\[0-9\]+)\$" [$inst getName] -> index] && $index >= $next} {
      set next [expr {$index + 1}]
    }
  }
  return $next
}

# Legalize the new and resized cells alone
# Every other placed cell is LOCKED around detailed_placement and PLACED
# again after it, so only the edited cells can move. A flavour swap keeps
# the footprint, so a swapped cell stays locked. New cells join the fence
# they sit in unless join_fences is 0, in which case the legalizer puts
# them just outside it. Returns the start cells that the legalizer moved.
proc eco_legalize {snapshot {join_fences 1}} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $snapshot $name] || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    set old_master [lindex [dict get $snapshot $name] 0]
    if {[regsub {_ASAP7_75t_(R|L|SL)$} $old_master ""] ne [regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] ""]} {
      continue
    }
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  puts "eco legalize: [llength $locked] cells locked"
  if {$join_fences} {
    legalize
  } else {
    detailed_placement
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set moved {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $snapshot $name]
        && [lrange [dict get $snapshot $name] 1 2] ne [$inst getLocation]} {
      lappend moved $name
    }
  }
  puts "eco legalize: [llength $moved] start cells moved"
  return $moved
}

# Collect the nets whose pins were added, resized or moved
proc eco_touched_nets {changes} {
  set block [ord::get_db_block]
  set nets {}
  foreach kind {added resized moved} {
    foreach name [dict get $changes $kind] {
      foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
          continue
        }
        dict set nets [$net getName] $net
      }
    }
  }
  return [dict values $nets]
}

# Remove the wiring of the given nets
proc eco_destroy_wires {nets} {
  set destroyed 0
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  return $destroyed
}

# Route the unrouted nets on the routed design
# The router also works on any violation left in the start database. A pin
# without an access point on a net that the ECO did not touch stops the
# router (DRT-1231), so that net's wiring is removed too and the router runs
# again, at most three times. ECO_ROUTE_END_ITER bounds the router's passes
# for a trial.
proc eco_detail_route {report_dir} {
  set_routing_layers -signal M2-M7 -clock M4-M7
  set options [list -output_drc $report_dir/eco_route_drc.rpt -drc_report_iter_step 1 -verbose 1]
  if {[info exists ::env(ECO_ROUTE_END_ITER)] && $::env(ECO_ROUTE_END_ITER) ne ""} {
    lappend options -droute_end_iter $::env(ECO_ROUTE_END_ITER)
  }
  set block [ord::get_db_block]
  for {set attempt 1} {$attempt <= 3} {incr attempt} {
    set started [clock seconds]
    set failed [catch {tee -variable route_log [list detailed_route {*}$options]} message]
    puts "eco route: attempt $attempt took [expr {[clock seconds] - $started}] s"
    if {!$failed} {
      break
    }
    set stuck {}
    foreach {line pin} [regexp -all -inline {Pin (\S+) does not have access point} $route_log] {
      set slash [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} {
        continue
      }
      set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lappend stuck [$iterm getNet]
      }
    }
    if {[llength $stuck] == 0} {
      fail "eco route: $message"
    }
    puts "eco route: DRT-1231 on [llength $stuck] pins, their nets unrouted and routed again"
    eco_destroy_wires $stuck
  }
  if {$failed} {
    fail "eco route: the router stopped three times"
  }

  # Repair antennas left by the router
  for {set round 1} {$round <= 3} {incr round} {
    set violations [check_antennas -report_file $report_dir/eco_antenna_$round.rpt]
    puts "eco antenna round $round: $violations nets over the ratio"
    if {$violations == 0} {
      break
    }
    repair_antennas -iterations 5 -ratio_margin 20
    detailed_route {*}$options
  }
}

# Route the touched nets globally
# Incremental global routing starts after every edit, with the global route
# stage's layers and adjustments. Started before the edits, it took the
# wires off every net of a threshold-swapped cell at its end (52 nets for 24
# swaps on Route 005), and those nets then cost a detailed route of the
# whole design. Each touched net is marked for the global router by taking
# one pin off and back on, and loses its wires. Returns the number of nets
# whose wires were removed.
proc eco_global_route {nets report_file} {
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_global_routing_layer_adjustment M2 0.60
  set_global_routing_layer_adjustment M3 0.55
  set_global_routing_layer_adjustment M4 0.40
  set_global_routing_layer_adjustment M5-M7 0.10
  set_macro_extension 2
  global_route -start_incremental
  foreach net $nets {
    set iterm [lindex [$net getITerms] 0]
    if {$iterm ne ""} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  set destroyed [eco_destroy_wires $nets]
  global_route -end_incremental -congestion_report_file $report_file
  return $destroyed
}

# Repair transition on data nets
# A driver of a data net over the limit first takes the next faster
# threshold flavour (RVT to LVT, LVT to SLVT), which keeps its footprint and
# wiring, so the net needs no routing. A driver still over the limit in a
# later round gets the next drive strength of its own cell and flavour. A
# flop, an SRAM, a cell at its largest size or a cell in a fence keeps its
# size and gets a BUFx4 behind it, which takes over the net. Pins of the
# clock network are left to the tree, and clock tree and hold cells keep
# their flavour. The new nets carry no parasitics until they are routed, so
# callers aim below the limit.
proc drive_strength {master_name} {
  if {![regexp {^(.+?)x(\d+)(p\d+)?(f?)_ASAP7_75t_(R|L|SL)$} $master_name -> family whole fraction fast flavour]} {
    return ""
  }
  set strength [expr {$whole + ($fraction eq "" ? 0.0 : "0.[string range $fraction 1 end]") + ($fast eq "" ? 0.0 : 0.01)}]
  return [list "${family}_$flavour" $strength]
}

proc strength_table {} {
  set table {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      set name [$master getName]
      if {[string match *x1p* $name] || [string match *xp* $name]} {
        continue
      }
      set entry [drive_strength $name]
      if {$entry ne ""} {
        dict lappend table [lindex $entry 0] [list [lindex $entry 1] $name]
      }
    }
  }
  return $table
}

proc next_size {table master_name} {
  set entry [drive_strength $master_name]
  if {$entry eq "" || ![dict exists $table [lindex $entry 0]]} {
    return ""
  }
  foreach candidate [lsort -real -index 0 [dict get $table [lindex $entry 0]]] {
    if {[lindex $candidate 0] > [lindex $entry 1]} {
      return [lindex $candidate 1]
    }
  }
  return ""
}

proc slew_violators {} {
  with_output_to_variable text {report_check_types -max_slew -violators}
  set pins {}
  foreach {line name} [regexp -all -line -inline {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $text] {
    lappend pins $name
  }
  return $pins
}

proc buffer_driver {iterm} {
  set block [ord::get_db_block]
  set buffer_name "slew_fix_$::slew_fix_count"
  incr ::slew_fix_count
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] $buffer_name]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [$iterm getNet]
  set driver_net [odb::dbNet_create $block "${buffer_name}_net"]
  $iterm disconnect
  $iterm connect $driver_net
  [$buffer findITerm A] connect $driver_net
  [$buffer findITerm Y] connect $net
}

proc repair_slew {rounds} {
  set block [ord::get_db_block]
  set table [strength_table]
  set ::slew_fix_count [eco_next_index slew_fix_]
  for {set round 1} {$round <= $rounds} {incr round} {
    set drivers {}
    foreach name [slew_violators] {
      set pin [get_pins -quiet $name]
      if {$pin eq "" || [sta::is_clock $pin]} {
        continue
      }
      foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        set iterm [sta::sta_to_db_pin $driver]
        if {$iterm ne "" && $iterm ne "NULL"} {
          dict set drivers [[$iterm getInst] getName] $iterm
        }
      }
    }
    if {[dict size $drivers] == 0} {
      break
    }
    set swapped 0
    set resized 0
    set buffered 0
    dict for {name iterm} $drivers {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set flop [expr {[$master isSequential] || [regexp {^(SDF|DFF|DHL|DLL|ICG)} [$master getName]]}]
      set twin ""
      if {[regexp {_ASAP7_75t_(R|L)$} [$master getName] -> flavour]} {
        set twin [flavour_twin [$master getName] [dict get {R L L SL} $flavour]]
      }
      if {![$master isBlock] && !$flop && $twin ne "" && [[ord::get_db] findMaster $twin] ne "NULL"
          && ![string match clkbuf* $name] && ![string match hold_fix* $name]} {
        replace_cell $name $twin
        incr swapped
        continue
      }

      set bigger [next_size $table [$master getName]]
      if {![$master isBlock] && !$flop && $bigger ne "" && [$inst getGroup] eq "NULL"} {
        replace_cell $name $bigger
        incr resized
        continue
      }

      buffer_driver $iterm
      incr buffered
    }
    puts [format "slew repair: round %d, %d drivers, %d swapped, %d resized, %d buffered, setup WNS %.1f ps, hold WNS %.1f ps" \
      $round [dict size $drivers] $swapped $resized $buffered [sta::worst_slack -max] [sta::worst_slack -min]]
  }
}

# Legalize the new and resized cells, putting back what moved
# A resized cell that finds no room in place is moved by the legalizer. It
# gets its old size and place back, and a BUFx4 behind it instead. The new
# cells are then legalized again, which moves fewer resized cells each round
# (383, 162, 54, 22 and 9 in the trial).
proc legalize_with_reverts {snapshot} {
  set block [ord::get_db_block]
  for {set round 1} {$round <= 12} {incr round} {
    set moved [eco_legalize $snapshot 0]
    if {[llength $moved] == 0} {
      return
    }
    foreach name $moved {
      lassign [dict get $snapshot $name] master_name x y orient
      replace_cell $name $master_name
      set inst [$block findInst $name]
      $inst setLocation $x $y
      $inst setOrient $orient
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          buffer_driver $iterm
        }
      }
    }
    puts "eco legalize: round $round, [llength $moved] resized cells moved, their old size put back and a buffer added"
  }
  fail "eco legalize: start cells still move after 12 rounds"
}

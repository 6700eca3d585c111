# PTU picture data

set picture_db $::env(PICTURE_DB)
set data_file $::env(PICTURE_DATA)
set kind $::env(PICTURE_KIND)
puts "picture data: reading $picture_db"
read_db $picture_db
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc microns {box} {
  global dbu
  return [format "%.3f %.3f %.3f %.3f" [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
    [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}

# Name the unit that an instance or net path belongs to
# The order matters, since the queues and the epoch table sit inside units
# that are listed further down.
proc unit_of {path} {
  set path [string map {\\ ""} $path]
  foreach {pattern unit} {
    {^u_broadcaster\.client\[} queues
    {^u_broadcaster[./]} broadcaster
    {^u_scoreboard\.u_epoch_table[./]} epoch_table
    {^u_scoreboard[./]} scoreboard
    {^u_intake[./]} intake
    {^u_pte_writer[./]} pte_writer
    {^u_(coalescer|range_list)[./]} coalescer
    {^u_fence_retirer[./]} fence_retirer
    {^u_apb_regs[./]} apb_regs
  } {
    if {[regexp $pattern $path]} {
      return $unit
    }
  }
  return ""
}

set out [open $data_file w]
puts $out "die [microns [$block getDieArea]]"
puts $out "core [microns [$block getCoreArea]]"

# Write the macros
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    puts $out "macro [$inst getName] [[$inst getMaster] getName] [microns [$inst getBBox]]"
  }
}

if {$kind eq "placed"} {
  # Label the cells that keep a unit path
  # Synthesis flattened the netlist, so only flops, the queue modules and
  # some nets keep their unit in the name.
  set cells {}
  set labels {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    set name [$inst getName]
    dict set cells $name [microns [$inst getBBox]]
    set unit [unit_of $name]
    if {$unit ne ""} {
      dict set labels $name $unit
    }
  }
  puts "picture data: [dict size $labels] of [dict size $cells] cells named by unit"

  # Collect the neighbours of every cell over signal nets
  # Nets of more than 32 cells (clocks, resets, scan enable) join cells of
  # every unit, so they are left out. A net that keeps a unit path votes for
  # that unit on each of its cells.
  set neighbours {}
  set net_votes {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net getITermCount] > 32} {
      continue
    }
    set members {}
    foreach iterm [$net getITerms] {
      set name [[$iterm getInst] getName]
      if {[dict exists $cells $name]} {
        lappend members $name
      }
    }
    set unit [unit_of [$net getName]]
    foreach name $members {
      if {$unit ne ""} {
        dict lappend net_votes $name $unit
      }
      foreach other $members {
        if {$other ne $name} {
          dict lappend neighbours $name $other
        }
      }
    }
  }

  # Give each unnamed cell the unit of most of its neighbours
  # Rounds repeat until no cell changes, so that a cone of logic takes the
  # unit of the flops around it.
  for {set round 1} {$round <= 30} {incr round} {
    set found {}
    dict for {name box} $cells {
      if {[dict exists $labels $name]} {
        continue
      }
      set votes {}
      if {[dict exists $net_votes $name]} {
        foreach unit [dict get $net_votes $name] {
          dict incr votes $unit
        }
      }
      if {[dict exists $neighbours $name]} {
        foreach other [dict get $neighbours $name] {
          if {[dict exists $labels $other]} {
            dict incr votes [dict get $labels $other]
          }
        }
      }
      set best ""
      set best_count 0
      dict for {unit count} $votes {
        if {$count > $best_count} {
          set best $unit
          set best_count $count
        }
      }
      if {$best ne ""} {
        dict set found $name $best
      }
    }
    if {[dict size $found] == 0} {
      break
    }
    set labels [dict merge $labels $found]
    puts "picture data: round $round labelled [dict size $found] more cells"
  }

  # Write the cells
  dict for {name box} $cells {
    set unit [expr {[dict exists $labels $name] ? [dict get $labels $name] : "other"}]
    puts $out "cell $unit $box"
  }
  puts "picture data: [expr {[dict size $cells] - [dict size $labels]}] cells left without a unit"
}

if {$kind eq "congestion"} {
  # Write usage and capacity per GCell
  # The global router leaves both in the database for each routing layer.
  # Its usage counts the tracks that blockages and the layer adjustment take
  # as used. Each GCell gets the ratio of M2 to M4 together, of M5 to M7
  # together and of its worst layer.
  set grid [$block getGCellGrid]
  if {$grid eq "NULL"} {
    error "$picture_db has no GCell grid"
  }
  set grid_x [$grid getGridX]
  set grid_y [$grid getGridY]
  set die [$block getDieArea]
  lappend grid_x [$die xMax]
  lappend grid_y [$die yMax]
  set layers {}
  foreach name {M2 M3 M4 M5 M6 M7} {
    lappend layers [[ord::get_db_tech] findLayer $name]
  }
  set total_capacity {}
  set total_usage {}
  set full {}
  for {set i 0} {$i < [llength $grid_x] - 1} {incr i} {
    set x0 [expr {[lindex $grid_x $i] / $dbu}]
    set x1 [expr {[lindex $grid_x $i+1] / $dbu}]
    for {set j 0} {$j < [llength $grid_y] - 1} {incr j} {
      set sums {lower {0 0} upper {0 0}}
      set worst 0.0
      set worst_layer -
      foreach layer $layers {
        set name [$layer getName]
        set capacity [$grid getCapacity $layer $i $j]
        set usage [$grid getUsage $layer $i $j]
        dict incr total_capacity $name [expr {int($capacity)}]
        dict incr total_usage $name [expr {int($usage)}]
        set group [expr {$name in {M2 M3 M4} ? "lower" : "upper"}]
        lassign [dict get $sums $group] group_usage group_capacity
        dict set sums $group [list [expr {$group_usage + $usage}] [expr {$group_capacity + $capacity}]]
        if {$capacity <= 0} {
          continue
        }
        set ratio [expr {$usage / $capacity}]
        if {$ratio >= 0.9} {
          dict incr full $name
        }
        if {$ratio > $worst} {
          set worst $ratio
          set worst_layer $name
        }
      }
      set ratios {}
      foreach group {lower upper} {
        lassign [dict get $sums $group] group_usage group_capacity
        lappend ratios [expr {$group_capacity > 0 ? $group_usage / $group_capacity : 0.0}]
      }
      puts $out [format "gcell %.3f %.3f %.3f %.3f %.4f %.4f %.4f %s" $x0 [expr {[lindex $grid_y $j] / $dbu}] \
        $x1 [expr {[lindex $grid_y $j+1] / $dbu}] {*}$ratios $worst $worst_layer]
    }
  }
  foreach layer $layers {
    set name [$layer getName]
    set over [expr {[dict exists $full $name] ? [dict get $full $name] : 0}]
    puts $out "layer $name [dict get $total_capacity $name] [dict get $total_usage $name] $over"
    puts "picture data: $name usage [dict get $total_usage $name] of [dict get $total_capacity $name], $over GCells at 90% or more"
  }
}

if {$kind eq "touched"} {
  # Load the base revision
  # The kinds come from eco_changes, so that this picture and make eco-count
  # agree on every instance.
  source [file join [file dirname [file normalize [info script]]] eco_common.tcl]
  source [file join [file dirname [file normalize [info script]]] eco_share.tcl]
  if {![info exists ::env(PICTURE_BASE_DB)] || ![file exists $::env(PICTURE_BASE_DB)]} {
    error "PICTURE_BASE_DB is not set or its database is missing"
  }
  puts "picture data: reading base $::env(PICTURE_BASE_DB)"
  set base_db [odb::dbDatabase_create]
  odb::read_db $base_db $::env(PICTURE_BASE_DB)
  set snapshot [eco_snapshot [[$base_db getChip] getBlock]]
  set changes [eco_changes $snapshot $block]
  set base_cells [eco_placed_cells [[$base_db getChip] getBlock]]
  eco_report_share "picture data" $base_cells $changes
  puts $out "base $base_cells"
  puts $out "removed [llength [dict get $changes removed]]"

  # Write the touched cells
  # Added cells are split by the names that the hold and transition repairs
  # give them.
  foreach change {added resized swapped moved} {
    foreach name [dict get $changes $change] {
      set label $change
      if {$change eq "added" && [string match hold_fix_* $name]} {
        set label hold
      } elseif {$change eq "added" && [string match slew_fix_* $name]} {
        set label slew
      }
      puts $out "touched $label [microns [[$block findInst $name] getBBox]]"
    }
  }
}

close $out
puts "picture data: wrote $data_file"

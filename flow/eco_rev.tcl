# PTU ECO revision edits

set base_dir [expr {[info exists ::env(ECO_BASE_DIR)] ? $::env(ECO_BASE_DIR) : "build/pnr"}]
set start_db $base_dir/6_final.odb
source [file join [file dirname [file normalize [info script]]] setup.tcl]
source $flow_dir/eco_common.tcl
source $flow_dir/hold_fix.tcl
set report_dir $pnr_dir/reports
file mkdir $report_dir
set block [ord::get_db_block]
set snapshot [eco_snapshot]

# Read the base revision's parasitics, then the constraints
# The SPEF goes first, as in sign-off, because the port delays count from
# the mean clock arrival that the SDC finds when it is read.
foreach corner $corners {
  read_spef -corner $corner $base_dir/6_final.spef
}
set ::clock_tree_built 1
tee -variable sdc_log [list read_sdc $sdc_file]
require_clean "read_sdc with the tree built" $sdc_log
set_propagated_clock [all_clocks]
proc report_state {label} {
  with_output_to_variable slew_text {report_check_types -max_slew -violators}
  set over [llength [regexp -all -line -inline {VIOLATED} $slew_text]]
  puts [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, %d slew violations" \
    $label [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] $over]
}
report_state "base revision"

# Free the rows and start incremental routing
remove_fillers
eco_start_global_route

# Repair transition on data nets
# A driver of a data net over the limit gets the next drive strength of its
# own cell and flavour. A flop, an SRAM, a cell at its largest size or a
# cell in a port band keeps its size and gets a BUFx4 behind it, which takes
# over the net. The port bands are filled to 80 to 98%, so a cell that grew
# there stopped the legalizer (DPL-0017). Pins of the
# clock network are left to the base revision's tree. The new nets carry no
# parasitics until they are routed, so the repair aims at 85 ps.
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
    set resized 0
    set buffered 0
    dict for {name iterm} $drivers {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set bigger [next_size $table [$master getName]]
      set flop [expr {[$master isSequential] || [regexp {^(SDF|DFF|DHL|DLL|ICG)} [$master getName]]}]
      if {![$master isBlock] && !$flop && $bigger ne "" && [$inst getGroup] eq "NULL"} {
        replace_cell $name $bigger
        incr resized
        continue
      }

      buffer_driver $iterm
      incr buffered
    }
    puts [format "slew repair: round %d, %d drivers, %d resized, %d buffered, setup WNS %.1f ps, hold WNS %.1f ps" \
      $round [dict size $drivers] $resized $buffered [sta::worst_slack -max] [sta::worst_slack -min]]
  }
}

set_max_transition 85 [current_design]
repair_slew 3
set_max_transition 90 [current_design]
report_state "after transition repair"

# Speed up failing setup paths
set faster [swap_rounds max SL slack_min 15.0 8]
report_state "after setup swaps"

# Insert hold cells
# Same repair and margin as the base revision's routed ECO, against the
# doubled hold uncertainty. Case analysis is lifted so that the scan paths
# of shift mode are repaired too.
set ::hold_fix_count [eco_next_index hold_fix_]
unset_case_analysis [get_ports {scan_en test_mode}]
repair_hold_rounds 5.0 3 {}
set_case_analysis 0 [get_ports {scan_en test_mode}]
report_state "after hold repair"

# Give back setup that the hold cells took
set hold_cells [lsearch -all -inline -glob [dict get [eco_changes $snapshot] added] hold_fix_*]
eco_back_out_hold $hold_cells 10.0
report_state "after setup recovery"

# Legalize the new and resized cells alone
# New cells stay out of the full port bands and are placed at their edges.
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
    puts "eco revision: round $round, [llength $moved] resized cells moved, their old size put back and a buffer added"
  }
  fail "eco revision: legalization still moves start cells after 12 rounds"
}
legalize_with_reverts $snapshot

# Repair what the reverts left
# A buffer behind a reverted cell can meet a load that it cannot drive
# within the limit, and its delay lands after the first setup recovery.
set_max_transition 85 [current_design]
repair_slew 2
set_max_transition 90 [current_design]
legalize_with_reverts $snapshot
set hold_cells [lsearch -all -inline -glob [dict get [eco_changes $snapshot] added] hold_fix_*]
eco_back_out_hold $hold_cells 10.0

tee -variable legal_log [list check_placement -verbose]
require_clean "check_placement after the ECO" $legal_log
global_connect
check_supplies
report_state "after legalization"
set changes [eco_changes $snapshot]
set share [eco_report_changes "eco revision touched" $snapshot $changes]
if {$share >= 4.0} {
  fail [format "eco revision: %.2f%% of the instances touched, limit under 4%%" $share]
}

# Route the touched nets globally
set nets [eco_touched_nets $changes]
puts "eco route: [eco_destroy_wires $nets] of [llength $nets] touched nets unrouted"
global_route -end_incremental -congestion_report_file $report_dir/eco_grt_congestion.rpt

report_checks -path_delay max -group_path_count 10 -digits 1 > $report_dir/eco_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $report_dir/eco_hold.rpt
report_check_types -max_slew -violators > $report_dir/eco_slew.rpt
write_db $pnr_dir/7_eco_edit.odb
puts "wrote $pnr_dir/7_eco_edit.odb"

# PTU routed timing ECO

set start_db [file join [expr {[info exists ::env(PNR_DIR)] ? $::env(PNR_DIR) : "build/pnr"}] 7_route.odb]
source [file join [file dirname [file normalize [info script]]] setup.tcl]
set report_dir $pnr_dir/reports
file mkdir $report_dir

# Read the constraints with the tree built
set ::clock_tree_built 1
tee -variable sdc_log [list read_sdc $sdc_file]
require_clean "read_sdc with the tree built" $sdc_log
set_propagated_clock [all_clocks]

# Read the routed parasitics
# ASAP7 has one set of extraction rules, so both corners read the same SPEF.
foreach corner $corners {
  read_spef -corner $corner $pnr_dir/7_route.spef
}

# Swap threshold flavours only
# The RVT, LVT and SLVT views of a cell differ in their implant layers
# alone, so a swap leaves every pin and route where it is and needs no
# routing. Clock tree and hold cells keep their flavour, and so do the
# flops, whose scan paths are not timed in this mode. A cell is swapped only
# while its output keeps the given slack of the other check.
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

proc swap_rounds {check flavour guard_property guard_ps rounds} {
  set total 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set path_ends [find_timing_paths -path_delay $check -group_path_count 5000 \
      -endpoint_path_count 1 -slack_max 0.0]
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

puts [format "routed: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]

# Speed up failing setup paths
set faster [swap_rounds max SL slack_min 15.0 8]

# Slow down failing hold paths
set slower [swap_rounds min R slack_max 30.0 4]

set summary [format "wns_ns=%.3f tns_ns=%.3f hold_ns=%.3f to_slvt=%d to_rvt=%d" \
  [expr {[sta::worst_slack -max] / 1000.0}] [expr {[sta::total_negative_slack -max] / 1000.0}] \
  [expr {[sta::worst_slack -min] / 1000.0}] $faster $slower]
set file [open $report_dir/eco_summary.txt w]
puts $file $summary
close $file
puts "eco: $summary"
report_checks -path_delay max -group_path_count 10 -digits 1 > $report_dir/eco_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $report_dir/eco_hold.rpt

write_db $pnr_dir/7_eco.odb
puts "wrote $pnr_dir/7_eco.odb"

# PTU hold repair by rounds

# Put hold buffers ahead of early endpoints
# repair_timing -hold times the setup of the whole design again after each
# endpoint, which takes hours here. This repair times the design once a
# round: every endpoint under the margin gets a chain of buffers ahead of its
# pin, sized from its hold slack and held within its setup slack, and the
# next round looks again. The cells are named hold_fix_N. Later setup
# repair must run with -skip_buffer_removal, or it takes them out again.
proc repair_hold_rounds {margin rounds update_parasitics} {
  set block [ord::get_db_block]
  set short_master [[ord::get_db] findMaster HB1xp67_ASAP7_75t_R]
  set long_master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]
  set macro_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  if {![info exists ::hold_fix_count]} {
    set ::hold_fix_count 0
  }
  for {set round 1} {$round <= $rounds} {incr round} {
    # Read every slack before the first edit, since a timing query after an
    # edit updates the whole design. Path ends die at the next query, so
    # their pins are taken first.
    set ends {}
    foreach path_end [find_timing_paths -path_delay min -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max $margin] {
      lappend ends [list [$path_end pin] [expr {[$path_end slack] * 1e12}]]
    }
    # Read the setup guard in functional mode
    # With the case analysis lifted, paths that no mode has (1.2 ns of setup
    # miss) held back the chains of 37 endpoints at their input ports, which
    # then failed hold after routing (Global route 004, Sign-off 003). Shift
    # mode runs at 100 MHz, so its scan paths need no guard.
    set_case_analysis 0 [get_ports {scan_en test_mode}]
    set targets {}
    foreach end $ends {
      lassign $end pin hold
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || $iterm eq ""} {
        continue
      }
      set setup [get_property $pin slack_max]
      if {![string is double -strict $setup] || $setup > 1e6} {
        set setup 1e6
      }
      lappend targets [list $iterm $hold $setup]
    }
    unset_case_analysis [get_ports {scan_en test_mode}]

    # Size each chain from the cells' fast-corner delay
    # HB4xp67 adds about 37 ps at FF and 75 ps at SS, HB1xp67 14 and 30.
    set inserted 0
    set blocked 0
    foreach target $targets {
      lassign $target iterm hold setup
      set need [expr {$margin - $hold}]
      set long [expr {int($need / 37.0)}]
      set short 0
      set rest [expr {$need - 37.0 * $long}]
      if {$rest > 14.0} {
        incr long
      } elseif {$rest > 0.0} {
        set short 1
      }
      while {$long + $short > 0 && 75.0 * $long + 30.0 * $short > $setup - $margin} {
        if {$long > 0} {
          incr long -1
        } else {
          set short 0
        }
        set blocked_here 1
      }
      if {[info exists blocked_here]} {
        incr blocked
        unset blocked_here
      }
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [$box xMin]
        set y [$box yMin]
      }
      set chain [concat [lrepeat $long $long_master] [lrepeat $short $short_master]]

      # End a chain at an SRAM pin in a BUFx2, which drives the macro's pin
      # load with a sharp edge where a delay cell would not.
      if {[llength $chain] > 0 && [[[$iterm getInst] getMaster] isBlock]} {
        lappend chain $macro_master
      }
      foreach master $chain {
        set name "hold_fix_$::hold_fix_count"
        incr ::hold_fix_count
        set buffer [odb::dbInst_create $block $master $name]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set net [odb::dbNet_create $block "${name}_net"]
        [$buffer findITerm A] connect [$iterm getNet]
        $iterm disconnect
        $iterm connect $net
        [$buffer findITerm Y] connect $net
        incr inserted
      }
    }
    eval $update_parasitics
    puts [format "hold repair: round %d, %d endpoints under %.0f ps, %d cells, %d held back by setup, hold WNS %.1f ps, setup WNS %.1f ps" \
      $round [llength $ends] $margin $inserted $blocked [sta::worst_slack -min] [sta::worst_slack -max]]
    if {$inserted == 0} {
      break
    }
  }
}

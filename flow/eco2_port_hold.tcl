# Third stepping: hold of the client input ports

# Delay the port side of a gate instead of its endpoint
# A client's credit input reaches its credit register through an AND3 whose
# other inputs carry the synchronized core reset, which arrives 50 to 70 ps
# inside the cycle at the west port queues. The register's capture clock
# runs up to 38 ps behind the ports' reference at FF, so the port path
# misses hold there, and the flow's hold repair, which puts its delay at the
# endpoint, is held back by the reset path's setup. Here the delay goes on
# the gate input that the port drives, where only the port's own setup,
# with its 722 ps input budget, limits it. The stage runs on the tree's
# database before global routing and writes it back.
set pnr_dir [expr {[info exists ::env(PNR_DIR)] ? $::env(PNR_DIR) : "build/pnr_eco2"}]
set start_db $pnr_dir/5_cts.odb
source [file join [file dirname [file normalize [info script]]] setup.tcl]

set ::clock_tree_built 1
tee -variable sdc_log [list read_sdc $sdc_file]
require_clean "read_sdc with the tree built" $sdc_log
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# The margin is the global route stage's hold target, which repairs the rest.
set margin 15.0
set long_master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]
set short_master [[ord::get_db] findMaster HB1xp67_ASAP7_75t_R]

# Trace a pin back through single-input cells to an input port
proc reaches_port {pin} {
  for {set depth 0} {$depth < 4} {incr depth} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      return 0
    }
    if {[llength [get_ports -quiet -of_objects $net]] > 0} {
      return 1
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} {
      return 0
    }
    set inputs [get_pins -quiet -of_objects [get_cells -of_objects $driver] -filter "direction==input"]
    if {[llength $inputs] != 1} {
      return 0
    }
    set pin $inputs
  }
  return 0
}

# Read the endpoints under the margin and their setup in functional mode
set ends {}
foreach path_end [find_timing_paths -path_delay min -group_path_count 100000 \
  -endpoint_path_count 1 -slack_max $margin] {
  lappend ends [list [$path_end pin] [expr {[$path_end slack] * 1e12}]]
}
puts "port hold: [llength $ends] endpoints under $margin ps"
set targets {}
foreach end $ends {
  lassign $end pin hold
  set need [expr {$margin - $hold}]
  set setup [get_property $pin slack_max]
  if {![string is double -strict $setup] || $setup > 1e6} {
    continue
  }

  # Leave endpoints that the flow's own repair can serve
  if {$setup - $margin >= 75.0 * ceil($need / 37.0)} {
    continue
  }
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
  if {[llength $driver] != 1} {
    continue
  }
  foreach input [get_pins -quiet -of_objects [get_cells -of_objects $driver] -filter "direction==input"] {
    if {![reaches_port $input]} {
      continue
    }
    set name [get_full_name $input]
    if {[dict exists $targets $name] && [lindex [dict get $targets $name] 1] >= $need} {
      continue
    }
    set room [get_property $input slack_max]
    if {![string is double -strict $room] || $room > 1e6} {
      set room 1e6
    }
    set room [expr {$room - $margin}]
    dict set targets $name [list $input $need $room [get_full_name $pin] $hold $setup]
  }
}

# Insert a chain ahead of each port-side input
# HB4xp67 adds about 37 ps at FF and 75 ps at SS, HB1xp67 14 and 30.
set block [ord::get_db_block]
set index 0
foreach inst [$block getInsts] {
  if {[regexp {^port_hold_([0-9]+)$} [$inst getName] -> number] && $number >= $index} {
    set index [expr {$number + 1}]
  }
}
set inserted 0
dict for {name target} $targets {
  lassign $target input need room endpoint hold setup
  set long [expr {int(ceil($need / 37.0))}]
  while {$long > 0 && 75.0 * $long > $room} {
    incr long -1
  }
  set short [expr {$long == 0 && 30.0 <= $room ? int(ceil($need / 14.0)) : 0}]
  while {$short > 0 && 30.0 * $short > $room} {
    incr short -1
  }
  set iterm [sta::sta_to_db_pin $input]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [$box xMin]
    set y [$box yMin]
  }
  set chain [concat [lrepeat $long $long_master] [lrepeat $short $short_master]]
  foreach master $chain {
    set cell_name "port_hold_$index"
    incr index
    set buffer [odb::dbInst_create $block $master $cell_name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block "${cell_name}_net"]
    [$buffer findITerm A] connect [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    [$buffer findITerm Y] connect $net
    incr inserted
  }
  puts [format "port hold: %s hold %.1f ps, setup %.1f ps, %d cells ahead of %s (%.1f ps of setup room)" \
    $endpoint $hold $setup [llength $chain] $name $room]
}
puts "port hold: $inserted cells on [dict size $targets] port-side inputs"

# Legalize and check
legalize
tee -variable legal_log {check_placement -verbose}
require_clean "check_placement after the port hold cells" $legal_log
global_connect
estimate_parasitics -placement
puts [format "port hold: hold WNS %.1f ps, setup WNS %.1f ps" [sta::worst_slack -min] [sta::worst_slack -max]]
check_supplies
write_db $pnr_dir/5_cts.odb
puts "wrote $pnr_dir/5_cts.odb"

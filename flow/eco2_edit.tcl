# PTU third stepping: ERR_FENCE edit

set base_dir [expr {[info exists ::env(ECO_BASE_DIR)] ? $::env(ECO_BASE_DIR) : "build/pnr_eco"}]
set start_db $base_dir/6_final.odb
source [file join [file dirname [file normalize [info script]]] setup.tcl]
source $flow_dir/eco_common.tcl
source $flow_dir/eco_share.tcl
set report_dir $pnr_dir/reports
file mkdir $report_dir
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set snapshot [eco_snapshot]
set base_cells [eco_placed_cells $block]

# Read the second stepping's parasitics, then the constraints
foreach corner $corners {
  read_spef -corner $corner $base_dir/6_final.spef
}
set ::clock_tree_built 1
tee -variable sdc_log [list read_sdc $sdc_file]
require_clean "read_sdc with the tree built" $sdc_log
set_propagated_clock [all_clocks]
puts [format "second stepping: setup WNS %.1f ps, hold WNS %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]

# Free the rows
remove_fillers

# Find cells and nets by name
# Database names escape the brackets of a bus bit.
proc bit {name index} {
  return "$name\\\[$index\\\]"
}

proc inst {name} {
  set found [[ord::get_db_block] findInst $name]
  if {$found eq "NULL"} {
    fail "eco2: no instance $name"
  }
  return $found
}

proc pin_net {name pin} {
  set net [[[inst $name] findITerm $pin] getNet]
  if {$net eq "NULL"} {
    fail "eco2: $name/$pin has no net"
  }
  return $net
}

proc place_of {name} {
  return [[inst $name] getLocation]
}

proc port_buffer_net {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set loads [lsearch -all -inline -not [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : ""}}] {}]
  if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    fail "eco2: port $port does not feed one input buffer"
  }
  return [[[[lindex $loads 0] getInst] findITerm Y] getNet]
}

# Create nets, cells, and gates with their output nets
# A gate's output net is named after the gate with _net added. The new
# logic is LVT, since the path from cpl_ready and the read path across the
# die both start late or run long, and the flops keep the RVT of the
# existing flops.
set new_cells {}
set created_nets {}
proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    fail "eco2: cannot create net $name"
  }
  dict set ::created_nets $name $net
  return $net
}

proc add_cell {master_name name location connections} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    fail "eco2: no master $master_name"
  }
  set cell [odb::dbInst_create [ord::get_db_block] $master $name]
  if {$cell eq "NULL"} {
    fail "eco2: cannot create $name"
  }
  $cell setLocation {*}$location
  $cell setPlacementStatus PLACED
  dict for {pin net} $connections {
    [$cell findITerm $pin] connect $net
  }
  lappend ::new_cells $name
  return $cell
}

proc gate {master_name name location connections} {
  set cell [add_cell $master_name $name $location $connections]
  set net [new_net ${name}_net]
  [$cell findITerm Y] connect $net
  return $net
}

# Take a copy of a repeated signal near a point
# A signal that buffers and inverters spread over the die is tapped at the
# copy of the wanted polarity whose nearest load is closest to the point, so
# the new load adds no long wire to the tree. Polarity 1 is the root's, 0
# its inverse. Without such a copy, the closest copy of the other polarity
# gets an inverter of its own.
proc copy_near {root polarity location name} {
  lassign $location target_x target_y
  set best {}
  set seen {}
  set queue [list [list $root 1]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item net parity
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      lassign [$load getLocation] x y
      set distance [expr {abs($x - $target_x) + abs($y - $target_y)}]
      dict lappend best $parity [list $distance $net]
      set master_name [[$load getMaster] getName]
      if {[regexp {^(BUF|HB)} $master_name]} {
        lappend queue [list [[$load findITerm Y] getNet] $parity]
      } elseif {[regexp {^INV} $master_name]} {
        lappend queue [list [[$load findITerm Y] getNet] [expr {1 - $parity}]]
      }
    }
  }
  if {[dict exists $best $polarity]} {
    return [lindex [lsort -integer -index 0 [dict get $best $polarity]] 0 1]
  }
  set other [lindex [lsort -integer -index 0 [dict get $best [expr {1 - $polarity}]]] 0 1]
  return [gate INVx1_ASAP7_75t_L $name $location [list A $other]]
}

# Find the reset that a domain's logic uses
# Each ptu_reset_sync ends in gates that select the reset port in test mode
# and the synchronizer otherwise, and their output is the root of the
# domain's reset tree. In the second stepping these are an OA21 whose output
# is high in reset for the core, and a NOR2 and an AO21 whose output is low
# in reset for the APB domain, where synthesis also drew an AOI21 of the
# other polarity beside the AO21. A database with other gates there was
# not built by this flow, so the edit stops.
proc reset_root {sync master_names} {
  set net [pin_net $sync.released_reg QN]
  foreach master_name $master_names {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] eq $master_name} {
        lappend loads [$iterm getInst]
      }
    }
    if {[llength $loads] != 1} {
      fail "eco2: the reset of $sync does not pass one $master_name"
    }
    set net [[[lindex $loads 0] findITerm Y] getNet]
  }
  return $net
}

# Insert a new flop into a scan chain
# The new flops go ahead of an existing flop of the same clock. The chain
# list gains their names at the same place.
proc stitch_before {flops successor} {
  set successor_in [[inst $successor] findITerm SI]
  set chain_net [$successor_in getNet]
  $successor_in disconnect
  foreach name $flops {
    [[inst $name] findITerm SI] connect $chain_net
    set chain_net [pin_net $name QN]
  }
  $successor_in connect $chain_net
  lappend ::stitched [list $successor $flops]
}

# Decode the access in the core domain
# These cells stand beside the crossing's core-side state on the east edge.
# An access to 0x01C is carried out in the edge at which the core state is
# idle, the reset has settled and the synchronized request is high, as for
# every other register.
set east [place_of [bit u_apb_regs.core_state 0]_reg]
set address_n {}
for {set index 0} {$index < 12} {incr index} {
  lappend address_n [pin_net [bit u_apb_regs.hold_addr $index]_reg QN]
}
set state_n [list [pin_net [bit u_apb_regs.core_state 0]_reg QN] [pin_net [bit u_apb_regs.core_state 1]_reg QN]]
set settle_n [lmap index {0 1 2} {pin_net [bit u_apb_regs.settle_count $index]_reg QN}]
set request_n [pin_net u_apb_regs.u_request_sync.q_reg QN]
set write_n [pin_net u_apb_regs.hold_write_reg QN]

set word_low [gate AND5x1_ASAP7_75t_L eco2_word_low $east [list \
  A [lindex $address_n 0] B [lindex $address_n 1] C [lindex $address_n 5] D [lindex $address_n 6] E [lindex $address_n 7]]]
set word_high [gate AND5x1_ASAP7_75t_L eco2_word_high $east [list \
  A [lindex $address_n 8] B [lindex $address_n 9] C [lindex $address_n 10] D [lindex $address_n 11] E [lindex $state_n 0]]]
set word_ones [gate NOR3x1_ASAP7_75t_L eco2_word_ones $east [list \
  A [lindex $address_n 2] B [lindex $address_n 3] C [lindex $address_n 4]]]
set settled [gate NOR3x1_ASAP7_75t_L eco2_settled $east [list \
  A [lindex $settle_n 0] B [lindex $settle_n 1] C [lindex $settle_n 2]]]
set state_high [gate INVx1_ASAP7_75t_L eco2_state_high $east [list A [lindex $state_n 1]]]
set request [gate NOR2x1_ASAP7_75t_L eco2_request $east [list A $request_n B $state_high]]
set access [gate AND5x1_ASAP7_75t_L eco2_fence_access $east [list \
  A $word_low B $word_high C $word_ones D $settled E $request]]
set access_n [gate INVx1_ASAP7_75t_L eco2_fence_access_n $east [list A $access]]
set read_n [gate NAND2x1_ASAP7_75t_L eco2_fence_read_n $east [list A $access B $write_n]]

# Hold bit 31 of the write data in the APB domain
# The held copy is taken with the rest of the held access, on the same
# start condition, and needs the port's first buffer.
set apb [place_of u_apb_regs.hold_write_reg]
set apb_reset_n [copy_near [reset_root u_rst_apb_sync {NOR2x1_ASAP7_75t_R AO21x2_ASAP7_75t_R}] 1 $apb eco2_apb_reset_n]
set select [copy_near [port_buffer_net apb_psel] 1 $apb eco2_psel]
set enable [copy_near [port_buffer_net apb_penable] 1 $apb eco2_penable]
set start_part [gate AND5x1_ASAP7_75t_L eco2_start_part $apb [list \
  A $apb_reset_n B $select C $enable D [pin_net u_apb_regs.request_reg QN] E [pin_net u_apb_regs.apb_pready_reg QN]]]
set start_n [gate NAND2x1_ASAP7_75t_L eco2_start_n $apb [list A $start_part B [pin_net u_apb_regs.u_acknowledge_sync.q_reg QN]]]
set start [gate INVx1_ASAP7_75t_L eco2_start $apb [list A $start_n]]
set pwdata_port [[$block findBTerm "apb_pwdata\[31\]"] getNet]
set pwdata [gate BUFx2_ASAP7_75t_L eco2_input_pwdata_31 [[inst input770] getLocation] [list A $pwdata_port]]
set pwdata_n [gate INVx1_ASAP7_75t_L eco2_pwdata_31_n $apb [list A $pwdata]]
set hold_clear_d [new_net eco2_hold_fence_clear_mux_net]
add_cell SDFHx2_ASAP7_75t_R u_apb_regs.hold_fence_clear_reg $apb [list \
  CLK [pin_net u_apb_regs.hold_write_reg CLK] SE [pin_net u_apb_regs.hold_write_reg SE] D $hold_clear_d]
set hold_clear_n [new_net u_apb_regs.hold_fence_clear_n]
[[inst u_apb_regs.hold_fence_clear_reg] findITerm QN] connect $hold_clear_n
add_cell AOI22x1_ASAP7_75t_L eco2_hold_fence_clear_mux $apb [list \
  A1 $start A2 $pwdata_n B1 $start_n B2 $hold_clear_n Y $hold_clear_d]

# Clear VALID on a write of bit 31
set clear [gate NOR3x1_ASAP7_75t_L eco2_fence_clear $east [list A $access_n B $write_n C $hold_clear_n]]

# Capture the first failed fence beside the completion register
# An error completion is taken when cpl_valid, cpl_ready and the write-error
# bit are high. The capture wins over a clear in the same edge. The fields
# hold their value through an AOI22 that also undoes the inversion of the
# completion register's QN.
set middle [place_of u_fence_retirer.cpl_valid_reg]
set valid_n [new_net u_apb_regs.err_fence_valid_n]
set ready_n [copy_near [port_buffer_net cpl_ready] 0 $middle eco2_cpl_ready_n]
set taken [gate NOR3x1_ASAP7_75t_L eco2_error_taken $middle [list \
  A [pin_net u_fence_retirer.cpl_valid_reg QN] B $ready_n C [pin_net [bit u_fence_retirer.cpl_data 29]_reg QN]]]
set capture_raw [gate OA21x2_ASAP7_75t_L eco2_capture_raw $middle [list A1 $valid_n A2 $clear B $taken]]
set capture [gate BUFx6f_ASAP7_75t_L eco2_capture $middle [list A $capture_raw]]
set capture_n [gate INVx5_ASAP7_75t_L eco2_capture_n $middle [list A $capture_raw]]
set keep [gate NOR2x1_ASAP7_75t_L eco2_keep $middle [list A $valid_n B $clear]]
set core_reset_n [copy_near [reset_root u_rst_core_sync OA21x2_ASAP7_75t_R] 0 $middle eco2_core_reset_n]
set valid_d [gate OA21x2_ASAP7_75t_L eco2_valid_next $middle [list A1 $capture_raw A2 $keep B $core_reset_n]]
add_cell SDFHx2_ASAP7_75t_R u_apb_regs.err_fence_valid_reg $middle [list \
  CLK [pin_net u_fence_retirer.cpl_valid_reg CLK] SE [pin_net u_fence_retirer.cpl_valid_reg SE] D $valid_d QN $valid_n]

set field_flops {}
for {set index 0} {$index < 28} {incr index} {
  set source [bit u_fence_retirer.cpl_data $index]_reg
  set here [place_of $source]
  set flop [bit u_apb_regs.err_fence $index]_reg
  set field_d [new_net eco2_fence_mux_${index}_net]
  add_cell SDFHx1_ASAP7_75t_R $flop $here [list CLK [pin_net $source CLK] SE [pin_net $source SE] D $field_d]
  set field_n [new_net u_apb_regs.err_fence_n_$index]
  [[inst $flop] findITerm QN] connect $field_n
  add_cell AOI22x1_ASAP7_75t_L eco2_fence_mux_$index $here [list \
    A1 $capture A2 [pin_net $source QN] B1 $capture_n B2 $field_n Y $field_d]
  lappend field_flops $flop
}

# Merge the register into the read data
# The old read data of 0x01C is zero, because the address was unmapped, so
# each field bit is ORed into the response register's D pin, and the
# error response is masked for the access. The read select drives 28 gates,
# which an OR2x2 did at 158 ps on the placement estimate, so it is an OR2x6.
set present_n [gate OR2x6_ASAP7_75t_L eco2_read_valid_n $east [list A $read_n B $valid_n]]
set present [gate NOR2x1_ASAP7_75t_L eco2_read_valid $east [list A $read_n B $valid_n]]
proc merge_into {register term name} {
  set d_pin [[inst $register] findITerm D]
  set old [$d_pin getNet]
  $d_pin disconnect
  set merged [gate OR2x2_ASAP7_75t_L $name [place_of $register] [list A $old B $term]]
  $d_pin connect $merged
}
for {set index 0} {$index < 28} {incr index} {
  set register [bit u_apb_regs.response_data $index]_reg
  set term [gate NOR2x1_ASAP7_75t_L eco2_read_term_$index [place_of $register] [list \
    A $present_n B [pin_net [bit u_apb_regs.err_fence $index]_reg QN]]]
  merge_into $register $term eco2_read_merge_$index
}
merge_into [bit u_apb_regs.response_data 31]_reg $present eco2_read_merge_31
set error_pin [[inst u_apb_regs.response_error_reg] findITerm D]
set error_old [$error_pin getNet]
$error_pin disconnect
$error_pin connect [gate AND2x2_ASAP7_75t_L eco2_read_error [place_of u_apb_regs.response_error_reg] [list \
  A $error_old B $access_n]]

# Stitch the new flops into the nearest chains
set stitched {}
stitch_before [list u_apb_regs.err_fence_valid_reg {*}$field_flops] u_fence_retirer.cpl_valid_reg
stitch_before [list u_apb_regs.hold_fence_clear_reg] u_apb_regs.hold_write_reg

# Legalize the new cells alone
global_connect
legalize_with_reverts $snapshot
set changes [eco_changes $snapshot]
eco_report_share "eco2 edit" $base_cells $changes
puts "eco2 edit: [llength $new_cells] cells in the edit list"

# Report the new paths at SS on placement parasitics
# The routed repair reads the extraction later. Here the estimate only
# sizes the repeaters of the nets that the edit created.
proc report_new_paths {file} {
  set flops [get_cells -quiet {u_apb_regs.err_fence* u_apb_regs.hold_fence_clear_reg}]
  set ends [get_cells -quiet {u_apb_regs.response_data* u_apb_regs.response_error_reg u_apb_regs.err_fence*}]
  report_checks -path_delay max -from $flops -group_path_count 5 -digits 1 -fields {slew cap fanout} > $file
  report_checks -path_delay max -to $ends -group_path_count 5 -digits 1 -fields {slew cap fanout} >> $file
  report_checks -path_delay max -through [get_nets eco2_error_taken_net] -group_path_count 3 -digits 1 -fields {slew cap fanout} >> $file
  report_checks -path_delay min -from $flops -group_path_count 5 -digits 1 >> $file
  report_checks -path_delay min -to $ends -group_path_count 5 -digits 1 >> $file
}
estimate_parasitics -placement
report_new_paths $report_dir/eco2_paths_placed.rpt

# Repeat the nets that cross the die
# A new net with a load more than 30 um from its driver whose loads see
# more than 60 ps at SS on the placement estimate gets a BUFx4 halfway
# between its driver and its far loads, which take the buffer's output, and
# the next round looks again. Loads within 20 um of the driver stay on the
# driver. The 60 ps leave room for the 1.42 times higher slew that
# extraction gave on routed nets against this estimate. Short nets are left
# to the routed repair, which reads the extraction against 90 ps.
proc net_reach {net} {
  set reach 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    return 0
  }
  lassign [$driver getLocation] driver_x driver_y
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    set reach [expr {max($reach, abs($x - $driver_x) + abs($y - $driver_y))}]
  }
  return [expr {$reach / double($::dbu)}]
}
set_max_transition 60 [current_design]
set repeated 0
for {set round 1} {$round <= 6} {incr round} {
  set over {}
  foreach name [slew_violators] {
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [sta::is_clock $pin]} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "" || $iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net_name [[$iterm getNet] getName]
    if {[dict exists $created_nets $net_name] && [net_reach [$iterm getNet]] > 30.0} {
      dict set over $net_name [$iterm getNet]
    }
  }
  if {[dict size $over] == 0} {
    break
  }
  dict for {name net} $over {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set far {}
    foreach iterm [$net getITerms] {
      lassign [[$iterm getInst] getLocation] x y
      if {[$iterm isInputSignal] && abs($x - $driver_x) + abs($y - $driver_y) > 20 * $::dbu} {
        lappend far $iterm
      }
    }
    if {[llength $far] == 0} {
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend far $iterm
        }
      }
    }
    set far_x [expr {round([tcl::mathop::+ {*}[lmap iterm $far {lindex [[$iterm getInst] getLocation] 0}]] / double([llength $far]))}]
    set far_y [expr {round([tcl::mathop::+ {*}[lmap iterm $far {lindex [[$iterm getInst] getLocation] 1}]] / double([llength $far]))}]
    set buffer_name eco2_repeater_$repeated
    incr repeated
    set output [gate BUFx4_ASAP7_75t_L $buffer_name [list [expr {($driver_x + $far_x) / 2}] [expr {($driver_y + $far_y) / 2}]] [list A $net]]
    foreach iterm $far {
      $iterm disconnect
      $iterm connect $output
    }
  }
  legalize_with_reverts $snapshot
  estimate_parasitics -placement
  puts "eco2 repeaters: round $round, [dict size $over] nets over 60 ps, $repeated repeaters in all"
}
set_max_transition 90 [current_design]
report_new_paths $report_dir/eco2_paths_repeated.rpt
puts "eco2 estimate: setup WNS [format %.1f [sta::worst_slack -max]] ps on placement parasitics"

# Write the chain list
# The base list stands for the second stepping, whose chains are the first
# stepping's.
set chain_source [expr {[info exists ::env(ECO2_CHAINS_IN)] ? $::env(ECO2_CHAINS_IN) : "build/pnr/scan_chains.txt"}]
set chain_target [expr {[info exists ::env(ECO2_CHAINS_OUT)] ? $::env(ECO2_CHAINS_OUT) : "$pnr_dir/scan_chains.txt"}]
set input [open $chain_source]
set lines [split [string trim [read $input]] "\n"]
close $input
set output [open $chain_target w]
foreach line $lines {
  set fields [split $line " "]
  set names [lrange $fields 3 end]
  foreach entry $stitched {
    lassign $entry successor flops
    set position [lsearch -exact $names $successor]
    if {$position >= 0} {
      set names [linsert $names $position {*}$flops]
    }
  }
  puts $output [join [list [lindex $fields 0] [lindex $fields 1] [llength $names] {*}$names] " "]
  puts "eco2 chains: chain [lindex $fields 0] of [lindex $fields 1], [llength $names] flops"
}
close $output

# Check the placement and the supplies
tee -variable legal_log [list check_placement -verbose]
require_clean "check_placement after the ECO" $legal_log
global_connect
check_supplies
set changes [eco_changes $snapshot]
set share [eco_report_share "eco2 touched" $base_cells $changes]
if {$share >= 4.0} {
  fail [format "eco2: %.2f%% of the placed cells touched, limit under 4%%" $share]
}

# Route the touched nets globally
set nets [eco_touched_nets $changes]
set destroyed [eco_global_route $nets $report_dir/eco_grt_congestion.rpt]
puts "eco2 route: $destroyed of [llength $nets] touched nets unrouted"

# Give the new port net guides
# The incremental global route leaves a net without guides when its pins
# share or neighbour a global-routing cell, and the detailed route stage
# adds guides to such nets only when they reach no port. The new input
# buffer of apb_pwdata[31] stands beside its pin, so its port net gets
# guides here: M1 over the buffer's cell, and M2 up to the pin's layer over
# the cells of both pins.
proc cell_box {grid_x grid_y die x y} {
  set box {}
  foreach grid [list $grid_x $grid_y] coord [list $x $y] limit [list [$die xMax] [$die yMax]] {
    set low [lindex $grid 0]
    set high $limit
    foreach line $grid {
      if {$line <= $coord} {
        set low $line
      } else {
        set high $line
        break
      }
    }
    lappend box $low $high
  }
  return [list [lindex $box 0] [lindex $box 2] [lindex $box 1] [lindex $box 3]]
}
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set die [$block getDieArea]
set tech [ord::get_db_tech]
foreach net [$block getNets] {
  if {[llength [$net getBTerms]] == 0 || [llength [$net getGuides]] > 0 || [$net getWire] ne "NULL"
      || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] == 0} {
    continue
  }
  set boxes {}
  set top_layer 2
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach shape [$pin getBoxes] {
        set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
        set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
        lappend boxes [cell_box $grid_x $grid_y $die $x $y]
        set top_layer [expr {max($top_layer, [[$shape getTechLayer] getRoutingLevel])}]
      }
    }
  }
  set cell_boxes {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    set box [cell_box $grid_x $grid_y $die $x $y]
    lappend boxes $box
    lappend cell_boxes $box
  }
  set x_low [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
  set y_low [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
  set x_high [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
  set y_high [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
  set layer [$tech findRoutingLayer 1]
  foreach box $cell_boxes {
    odb::dbGuide_create $net $layer $layer [odb::new_Rect {*}$box] 0
  }
  for {set level 2} {$level <= $top_layer} {incr level} {
    set layer [$tech findRoutingLayer $level]
    odb::dbGuide_create $net $layer $layer [odb::new_Rect $x_low $y_low $x_high $y_high] 0
  }
  puts "eco2 route: guides on M1 to [[$tech findRoutingLayer $top_layer] getName] added to port net [$net getName]"
}

write_db $pnr_dir/7_eco_edit.odb
puts "wrote $pnr_dir/7_eco_edit.odb"

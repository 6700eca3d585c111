# PTU third stepping: split wide nets

set from_dir $::env(ECO2_SPLIT_FROM)
set start_db $from_dir/7_eco_edit.odb
source [file join [file dirname [file normalize [info script]]] setup.tcl]
source $flow_dir/eco_common.tcl
set report_dir $pnr_dir/reports
file mkdir $report_dir
set block [ord::get_db_block]
set snapshot [eco_snapshot]

# Read the extraction of the route before the repair
# The repair resized drivers and kept their nets, so these nets keep their
# extracted wires here.
foreach corner $corners {
  read_spef -corner $corner $from_dir/7_route.spef
}
set ::clock_tree_built 1
tee -variable sdc_log [list read_sdc $sdc_file]
require_clean "read_sdc with the tree built" $sdc_log
set_propagated_clock [all_clocks]

# Split each wide net still over the limit
# A driver of more than eight loads whose pins stay over 90 ps after the
# repair's resizing (the capture select of the third stepping, 28 AOI22
# pins over about 25 um, at 95 ps behind a BUFx5) gets a copy of itself
# with the same input. The loads are sorted by x, and the copy takes the
# eastern half and stands at its centroid.
set nets {}
foreach name [slew_violators] {
  set pin [get_pins -quiet $name]
  if {$pin eq "" || [sta::is_clock $pin]} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "" || $iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    continue
  }
  dict set nets [[$iterm getNet] getName] [$iterm getNet]
}
set split 0
set split_nets {}
dict for {name net} $nets {
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads [list [lindex [[$iterm getInst] getLocation] 0] $iterm]
    }
  }
  if {$driver eq "" || [llength $loads] <= 8} {
    puts "eco2 split: $name left to the repair, [llength $loads] loads"
    continue
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  set input_pins [lsearch -all -inline -not [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : ""}}] {}]
  set copy_name [$inst getName]_split
  set copy [odb::dbInst_create $block $master $copy_name]
  foreach iterm $input_pins {
    [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
  }
  set output [odb::dbNet_create $block ${copy_name}_net]
  [$copy findITerm [[$driver getMTerm] getName]] connect $output
  set sorted [lsort -integer -index 0 $loads]
  set half [lrange $sorted [expr {[llength $sorted] / 2}] end]
  set sum_x 0
  set sum_y 0
  foreach entry $half {
    set iterm [lindex $entry 1]
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
    $iterm disconnect
    $iterm connect $output
  }
  $copy setLocation [expr {$sum_x / [llength $half]}] [expr {$sum_y / [llength $half]}]
  $copy setPlacementStatus PLACED
  incr split
  lappend split_nets $net
  puts "eco2 split: $name from [$inst getName] ([$master getName]), [llength $half] of [llength $loads] loads to $copy_name"
}

# Legalize and route the split nets globally
global_connect
legalize_with_reverts $snapshot
tee -variable legal_log [list check_placement -verbose]
require_clean "check_placement after the split" $legal_log
check_supplies
set changes [eco_changes $snapshot]
eco_report_changes "eco2 split" $snapshot $changes
# The split net lost half its loads, so it is routed again too.
set touched [concat [eco_touched_nets $changes] $split_nets]
set destroyed [eco_global_route $touched $report_dir/eco_grt_congestion.rpt]
puts "eco2 split: $split nets split, $destroyed of [llength $touched] touched nets unrouted"

write_db $pnr_dir/7_eco_edit.odb
puts "wrote $pnr_dir/7_eco_edit.odb"

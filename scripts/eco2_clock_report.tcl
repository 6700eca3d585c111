# Third stepping clock leaves

# Load the final layout at one corner
set project_dir [file dirname [file dirname [file normalize [info script]]]]
foreach name {ECO2_REPORT_DB ECO2_REPORT_SPEF} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "FAIL: $name is not set or its file is missing"
    exit 1
  }
}
set corners [expr {[info exists ::env(ECO2_REPORT_CORNER)] ? $::env(ECO2_REPORT_CORNER) : "ss"}]
set start_db $::env(ECO2_REPORT_DB)
source [file join $project_dir flow setup.tcl]
read_spef $::env(ECO2_REPORT_SPEF)
set ::clock_tree_built 1
tee -variable sdc_log [list read_sdc $sdc_file]
require_clean "read_sdc with the tree built" $sdc_log
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Take the limit
# ECO2_CLOCK_LIMIT_PS can tighten it, to show that the check fails, but never
# loosen it.
set limit 90.0
if {[info exists ::env(ECO2_CLOCK_LIMIT_PS)] && $::env(ECO2_CLOCK_LIMIT_PS) ne ""} {
  if {![string is double -strict $::env(ECO2_CLOCK_LIMIT_PS)] || $::env(ECO2_CLOCK_LIMIT_PS) > $limit} {
    puts "FAIL: ECO2_CLOCK_LIMIT_PS may only tighten the limit of $limit ps"
    exit 1
  }
  set limit $::env(ECO2_CLOCK_LIMIT_PS)
}
set failures 0

# Pair each new flop with the flop whose leaf it shares
# The capture flops sit beside the completion register and take its
# leaves, and the held write bit takes the leaf of the held write flag.
set pairs {}
for {set index 0} {$index < 28} {incr index} {
  lappend pairs [list "u_apb_regs.err_fence\\\[$index\\\]_reg" "u_fence_retirer.cpl_data\\\[$index\\\]_reg"]
}
lappend pairs {u_apb_regs.err_fence_valid_reg u_fence_retirer.cpl_valid_reg}
lappend pairs {u_apb_regs.hold_fence_clear_reg u_apb_regs.hold_write_reg}

# Read each leaf's slew and each new flop's skew to its neighbour
proc clock_arrival {name} {
  return [get_property [get_pins $name/CLK] arrival_max_rise]
}
set leaves {}
set worst_skew 0.0
foreach pair $pairs {
  lassign $pair flop neighbour
  set inst [$block findInst $flop]
  if {$inst eq "NULL"} {
    puts "FAIL: $flop is missing"
    incr failures
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  dict lappend leaves [$net getName] $flop
  set skew [expr {[clock_arrival $flop] - [clock_arrival $neighbour]}]
  set worst_skew [expr {max($worst_skew, abs($skew))}]
  puts [format "eco2 clock: %s on %s, %.1f ps against %s" $flop [$net getName] $skew $neighbour]
}
dict for {leaf flops} $leaves {
  set worst 0.0
  set sinks 0
  foreach pin [get_pins -of_objects [get_nets $leaf]] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set slew [get_property $pin slew_max_rise]
    set slew [expr {max($slew, [get_property $pin slew_max_fall])}]
    set worst [expr {max($worst, $slew)}]
    incr sinks
  }
  set verdict [expr {$worst <= $limit ? "pass" : "FAIL"}]
  if {$worst > $limit} {
    incr failures
  }
  puts [format "eco2 leaf: %s, %d sinks (%d new), worst pin slew %.1f ps at %s, %s" \
    $leaf $sinks [llength $flops] $worst $corners $verdict]
}
puts [format "eco2 clock: %d leaves gained sinks, worst skew of a new flop to its neighbour %.1f ps" \
  [dict size $leaves] $worst_skew]
if {$failures > 0} {
  puts "eco2 clock report: $failures check(s) failed"
  exit 1
}
puts "eco2 clock report: every leaf within $limit ps"

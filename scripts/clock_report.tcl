# Clock arrival at port registers

# Keep the printed lines for the caller
set clock_lines {}
proc clock_line {text} {
  lappend ::clock_lines $text
  puts $text
}

# Collect the register clock pins
puts "clock report: reading register clock pins"
set macro_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      lappend macro_masters [$master getName]
    }
  }
}
set flop_pins {}
set macro_pins {}
foreach pin [sta::all_registers -clock_pins] {
  if {[get_property [$pin instance] ref_name] in $macro_masters} {
    lappend macro_pins $pin
  } else {
    lappend flop_pins $pin
  }
}
if {[llength $flop_pins] == 0 || [llength $macro_pins] == 0} {
  fail "clock report: [llength $flop_pins] flop and [llength $macro_pins] macro clock pins found"
}

# Find the registers on port paths
# The clock ports and the case-analysis constants start no data path.
puts "clock report: tracing port paths"
set quiet_ports [get_ports {clk_core clk_apb scan_en test_mode}]
set data_inputs {}
foreach port [all_inputs] {
  if {[lsearch -exact $quiet_ports $port] < 0} {
    lappend data_inputs $port
  }
}
set port_cells {}
foreach cell [get_fanout -from $data_inputs -flat -endpoints_only -only_cells] {
  dict set port_cells [get_full_name $cell] 1
}
foreach cell [get_fanin -to [all_outputs] -flat -startpoints_only -only_cells] {
  dict set port_cells [get_full_name $cell] 1
}

# Measure arrival and slew by clock
# Arrival is taken midway between the early and late rise, as the port budgets
# take it, at the one corner loaded.
proc pin_arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  return [expr {($early + $late) / 2.0}]
}

proc pin_clock {pin} {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    fail "clock report: [get_full_name $pin] has [llength $clocks] clocks"
  }
  return [get_full_name [lindex $clocks 0]]
}

set arrivals {}
set slews {}
foreach pin $flop_pins {
  set clock [pin_clock $pin]
  set arrival [pin_arrival $pin]
  set slew [get_property $pin slew_max_rise]
  dict lappend slews $clock $slew
  dict lappend arrivals [list $clock all] $arrival
  if {[dict exists $port_cells [get_full_name [$pin instance]]]} {
    dict lappend arrivals [list $clock port] $arrival
  }
}
set macro_lines {}
foreach pin $macro_pins {
  set clock [pin_clock $pin]
  set arrival [pin_arrival $pin]
  set slew [get_property $pin slew_max_rise]
  dict lappend arrivals [list $clock macro] $arrival
  dict lappend slews $clock $slew
  lappend macro_lines [format "%-8s macro pin %s: arrival %.1f ps, slew %.1f ps" $clock [get_full_name $pin] $arrival $slew]
}

# Print the spread around the mean
# Spread is the larger distance of the earliest or latest pin from the mean.
clock_line [format "%-8s %-6s %6s %8s %8s %8s %8s" clock group pins mean_ps min_ps max_ps spread_ps]
foreach clock {clk_core clk_apb} {
  foreach group {all port macro} {
    if {![dict exists $arrivals [list $clock $group]]} {
      continue
    }
    set values [dict get $arrivals [list $clock $group]]
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set spread [expr {max($high - $mean, $mean - $low)}]
    clock_line [format "%-8s %-6s %6d %8.1f %8.1f %8.1f %8.1f" $clock $group [llength $values] $mean $low $high $spread]
  }
}

# Print the worst clock-pin slew
foreach clock [dict keys $slews] {
  set values [dict get $slews $clock]
  set over 0
  foreach value $values {
    if {$value > 60.0} {
      incr over
    }
  }
  clock_line [format "%-8s clock pin slew: max %.1f ps, %d of %d pins over 60 ps" \
    $clock [tcl::mathfunc::max {*}$values] $over [llength $values]]
}

# Print the worst slew on the tree
# Every pin on a clock net counts, tree cell inputs included, because the
# long branch wires are slowest there and not at the flops.
set tree_slews {}
foreach db_net [sta::find_all_clk_nets] {
  foreach pin [get_pins -quiet -of_objects [sta::find_net [$db_net getName]]] {
    if {![sta::is_clock $pin]} {
      continue
    }
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    foreach clock [get_property $pin clocks] {
      dict lappend tree_slews [get_full_name $clock] [list $slew [get_full_name $pin]]
    }
  }
}
foreach clock [lsort [dict keys $tree_slews]] {
  set entries [lsort -real -decreasing -index 0 [dict get $tree_slews $clock]]
  set over_80 0
  set over_90 0
  foreach entry $entries {
    if {[lindex $entry 0] > 80.0} {
      incr over_80
    }
    if {[lindex $entry 0] > 90.0} {
      incr over_90
    }
  }
  clock_line [format "%-8s tree pin slew: max %.1f ps at %s, %d over 80 ps, %d over 90 ps, of %d pins" \
    $clock {*}[lindex $entries 0] $over_80 $over_90 [llength $entries]]
}

# Print each macro clock pin
foreach line [lsort $macro_lines] {
  clock_line $line
}

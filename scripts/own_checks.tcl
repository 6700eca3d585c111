# PTU own layout checks

set project_dir [file dirname [file dirname [file normalize [info script]]]]

# Read the session settings
foreach name {OWN_CHECK_CORNER OWN_CHECK_MODE} {
  if {![info exists ::env($name)]} {
    puts "FAIL: $name is not set"
    exit 1
  }
}
set corner $::env(OWN_CHECK_CORNER)
set mode $::env(OWN_CHECK_MODE)
if {$corner ni {ss tt ff} || $mode ni {func shift}} {
  puts "FAIL: corner $corner or mode $mode is not one of ss, tt, ff and func, shift"
  exit 1
}
set session ${corner}_$mode
set check_dir [expr {[info exists ::env(OWN_CHECK_DIR)] ? $::env(OWN_CHECK_DIR) : "build/checks"}]
set check_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/pnr/6_final.odb"}]
set parasitics [expr {[info exists ::env(OWN_CHECK_PARASITICS)] ? $::env(OWN_CHECK_PARASITICS) : "spef"}]
puts "own checks $session: database $check_db, parasitics $parasitics"

# Find the inputs before the long load
if {![file exists $check_db]} {
  puts "FAIL: $check_db is missing"
  exit 1
}
switch $parasitics {
  spef {
    set spef_file [file rootname $check_db].spef
    if {![file exists $spef_file]} {
      puts "FAIL: $spef_file is missing"
      exit 1
    }
    set parasitics_note "extracted, $spef_file"
  }
  placement {
    set parasitics_note "placement estimate (OWN_CHECK_PARASITICS=placement), not for sign-off"
  }
  default {
    puts "FAIL: OWN_CHECK_PARASITICS is $parasitics, not spef or placement"
    exit 1
  }
}

# Keep the session's files apart
# The typical and fast corners write renamed Liberty copies into PNR_DIR, so each session
# gets a folder of its own and never touches the flow's.
set ::env(PNR_DIR) [file join $check_dir $session]
set ::env(PNR_SDC) [file join $project_dir constraints ptu_$mode.sdc]
set revision [expr {[info exists ::env(OWN_CHECK_REVISION)] ? $::env(OWN_CHECK_REVISION) : "ptu"}]
if {$revision ni {ptu ptu_eco ptu_eco2}} {
  puts "FAIL: OWN_CHECK_REVISION is $revision, not ptu, ptu_eco or ptu_eco2"
  exit 1
}
puts "own checks $session: revision $revision"

# Hold the scan enable at the scan flops alone in shift mode
# The kit's ICG view passes no rising edge with SE held at 1, so the shift
# session reads a run-time copy of the shift SDC that sets the case on the
# flops' SE pins and leaves the clock gates' SE free. A gate then passes the
# clock as it does in shift.
if {$mode eq "shift"} {
  file mkdir $::env(PNR_DIR)
  set source_file [open $::env(PNR_SDC)]
  set text [read $source_file]
  close $source_file
  set held {set_case_analysis 1 [get_ports scan_en]}
  if {[string first $held $text] < 0} {
    puts "FAIL: the shift SDC no longer holds scan_en with '$held'"
    exit 1
  }
  set flops {set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" *] -filter "lib_pin_name == SE"]}
  set copy [file join $::env(PNR_DIR) ptu_shift_flops.sdc]
  set copy_file [open $copy w]
  puts -nonewline $copy_file [string map [list $held $flops] $text]
  close $copy_file
  set ::env(PNR_SDC) $copy
}

# Add the second stepping's limits
# The ECO SDC sources the base SDC and adds its own lines, which follow the
# (possibly rewritten) base SDC in a run-time copy. The third stepping keeps
# the second stepping's SDC.
if {$revision in {ptu_eco ptu_eco2}} {
  file mkdir $::env(PNR_DIR)
  set eco_sdc [file join $project_dir constraints ptu_eco_$mode.sdc]
  set source_file [open $eco_sdc]
  set eco_lines [lsearch -all -inline -not -regexp [split [read $source_file] "\n"] {^\s*(#|source\s|$)}]
  close $source_file
  if {[llength $eco_lines] == 0} {
    puts "FAIL: $eco_sdc adds no lines to the base SDC"
    exit 1
  }
  set copy [file join $::env(PNR_DIR) ptu_eco_${mode}_checks.sdc]
  set copy_file [open $copy w]
  puts $copy_file "source $::env(PNR_SDC)"
  puts $copy_file [join $eco_lines "\n"]
  close $copy_file
  set ::env(PNR_SDC) $copy
}
set corners $corner
set start_db $check_db
source [file join $project_dir flow setup.tcl]

# Load parasitics
if {$parasitics eq "spef"} {
  puts "own checks $session: reading $spef_file"
  read_spef $spef_file
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# Propagate the built clock tree
set ::clock_tree_built 1
tee -variable sdc_log [list read_sdc $sdc_file]
require_clean "read_sdc with the tree built" $sdc_log
set_propagated_clock [all_clocks]
if {$parasitics eq "placement"} {
  estimate_parasitics -placement
}

# Set the limits
# An environment variable can tighten a limit, to show that its check fails,
# but never loosen it.
proc limit {name value} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    return $value
  }
  if {![string is double -strict $::env($name)]} {
    fail "own checks: $name is $::env($name), not a number"
  }
  if {$::env($name) >= $value} {
    puts "own checks: $name would not tighten the limit of $value and is ignored"
    return $value
  }
  puts "own checks: $name tightens the limit from $value to $::env($name)"
  return $::env($name)
}
set slvt_limit [limit OWN_CHECK_SLVT_PCT 25.0]
set hold_limit [limit OWN_CHECK_HOLD_PCT 8.0]
set skew_limit [limit OWN_CHECK_SKEW_PCT 5.0]

# The second stepping keeps this clock tree and tightens every transition
# limit to 90 ps, so the tree is held to 90 ps in both revisions, at every
# corner and in both modes.
set slew_limit [limit OWN_CHECK_SLEW_PS 90.0]

set items {}
set details {}
proc item {name figure limit result} {
  lappend ::items [format "item %-20s | %s | %s | %s" $name $figure $limit $result]
  puts "own checks: $name $result, $figure"
}

# Sort the instances
# Taps, fill and decap carry no logic, so they stay out of every count.
puts "own checks $session: counting cells"
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set excluded {tap 0 fill 0 decap 0 macro 0}
set cells 0
set cell_area 0.0
set macro_area 0.0
set vt_counts {RVT 0 LVT 0 SLVT 0 other 0}
set hold_cells 0
set hold_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  set type [$master getType]
  if {[$master isBlock]} {
    dict incr excluded macro
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {$type eq "CORE_WELLTAP" || [string match TAPCELL* $master_name]} {
    dict incr excluded tap
    continue
  }
  if {[string match DECAP* $master_name]} {
    dict incr excluded decap
    continue
  }
  if {$type eq "CORE_SPACER" || [string match FILLER* $master_name]} {
    dict incr excluded fill
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  switch -regexp -- $master_name {
    {_SL$} { dict incr vt_counts SLVT }
    {_L$} { dict incr vt_counts LVT }
    {_R$} { dict incr vt_counts RVT }
    default { dict incr vt_counts other }
  }

  # Count hold buffers by name
  # The flow's hold repair names its cells hold_fix_N. OpenROAD's own names
  # its buffers holdN, behind the module path of the net that it splits
  # (u_broadcaster.client[0].u_queue/hold12).
  if {[regexp {(^|/)hold[0-9]+$|^hold_fix_[0-9]+$} [$inst getName]]} {
    incr hold_cells
    set hold_area [expr {$hold_area + $area}]
  }
}
if {$cells == 0 || [dict get $excluded macro] == 0} {
  fail "own checks: $cells standard cells and [dict get $excluded macro] macros found"
}
dict with excluded {
  lappend details "excluded from the cell counts: $tap taps, $fill fill, $decap decap and $macro macros"
}
lappend details [format "threshold voltage: %d RVT, %d LVT, %d SLVT, %d other" \
  {*}[dict values $vt_counts]]

# Check the threshold-voltage mix
set slvt_pct [expr {100.0 * [dict get $vt_counts SLVT] / $cells}]
item slvt_share [format "%.2f%% (%d of %d cells)" $slvt_pct [dict get $vt_counts SLVT] $cells] \
  [format "at most %.1f%%" $slvt_limit] [expr {$slvt_pct <= $slvt_limit ? "PASS" : "FAIL"}]

# Check the hold buffer area
set hold_pct [expr {100.0 * $hold_area / $cell_area}]
item hold_buffer_area [format "%.2f%% (%d buffers, %.1f of %.1f um2)" $hold_pct $hold_cells $hold_area $cell_area] \
  [format "under %.1f%%" $hold_limit] [expr {$hold_pct < $hold_limit ? "PASS" : "FAIL"}]

# Report utilization
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
set core_pct [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set free_pct [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
item utilization_core [format "%.1f%% (%.0f um2 of cells and macros in %.0f um2)" $core_pct [expr {$cell_area + $macro_area}] $core_area] \
  "50% at the start, information" INFO
item utilization_free [format "%.1f%% (%.0f um2 of cells in %.0f um2 free of macros)" $free_pct $cell_area [expr {$core_area - $macro_area}]] \
  "50% at the start, information" INFO

# Measure the port registers
puts "own checks $session: measuring clock arrival"
source [file join $project_dir scripts clock_report.tcl]
set spreads {}
foreach line $clock_lines {
  if {[regexp {^(\S+)\s+port\s+(\d+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)$} $line -> clock pins mean low high spread]} {
    dict set spreads $clock [list $pins $mean $low $high $spread]
  }
}

# Check skew against the period
foreach clock {clk_core clk_apb} {
  set period [get_property [get_clocks $clock] period]
  set allowed [expr {$skew_limit / 100.0 * $period}]
  set limit_text [format "%.1f ps (%.1f%% of %.0f ps)" $allowed $skew_limit $period]
  if {![dict exists $spreads $clock]} {
    item port_skew_$clock "no port registers measured" $limit_text FAIL
    item insertion_$clock "no port registers measured" information FAIL
    continue
  }
  lassign [dict get $spreads $clock] pins mean low high spread
  item port_skew_$clock [format "%.1f ps about the mean of %d registers" $spread $pins] \
    $limit_text [expr {$spread <= $allowed ? "PASS" : "FAIL"}]
  item insertion_$clock [format "mean %.1f ps, %.1f to %.1f ps" $mean $low $high] information INFO
}

# Collect the clock tree pins
# The clock network list holds database nets, so each is found again by name.
puts "own checks $session: reading clock tree slew"
set clock_nets [sta::find_all_clk_nets]
if {[llength $clock_nets] == 0} {
  fail "own checks: no clock nets found"
}
set register_pins {}
foreach pin $flop_pins {
  dict set register_pins [get_full_name $pin] 1
}
set tree_pins {}
foreach db_net $clock_nets {
  set net [sta::find_net [$db_net getName]]
  foreach port [get_ports -quiet -of_objects $net] {
    dict set tree_pins [sta::get_port_pin $port] port
  }
  foreach pin [get_pins -of_objects $net] {
    if {![sta::is_clock $pin]} {
      continue
    }
    set cell [get_property [$pin instance] ref_name]
    if {$cell in $macro_masters} {
      set group "macro clock pin"
    } elseif {[string match ICG* $cell]} {
      set group "clock gate pin"
    } elseif {[dict exists $register_pins [get_full_name $pin]]} {
      set group "register clock pin"
    } else {
      set group "tree cell pin"
    }
    dict set tree_pins $pin $group
  }
}

# Check slew at every tree pin
set worst {}
set over {}
set pin_counts {}
set group_worst {}
set group_counts {}
set unmeasured {}
dict for {pin group} $tree_pins {
  set name [get_full_name $pin]
  set rise [get_property $pin slew_max_rise]
  set fall [get_property $pin slew_max_fall]

  # Count a slew that OpenSTA did not compute as a failure
  if {![string is double -strict $rise] || ![string is double -strict $fall]
      || !($rise > 0.0 && $rise < 1e6 && $fall > 0.0 && $fall < 1e6)} {
    lappend unmeasured "$name ($rise, $fall)"
    continue
  }
  set slew [expr {max($rise, $fall)}]
  foreach clock [get_property $pin clocks] {
    set clock [get_full_name $clock]
    dict incr pin_counts $clock
    if {![dict exists $worst $clock] || $slew > [lindex [dict get $worst $clock] 0]} {
      dict set worst $clock [list $slew $name]
    }
    if {$slew > $slew_limit} {
      dict lappend over $clock [list $slew $name]
    }
  }
  if {![dict exists $group_worst $group] || $slew > [lindex [dict get $group_worst $group] 0]} {
    dict set group_worst $group [list $slew $name]
  }
  dict incr group_counts $group
}
foreach clock {clk_core clk_apb} {
  if {![dict exists $worst $clock]} {
    item clock_slew_$clock "no clock tree pins found" [format "at most %.0f ps" $slew_limit] FAIL
    continue
  }
  lassign [dict get $worst $clock] slew name
  set count [expr {[dict exists $over $clock] ? [llength [dict get $over $clock]] : 0}]
  item clock_slew_$clock [format "max %.1f ps at %s, %d of %d pins over" $slew $name $count [dict get $pin_counts $clock]] \
    [format "at most %.0f ps" $slew_limit] [expr {$count == 0 ? "PASS" : "FAIL"}]
}
if {[llength $unmeasured] > 0} {
  item clock_slew_unmeasured [format "%d pins without a slew, first %s" [llength $unmeasured] [lindex $unmeasured 0]] \
    "none" FAIL
}
dict for {group entry} $group_worst {
  lappend details [format "%s: %d pins, max %.1f ps at %s" $group [dict get $group_counts $group] {*}$entry]
}
dict for {clock entries} $over {
  foreach entry [lrange [lsort -real -decreasing -index 0 $entries] 0 19] {
    lappend details [format "over the slew limit: %s %.1f ps at %s" $clock {*}$entry]
  }
}

# Write the report
set failed [llength [lsearch -all $items {*| FAIL}]]
set report_file [file join $check_dir $session.txt]
set file [open $report_file w]
puts $file "Own layout checks, $corner corner, $mode mode"
puts $file "database: $check_db"
puts $file "parasitics: $parasitics_note"
foreach line $details {
  puts $file $line
}
puts $file ""
puts $file [join $items "\n"]
puts $file ""
puts $file "complete: [llength $items] items, $failed failed"
close $file
puts "own checks $session: [llength $items] items, $failed failed, report in $report_file"
if {$failed > 0} {
  exit 1
}

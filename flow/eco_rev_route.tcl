# PTU ECO revision: detailed route
# The base revision's ECO route (flow/eco_route.tcl), with the clock tree's
# non-default rules taken off the nets that keep their wires, guides for new
# nets that the incremental global route left without, and a check that no
# net is left without wires. It is a file of its own, so that the base
# revision's stages, which read flow/eco_route.tcl, keep their content and
# their results.

set start_db [file join [expr {[info exists ::env(PNR_DIR)] ? $::env(PNR_DIR) : "build/pnr"}] 7_eco_edit.odb]
set corners ss
source [file join [file dirname [file normalize [info script]]] setup.tcl]
source $flow_dir/eco_common.tcl
set report_dir $pnr_dir/reports
file mkdir $report_dir

# Route on the saved guides at a fixed thread count
# The router's result follows its thread count. ECO_THREADS may set another
# count for a trial, whose result then differs.
set_thread_count [expr {[info exists ::env(ECO_THREADS)] ? $::env(ECO_THREADS) : 12}]
# Skip the router when no net lost its wires
# Threshold swaps keep every pin where it was, so an ECO of swaps alone
# leaves nothing to route, and the router would only spend its pin access.
proc unrouted_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend nets $net
    }
  }
  return $nets
}
set unrouted [llength [unrouted_nets]]
# Take the clock tree's non-default rules off the nets that keep their wires
# Read back from the database, the base revision's clock wires met the
# router's first pass with 1,350 markers, 951 of them spacing between a
# clock net and VDD or VSS on M1 and M2 at the clock pins, across the whole
# die. The router ended the base revision's route with no marker on the
# same wires, and sign-off finds them within the technology rules, so the
# markers come from the double spacing of CTS_NDR_* as the router reads it
# back from the database. Passes of 11 to 25 minutes then worked on clock
# wires that the ECO never touched (962 markers after the
# second pass). No clock net loses its wires in the ECO, so a net that
# keeps its wires keeps its shapes, and the rule only marks it for the
# router. New wires beside a clock net then keep the default spacing.
set relaxed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr relaxed
  }
}
puts "eco route: non-default rule taken off $relaxed routed nets"

# Give guides to the unrouted nets that have none
# The incremental global route gave no guide to a new net whose pins share a
# global-routing cell or lie in neighbouring ones (a buffer placed beside its
# driver), and the detailed router leaves a net without guides unrouted:
# the first routed ECO revision had the 48 nets between a driver and its new
# hold or transition cell open, which sign-off's parasitics and lvs checks
# failed. Each such net gets what the global route stage gives a local net:
# an M1 guide on each pin's cell and M2 and M3 guides over the cells of all
# its pins.
proc gcell_span {grid coord limit} {
  set low [lindex $grid 0]
  set high ""
  foreach line $grid {
    if {$line <= $coord} {
      set low $line
    } else {
      set high $line
      break
    }
  }
  if {$high eq ""} {
    set high $limit
  }
  return [list $low $high]
}
proc add_local_guides {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set grid [$block getGCellGrid]
  set grid_x [$grid getGridX]
  set grid_y [$grid getGridY]
  set die [$block getDieArea]
  set layers {}
  foreach name {M1 M2 M3} {
    dict set layers $name [$tech findLayer $name]
  }
  set guided 0
  set widest 0
  foreach net [unrouted_nets] {
    if {[llength [$net getGuides]] > 0} {
      continue
    }
    if {[llength [$net getBTerms]] > 0} {
      fail "eco route: [$net getName] has no guide and reaches a port"
    }
    set boxes {}
    foreach iterm [$net getITerms] {
      set pin [$iterm getBBox]
      set x_center [expr {([$pin xMin] + [$pin xMax]) / 2}]
      set y_center [expr {([$pin yMin] + [$pin yMax]) / 2}]
      lassign [gcell_span $grid_x $x_center [$die xMax]] x_low x_high
      lassign [gcell_span $grid_y $y_center [$die yMax]] y_low y_high
      lappend boxes [list $x_low $y_low $x_high $y_high]
    }
    set x_low [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
    set y_low [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
    set x_high [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
    set y_high [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
    set widest [expr {max($widest, $x_high - $x_low, $y_high - $y_low)}]
    foreach box $boxes {
      set layer [dict get $layers M1]
      odb::dbGuide_create $net $layer $layer [odb::new_Rect {*}$box] 0
    }
    foreach name {M2 M3} {
      set layer [dict get $layers $name]
      odb::dbGuide_create $net $layer $layer [odb::new_Rect $x_low $y_low $x_high $y_high] 0
    }
    incr guided
  }
  puts [format "eco route: guides added to %d unrouted nets without any, widest %.2f um" \
    $guided [expr {$widest / double([$block getDbUnitsPerMicron])}]]
}

if {$unrouted > 0} {
  puts "eco route: $unrouted nets without wires"
  add_local_guides
  eco_detail_route $report_dir
} else {
  puts "eco route: every net is routed, the router is not run"
}

# Fail if a net with two or more pins is still without wires
set left [unrouted_nets]
if {[llength $left] > 0} {
  fail "eco route: [llength $left] nets without wires after routing, first [[lindex $left 0] getName]"
}
puts "eco route: every net with two or more pins has wires"

write_db $pnr_dir/7_eco.odb
puts "wrote $pnr_dir/7_eco.odb"

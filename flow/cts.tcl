# PTU clock tree stage

set start_db [file join [expr {[info exists ::env(PNR_DIR)] ? $::env(PNR_DIR) : "build/pnr"}] 4_1_scan.odb]
set corners ss
source [file join [file dirname [file normalize [info script]]] setup.tcl]
set report_dir $pnr_dir/reports
file mkdir $report_dir
set project_dir [file dirname $flow_dir]

# Estimate clock wires on M5
# The platform estimate (51 ohm/um) is well above M5, where the tree is routed.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Hold the SRAM clock pins off the tree builder
# The builder puts macros and clock gates on one tree of their own, which
# clocked the SRAMs up to 60 ps off the registers. The pins are hung on the
# register tree once it is built.
set block [ord::get_db_block]
set db [ord::get_db]
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk rclk wclk} && [$iterm getNet] ne "NULL"} {
      lappend sram_clock_pins $iterm
      $iterm disconnect
    }
  }
}
puts "cts: [llength $sram_clock_pins] SRAM clock pins held off the tree"

# Build the trees
# The kit has no CLKBUF cell, so the tree uses the RVT buffers.
# Small clusters (12 registers within 40 um, 2 clock gates within 50 um) give
# the builder more sinks, so it adds a fifth H-tree level to the register
# tree and a third to the gate tree. With the default clusters a branch
# buffer drove leaves spread over 40 to 90 um, and the wire's own RC slowed
# the far edges past 90 ps whatever the driver size.
clock_tree_synthesis \
  -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx16f_ASAP7_75t_R} \
  -root_buf BUFx16f_ASAP7_75t_R \
  -sink_clustering_enable \
  -sink_clustering_size 12 \
  -sink_clustering_max_diameter 40 \
  -macro_clustering_size 2 \
  -macro_clustering_max_diameter 50

# Buffer the wires from the clock ports to the tree roots
# The builder places each root at the middle of its sinks, which leaves the
# APB root about 220 um from its port on the far edge and the core root
# 113 um from its pin.
source $flow_dir/clock_balance.tcl
repair_clock_nets
buffer_clock_port clk_core

# Time the tree as built
set ::clock_tree_built 1
tee -variable sdc_log [list read_sdc $sdc_file]
require_clean "read_sdc with the tree built" $sdc_log
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Hang the SRAM clock pins beside the register leaves
# Each SRAM gets a buffer of its own on the net that feeds the nearest leaf
# buffer of the register tree, so its clock arrives with that leaf's flops.
set leaf_buffers [register_leaf_buffers]
if {[llength $leaf_buffers] == 0} {
  fail "no leaf buffer of the register tree found"
}
set sram_buffers {}
foreach iterm $sram_clock_pins {
  set inst [$iterm getInst]
  lassign [inst_centre $inst] x y
  if {![dict exists $sram_buffers [$inst getName]]} {
    set nearest [nearest_inst $leaf_buffers [[$iterm getBBox] xMin] [[$iterm getBBox] yMin]]
    set name "clkbuf_sram_[dict size $sram_buffers]"
    set buffer [odb::dbInst_create $block [$nearest getMaster] $name]
    set box [$iterm getBBox]
    $buffer setLocation [expr {[$box xMin] - 3000}] [$box yMin]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
    set net [odb::dbNet_create $block "${name}_out"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    dict set sram_buffers [$inst getName] $net
    puts "cts: [$inst getName] clocked by $name beside [$nearest getName]"
  }
  $iterm connect [dict get $sram_buffers [$inst getName]]
}
estimate_parasitics -placement

# Balance the gated branches
puts [format "tree built: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
source $project_dir/scripts/clock_report.tcl
balance_gated_branches 4
legalize
tee -variable legal_log [list check_placement -verbose]
require_clean "check_placement after the tree" $legal_log

# Re-read the constraints with the tree balanced
# The port budgets count from the mean clock arrival at the registers.
tee -variable sdc_log [list read_sdc $sdc_file]
require_clean "read_sdc with the tree balanced" $sdc_log
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Report the tree before repair
puts [format "tree balanced: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
report_clock_skew -setup -digits 1 > $report_dir/cts_skew_tree.rpt
report_clock_latency -digits 1 > $report_dir/cts_latency_tree.rpt
source $project_dir/scripts/clock_report.tcl
set file [open $report_dir/cts_clocks_tree.txt w]
puts $file [join $clock_lines "\n"]
close $file

# Repair setup
repair_timing -setup
legalize
tee -variable legal_log [list check_placement -verbose]
require_clean "check_placement after timing repair" $legal_log

# Repair slew again
# Timing repair removes buffers that the placement stage added for slew.
# Case analysis is lifted so that the scan enable is repaired too.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 25
set_case_analysis 0 [get_ports {scan_en test_mode}]
legalize
tee -variable legal_log [list check_placement -verbose]
require_clean "check_placement after the second repair" $legal_log

# Connect the supplies of added buffers
global_connect
check_supplies

write_db $pnr_dir/5_cts.odb
puts "wrote $pnr_dir/5_cts.odb"

# Report timing and the tree
estimate_parasitics -placement
set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns [sta::worst_slack -min]
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew capacitance fanout} -digits 1 > $report_dir/cts_setup_ss.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $report_dir/cts_hold_ss.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/cts_electrical.rpt
report_clock_skew -setup -digits 1 > $report_dir/cts_skew.rpt
report_clock_skew -hold -digits 1 >> $report_dir/cts_skew.rpt
report_clock_latency -digits 1 > $report_dir/cts_latency.rpt
source $project_dir/scripts/clock_report.tcl
set file [open $report_dir/cts_clocks.txt w]
puts $file [join $clock_lines "\n"]
close $file

# Count cells and area
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set cells 0
set clock_buffers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[string match clkbuf* [$inst getName]]} {
    incr clock_buffers
  }
}

set summary [format "wns_ns=%.3f tns_ns=%.3f hold_ns=%.3f cells=%d clock_buffers=%d area_um2=%.0f" \
  [expr {$setup_wns / 1000.0}] [expr {$setup_tns / 1000.0}] [expr {$hold_wns / 1000.0}] \
  $cells $clock_buffers $cell_area]
set file [open $report_dir/cts_summary.txt w]
puts $file $summary
close $file
puts "cts: $summary"

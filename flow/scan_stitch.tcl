# PTU scan chain stitching

set start_db [file join [expr {[info exists ::env(PNR_DIR)] ? $::env(PNR_DIR) : "build/pnr"}] 4_place.odb]
if {[info exists ::env(STITCH_DB)]} {
  set start_db $::env(STITCH_DB)
}
set corners ss
source [file join [file dirname [file normalize [info script]]] setup.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 16

# Find the clock port behind a clock pin
# Clock nets at this stage pass through clock gates and port buffers only.
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Sort the scan flops by clock domain
set domains {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [$inst findITerm CLK]]
  if {$port ni {clk_core clk_apb}} {
    fail "scan flop [$inst getName] has no clock port (found '$port')"
  }
  lassign [centre $inst] x y
  dict lappend domains $port [list $inst $x $y]
}
set total 0
dict for {port flops} $domains {
  puts "scan: $port has [llength $flops] scan flops"
  incr total [llength $flops]
}

# Share the chains by domain size
# The smaller domain gets at least one chain and the rest go to the larger.
set apb_chains [expr {max(1, round($chain_count * [llength [dict get $domains clk_apb]] / double($total)))}]
set chain_plan [list clk_core [expr {$chain_count - $apb_chains}] clk_apb $apb_chains]

# Order each chain along a U through its band
# Each domain is cut into horizontal bands of equal flop count. A chain runs
# east along the lower half of its band and back west along the upper half,
# so both ends lie near the scan ports on the west edge.
set chains {}
foreach {port bands} $chain_plan {
  set flops [lsort -integer -index 2 [dict get $domains $port]]
  set count [llength $flops]
  for {set band 0} {$band < $bands} {incr band} {
    set first [expr {$count * $band / $bands}]
    set last [expr {$count * ($band + 1) / $bands - 1}]
    set members [lrange $flops $first $last]
    set half [expr {[llength $members] / 2}]
    set lower [lsort -integer -index 1 [lrange $members 0 [expr {$half - 1}]]]
    set upper [lsort -integer -decreasing -index 1 [lrange $members $half end]]
    set order {}
    foreach member [concat $lower $upper] {
      lappend order [lindex $member 0]
    }
    lappend chains [list $port $order]
  }
}

# Keep synchronizer first stages off the chain ends
# A chain that ends on one would carry a metastable value to scan_out.
set reordered {}
foreach chain $chains {
  lassign $chain port order
  if {[string match *_sync.meta_reg [[lindex $order end] getName]]} {
    set order [concat [lrange $order 0 end-2] [lindex $order end] [lindex $order end-1]]
  }
  lappend reordered [list $port $order]
}
set chains $reordered

# Stitch the chains
# SDFH has QN only, so each stage inverts. The scan-in port gets a buffer,
# and scan-out takes over the port buffer that drove the tied-off output.
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set chain_file [open $pnr_dir/scan_chains.txt w]
set index 0
foreach chain $chains {
  lassign $chain port order
  set in_net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set in_buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$index"]
  set pin_box [[lindex [[$block findBTerm "scan_in\[$index\]"] getBPins] 0] getBBox]
  $in_buffer setLocation [expr {[$pin_box xMax] + 2000}] [$pin_box yMin]
  $in_buffer setPlacementStatus PLACED
  [$in_buffer findITerm A] connect $in_net
  set previous [odb::dbNet_create $block "scan_in_buffered_$index"]
  [$in_buffer findITerm Y] connect $previous

  foreach inst $order {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  set out_net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set out_buffer ""
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set out_buffer [$iterm getInst]
    }
  }
  if {$out_buffer eq "" || ![string match BUF* [[$out_buffer getMaster] getName]]} {
    fail "scan_out\[$index\] has no port buffer"
  }
  set out_input [$out_buffer findITerm A]
  set tie_net [$out_input getNet]
  $out_input disconnect
  $out_input connect $previous

  # Remove the tie cell once nothing reads it
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    if {[string match TIE* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
    }
  }

  set names {}
  foreach inst $order {
    lappend names [$inst getName]
  }
  puts $chain_file "$index $port [llength $order] [join $names { }]"
  puts "scan: chain $index on $port, [llength $order] flops, last [lindex $names end]"
  incr index
}
close $chain_file

# Check that every scan flop reads another flop or a port
set looped 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq [[$inst findITerm QN] getNet]} {
    incr looped
  }
}
if {$looped > 0} {
  fail "$looped scan flops still read their own output"
}

# Legalize the port buffers
# A globally placed database, as CI stitches it, is left unlegalized.
if {![info exists ::env(STITCH_DB)]} {
  legalize
  tee -variable legal_log [list check_placement -verbose]
  require_clean "check_placement after stitching" $legal_log
}
global_connect
check_supplies

write_db $pnr_dir/4_1_scan.odb
write_verilog $pnr_dir/4_1_scan.v
puts "wrote $pnr_dir/4_1_scan.odb"

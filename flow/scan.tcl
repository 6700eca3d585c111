# PTU scan flop swap

set start_db [file join [expr {[info exists ::env(PNR_DIR)] ? $::env(PNR_DIR) : "build/pnr"}] 1_floorplan.odb]
source [file join [file dirname [file normalize [info script]]] setup.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  fail "scan_en drives no net"
}

# Swap every DFFHQN flop for its SDFH twin
# scan_replace crashes on this kit and swapMaster refuses a master with more
# pins, so each flop is rebuilt under its own name. SI takes the flop's own
# output until the chains are stitched after placement, which adds no cell
# and no net, and SE goes to scan_en now.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    fail "no scan twin for $master_name"
  }
  set name [$inst getName]
  set clock [[$inst findITerm CLK] getNet]
  set data [[$inst findITerm D] getNet]
  set output [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  [$scan_inst findITerm CLK] connect $clock
  [$scan_inst findITerm D] connect $data
  [$scan_inst findITerm QN] connect $output
  [$scan_inst findITerm SI] connect $output
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan: $swapped flops swapped"

# Reconnect supplies of the new cells
global_connect
check_supplies

# Check that only the reset synchronizers are left without scan
set plain {}
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^DFFASRHQN} $master_name]} {
    incr kept
  } elseif {[regexp {^DFF} $master_name]} {
    lappend plain "[$inst getName] ($master_name)"
  } elseif {[regexp {^SDF} $master_name] && [[$inst findITerm SE] getNet] ne $scan_enable} {
    lappend plain "[$inst getName] (SE not on scan_en)"
  }
}
if {[llength $plain] > 0} {
  fail "[llength $plain] flops without scan, first [lindex $plain 0]"
}
puts "scan: $kept reset synchronizer flops kept without scan"

write_db $pnr_dir/2_scan.odb
puts "wrote $pnr_dir/2_scan.odb"

# PTU placement stage

set start_db [file join [expr {[info exists ::env(PNR_DIR)] ? $::env(PNR_DIR) : "build/pnr"}] 3_gplace.odb]
set corners ss
source [file join [file dirname [file normalize [info script]]] setup.tcl]

# Remove the pin edge blockages
# They only keep the global placer from crowding the macro pins. The
# legalizer counts the endcaps under them as off their rows (DPL-0004), so
# they are removed once cells have places.
foreach blockage [[ord::get_db_block] getBlockages] {
  odb::dbBlockage_destroy $blockage
}

# Legalize
legalize

# Repair slew, capacitance and fanout
# The 25% margin aims at 90 ps against the 120 ps limit, which is the later
# revision's limit, so that revision needs few changes.
# Case analysis holds scan_en and test_mode constant, and repair skips
# constant nets, so it is lifted while repair runs. The scan enable spans
# the die and must meet the slew limit in shift mode too.
# Every port gets a buffer of its own, which also keeps long output wires
# off the flops at the pins.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
buffer_ports
repair_design -slew_margin 25
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Legalize
# The default reach (500 sites, 100 rows) is kept. This release reads
# -max_displacement in microns, and a die-wide search left the endcaps off
# their rows (DPL-0004).
legalize
tee -variable legal_log [list check_placement -verbose]
require_clean "check_placement" $legal_log

# Repair setup where it fails
estimate_parasitics -placement
puts [format "legalized: setup WNS %.1f ps, TNS %.1f ps" [sta::worst_slack -max] [sta::total_negative_slack -max]]
if {[sta::worst_slack -max] < 0} {
  repair_timing -setup -repair_tns 100
  legalize
  tee -variable legal_log [list check_placement -verbose]
  require_clean "check_placement after timing repair" $legal_log

  # Repair slew again, since timing repair removes and resizes buffers
  estimate_parasitics -placement
  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_design -slew_margin 25
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  legalize
  tee -variable legal_log [list check_placement -verbose]
  require_clean "check_placement after the second repair" $legal_log
}
optimize_mirroring

# Connect the supplies of added buffers
global_connect
check_supplies

write_def $pnr_dir/4_place.def
write_db $pnr_dir/4_place.odb
puts "wrote $pnr_dir/4_place.odb"

# PTU placement stage

set start_db [file join [expr {[info exists ::env(PNR_DIR)] ? $::env(PNR_DIR) : "build/pnr"}] 3_gplace.odb]
set corners ss
source [file join [file dirname [file normalize [info script]]] setup.tcl]

# Legalize into the fences
detailed_placement

# Repair slew, capacitance and fanout
# The 25% margin aims at 90 ps against the 120 ps limit, which is the later
# revision's limit, so that revision needs few changes.
estimate_parasitics -placement
repair_design -slew_margin 25

# Legalize
# The default reach (500 sites, 100 rows) is kept. This release reads
# -max_displacement in microns, and a die-wide search left the endcaps off
# their rows (DPL-0004).
detailed_placement
tee -variable legal_log [list check_placement -verbose]
require_clean "check_placement" $legal_log

# Repair setup where it fails
estimate_parasitics -placement
puts [format "legalized: setup WNS %.1f ps, TNS %.1f ps" [sta::worst_slack -max] [sta::total_negative_slack -max]]
if {[sta::worst_slack -max] < 0} {
  repair_timing -setup -repair_tns 100
  detailed_placement
  tee -variable legal_log [list check_placement -verbose]
  require_clean "check_placement after timing repair" $legal_log
}
optimize_mirroring

# Connect the supplies of added buffers
global_connect
check_supplies

write_def $pnr_dir/4_place.def
write_db $pnr_dir/4_place.odb
puts "wrote $pnr_dir/4_place.odb"

# Report timing and area
estimate_parasitics -placement
source [file join $flow_dir report.tcl]

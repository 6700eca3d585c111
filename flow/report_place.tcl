# PTU placement report

set start_db [file join [expr {[info exists ::env(PNR_DIR)] ? $::env(PNR_DIR) : "build/pnr"}] 4_place.odb]
set corners ss
source [file join [file dirname [file normalize [info script]]] setup.tcl]

# Report timing and area
estimate_parasitics -placement
source [file join $flow_dir report.tcl]

# PTU routed parasitics

set start_db [file join [expr {[info exists ::env(PNR_DIR)] ? $::env(PNR_DIR) : "build/pnr"}] 7_route.odb]
set corners ss
source [file join [file dirname [file normalize [info script]]] setup.tcl]

# Extract parasitics
# The database is not written back, because extraction drops the router's
# patches from it.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $pnr_dir/7_route.spef
puts "wrote $pnr_dir/7_route.spef"

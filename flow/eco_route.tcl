# PTU ECO detailed route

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
eco_detail_route $report_dir

write_db $pnr_dir/7_eco.odb
puts "wrote $pnr_dir/7_eco.odb"

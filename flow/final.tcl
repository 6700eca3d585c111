# PTU fill and final views

set start_db [file join [expr {[info exists ::env(PNR_DIR)] ? $::env(PNR_DIR) : "build/pnr"}] 7_eco.odb]
set corners ss
source [file join [file dirname [file normalize [info script]]] setup.tcl]

# Fill the rows
# Filler cells carry only the rails, so they go in after routing. Each
# threshold flavour needs its own, or the filler step stops (DPL-0050).
filler_placement {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L \
  FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
global_connect
check_supplies
tee -variable legal_log [list check_placement -verbose]
require_clean "check_placement after fill" $legal_log

# Rename instances that share a net's name
# The scan enable buffers carry the names of their own output nets, which
# Verilog refuses, so each such instance gets a suffix.
set block [ord::get_db_block]
set net_names {}
foreach net [$block getNets] {
  dict set net_names [$net getName] 1
}
set renamed 0
foreach inst [$block getInsts] {
  if {[dict exists $net_names [$inst getName]]} {
    $inst rename "[$inst getName]_cell"
    incr renamed
  }
}
puts "final: $renamed instances renamed apart from nets"

write_db $pnr_dir/6_final.odb
write_def $pnr_dir/6_final.def
write_verilog $pnr_dir/6_final.v
puts "wrote $pnr_dir/6_final.odb"

# Extract parasitics
# The views above are written first, because extraction drops the router's
# patches from the database. ASAP7 has one set of extraction rules, so both
# corners read the same SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $pnr_dir/6_final.spef

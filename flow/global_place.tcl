# PTU global placement stage

set start_db [file join [expr {[info exists ::env(PNR_DIR)] ? $::env(PNR_DIR) : "build/pnr"}] 2_scan.odb]
set corners ss
source [file join [file dirname [file normalize [info script]]] setup.tcl]

# Detach the scan enable
# The parasitics estimator rebuilds a Steiner tree over the 18,000 loads of
# scan_en at every timing update, which stalls global placement, so the loads
# are joined again through a buffer tree by location once cells have places.
set scan_loads {}
foreach iterm [[[[ord::get_db_block] findBTerm scan_en] getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    lappend scan_loads $iterm
    $iterm disconnect
  }
}

# Give every constant input a tie cell of its own
# Synthesis leaves one tie cell of each kind for the whole block, and the
# macros' write masks alone put 576 loads on them.
repair_tie_fanout TIEHIx1_ASAP7_75t_R/H
repair_tie_fanout TIELOx1_ASAP7_75t_R/L

# Place globally
# The timing-driven mode of this release keeps its repairs and rebuffers
# every driver at each reweighting, which took over ten minutes a round at
# 95,000 cells, so placement is driven by wire length and timing is repaired
# after it. The queue fences are added only after this step, because the
# global placer gives a fence a negative free area when other cells already
# sit in it and then diverges (GPL-0305). The pins alone pull each queue to
# its edge.
global_placement -density 0.65

# Buffer the scan enable
source [file join $flow_dir scan_tree.tcl]

# Fence the port queues
source [file join $flow_dir fences.tcl]

write_db $pnr_dir/3_gplace.odb
puts "wrote $pnr_dir/3_gplace.odb"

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

# Thin out the rows along the client edges
# Port buffers, repair and hold cells are added beside the pins after this
# step, so the 16 rows along the north and south core edges are partly
# blocked here. The placer scales the 60% left free by its target density,
# so the strip takes about 36%. At 45% (27%) the port registers piled up
# just inside the strip, to 81.6% (Placement 006).
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set edge_depth 4.32
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
create_blockage -region [list $core_x0 $core_y0 $core_x1 [expr {$core_y0 + $edge_depth}]] -max_density 60
create_blockage -region [list $core_x0 [expr {$core_y1 - $edge_depth}] $core_x1 $core_y1] -max_density 60

# Place globally
# The timing-driven mode of this release keeps its repairs and rebuffers
# every driver at each reweighting, which took over ten minutes a round at
# 95,000 cells, so placement is driven by wire length and timing is repaired
# after it. The pins alone pull each queue to its edge.
# A density of 0.60 spreads the cells into the sparse channels around the
# macros, which leaves room for what repair and the tree add later.
global_placement -density 0.60

# Buffer the scan enable
source [file join $flow_dir scan_tree.tcl]

# Check the port queues against their bands
source [file join $flow_dir port_bands.tcl]

write_db $pnr_dir/3_gplace.odb
puts "wrote $pnr_dir/3_gplace.odb"

# PTU floorplan stage

source [file join [file dirname [file normalize [info script]]] setup.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum cell and macro area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "cell area %.0f um2, macro area %.0f um2" $cell_area $macro_area]

# Size the core at 50% utilization and 1.6:1
# The middle stack (two port bands, two bank rows and the channel) sets the
# least height, so a small netlist gives a lower utilization, not a squat core.
set utilization 0.50
set aspect 1.6
set min_height 119.0
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_height [expr {max(sqrt($core_area / $aspect), $min_height)}]
set core_width [expr {$aspect * $core_height}]

# Snap to the site grid
set site_width 0.054
set row_height 0.270
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
set margin 1.08
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "core %.3f x %.3f um, start utilization %.1f%%" $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

source $platform_dir/openRoad/make_tracks.tcl

# Keep signals on M1 to M7
set_routing_layers -signal M2-M7 -clock M4-M7

# Place macros
source [file join $flow_dir macros.tcl]

# Insert taps and cut rows around the macros
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 2 -halo_width_y 2

# Build the power grid
source [file join $flow_dir pdn.tcl]

# Place pins
source [file join $flow_dir pins.tcl]

write_db $pnr_dir/1_floorplan.odb
puts "wrote $pnr_dir/1_floorplan.odb"

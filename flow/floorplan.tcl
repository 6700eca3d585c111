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

# Use the outline frozen at RTL freeze
# It was sized at 50% utilization and 1.6:1 on the netlist of that day, so
# later netlist changes move the utilization, not the outline.
set die_width 224.100
set die_height 140.940
set margin 1.08
set core_width [expr {$die_width - 2 * $margin}]
set core_height [expr {$die_height - 2 * $margin}]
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

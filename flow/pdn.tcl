# PTU power grid

# Connect supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps
# The M5 pitch is under the fence memory's 5.5 um width less one strap pair,
# so both supplies cross every macro's M4 stripes.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 21.6 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 2.0

# Vias between layers
# The default via arrays break the deck's cut spacing on V6 and V8.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Join the macros' M4 stripes to the M5 straps
define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 MY} -halo {2.0 2.0 2.0 2.0} -default
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# Check that every supply pin is connected
check_supplies

# Check that both supplies reach every macro's stripes
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set macro_vias {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      if {[[$via getBottomLayer] getName] ne "M4"} {
        continue
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      foreach inst $macros {
        set macro_box [$inst getBBox]
        if {$x > [$macro_box xMin] && $x < [$macro_box xMax] && $y > [$macro_box yMin] && $y < [$macro_box yMax]} {
          dict incr macro_vias "[$inst getName] $net_name"
        }
      }
    }
  }
}
foreach inst $macros {
  foreach net_name {VDD VSS} {
    set key "[$inst getName] $net_name"
    if {![dict exists $macro_vias $key]} {
      fail "no $net_name strap reaches [$inst getName]"
    }
    puts [format "  %-48s %s %4d vias" [$inst getName] $net_name [dict get $macro_vias $key]]
  }
}
foreach net {VDD VSS} {
  tee -variable grid_log [list check_power_grid -net $net]
  require_clean "check_power_grid $net" $grid_log
}

# PTU abstract and power netlist

# Read the session settings
foreach name {VIEWS_DB VIEWS_LEF VIEWS_POWER_NETLIST} {
  if {![info exists ::env($name)]} {
    puts "FAIL: $name is not set"
    exit 1
  }
}
read_db $::env(VIEWS_DB)

# Write the abstract
# Every layer that the block uses is blocked over the whole outline, so the
# top routes no signal across it. The supply pins are the M9 straps.
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_LEF)
puts "views: wrote $::env(VIEWS_LEF)"

# Write the netlist with its supply connections
write_verilog -include_pwr_gnd $::env(VIEWS_POWER_NETLIST)
puts "views: wrote $::env(VIEWS_POWER_NETLIST)"

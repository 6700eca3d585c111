# PTU reset cone netlist

yosys -import

set top $::env(RESET_CONES_TOP)
set rtl_files $::env(RESET_CONES_RTL)
set macro_files $::env(RESET_CONES_MACROS)
set json_file $::env(RESET_CONES_JSON)

# name the macros from their models
set blackbox_args {}
foreach macro_file $macro_files {
  set file [open $macro_file]
  if {![regexp {module\s+(\w+)} [read $file] -> macro]} {
    error "reset cones: no module in $macro_file"
  }
  close $file
  lappend blackbox_args --blackboxed-module $macro
}

# Read the RTL with the SRAM models as black boxes, so that only their ports
# are known and each cone stops at a macro.
puts "reset cones: reading [llength $rtl_files] files and [llength $macro_files] macro models"
read_slang --top $top --ignore-assertions {*}$blackbox_args {*}$rtl_files {*}$macro_files
hierarchy -check -top $top

# Lower processes and memories to flops. The read registers stay flops of
# their own, as written, so that each keeps its reset.
yosys proc
flatten
opt_clean
memory -nordff
opt_clean

# list the RTL register names
tee -q -o [file rootname $json_file].registers.txt select -list {t:$*dff*} {t:$*latch*}

# fold resets and enables into flops
opt_dff
opt_clean

tee -o [file rootname $json_file].stat.txt stat
write_json $json_file

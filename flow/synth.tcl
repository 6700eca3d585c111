# PTU synthesis

yosys -import

set top ptu
set out_dir $::env(SYNTH_DIR)
set rtl_files $::env(RTL_FILES)
set clock_gate_map [file dirname [info script]]/ptu_clock_gate_map.v
file mkdir $out_dir/lib $out_dir/reports

# unpack the SS libraries
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set logic_libs {}
foreach vt {R L SL} {
  foreach group {AO INVBUF OA SIMPLE} {
    set packed [glob $nldm/asap7sc7p5t_${group}_${vt}VT_SS_nldm_2*.lib.gz]
    set lib $out_dir/lib/[file rootname [file tail $packed]]
    exec gzip -dc $packed > $lib
    lappend logic_libs $lib
  }
}
set seq_lib $nldm/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
set macro_libs {}
foreach macro {fakeram_256x128 fakeram7_64x21 fakeregfile_128x64 fakeregfile_64x64} {
  lappend macro_libs $nldm/$macro.lib
}

# Keep flops on cells that have a scan twin. DFFHQx4 and DFFLQx4 have none, and
# the platform's own bar on the xp sizes and on SDF and ICG cells is kept.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}

# read cells and macros as black boxes
foreach lib [list $seq_lib {*}$logic_libs {*}$macro_libs] {
  read_liberty -lib $lib
}

# take EPOCHS from make, else from the RTL default
set top_file [lsearch -inline $rtl_files */$top.sv]
set file [open $top_file]
regexp {parameter\s+int\s+EPOCHS\s*=\s*(\d+)} [read $file] -> epochs
close $file
if {[info exists ::env(EPOCHS)] && $::env(EPOCHS) ne ""} {
  set epochs $::env(EPOCHS)
}

# Read the RTL with ptu_clock_gate as a black box. The elaborator gives every
# instance a module of its own, so the gate must stay one cell type to be mapped.
puts "synth: reading [llength $rtl_files] files, EPOCHS = $epochs"
read_slang --top $top -G EPOCHS=$epochs --keep-hierarchy --ignore-assertions \
  --blackboxed-module ptu_clock_gate {*}$rtl_files
hierarchy -check -top $top

# map clock gates to ICG cells
techmap -map $clock_gate_map
if {[lindex [tee -q -s result.string select -count t:ptu_clock_gate*] 0] > 0} {
  error "synth: ptu_clock_gate cells are left after the clock gate map"
}
puts "synth: [lindex [tee -q -s result.string select -count t:ICG*] 0] clock gates mapped"

# Keep each port queue as its own module, so that the layout flow can check
# every queue by instance name. Everything else is flattened.
setattr -mod -set keep_hierarchy 1 ptu_port_queue*

# Name each kept queue module after its instance path, in place of the
# elaborator's name, which holds brackets and dots.
foreach module [tee -q -s result.string select -list-mod ptu_port_queue*] {
  set path [lindex [split $module \$] end]
  set name [string trim [regsub -all {[^A-Za-z0-9]+} [string map [list "$top." ""] $path] _] _]
  chtype -map $module ptu_port_queue_$name
  yosys rename $module ptu_port_queue_$name
}

# Keep each count incrementer apart through mapping
# Flat, ABC sees slack on the increment and folds the carry-skip blocks back
# into a six-stage ripple. Apart, it maps the block carries as wide ANDs. The
# incrementers are flattened once mapped.
setattr -mod -set keep_hierarchy 1 ptu_increment*

# Synthesize without FSM recoding, so that every state register keeps its RTL
# encoding and name for equivalence.
puts "synth: generic synthesis"
synth -top $top -flatten -noabc -nofsm
chformal -remove
delete t:\$print

# name the flops after their registers
splitnets
yosys rename -wire -suffix _reg t:*DFF*
opt -purge

# map flops to RVT cells
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt
setundef -zero

# Map for delay to 750 ps, well inside the 1111 ps period. The rest is left for
# flop overhead, uncertainty, derates and wires, and a target of one full period
# leaves paths that already miss it before placement.
set constraints $out_dir/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_R"
puts $file "set_load 3.9"
close $file
set liberty_args {}
foreach lib $logic_libs {
  lappend liberty_args -liberty $lib
}
puts "synth: mapping logic"
abc -D 750 {*}$liberty_args {*}$dont_use_args -constr $constraints

# flatten the incrementers
setattr -mod -unset keep_hierarchy ptu_increment*
flatten

# tidy the netlist
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
insbuf -buf BUFx2_ASAP7_75t_R A Y
tee -o $out_dir/reports/check.txt check -assert -mapped

# write the netlist
write_verilog -noattr -noexpr -nohex -nodec $out_dir/$top.v
puts "synth: wrote $out_dir/$top.v"

# report area by module
set area_args {}
foreach lib [list $seq_lib {*}$logic_libs {*}$macro_libs] {
  lappend area_args -liberty $lib
}
tee -o $out_dir/reports/stat.txt stat -top $top {*}$area_args

# count cells of the flat design
setattr -mod -unset keep_hierarchy
flatten
proc count {pattern} {
  return [lindex [tee -q -s result.string select -count {*}$pattern] 0]
}
set cells [count {t:*}]
set buffers [count {t:BUF*}]
set ties [count {t:TIE*}]
set flops [count {t:DFF*}]
set gates [count {t:ICG*}]
set macros [count {t:fake*}]
set slvt [count {t:*_ASAP7_75t_SL}]
set lvt [count {t:*_ASAP7_75t_L}]
set logic [expr {$cells - $buffers - $ties}]
set summary [tee -q -s result.string -o $out_dir/reports/stat_flat.txt stat -top $top {*}$area_args]
regexp {Chip area for module '\\ptu': ([0-9.]+)} $summary -> area
set summary [tee -q -s result.string stat -top $top {*}$area_args t:fake*]
regexp {Chip area for module '\\ptu': ([0-9.]+)} $summary -> macro_area
set file [open $out_dir/reports/cells.txt w]
puts $file "EPOCHS $epochs"
puts $file "cells $cells"
puts $file "cells_without_buffers_and_ties $logic"
puts $file "buffers $buffers"
puts $file "ties $ties"
puts $file "flops $flops"
puts $file "clock_gates $gates"
puts $file "macros $macros"
puts $file "lvt $lvt"
puts $file "slvt $slvt"
puts $file [format "slvt_share %.3f" [expr {double($slvt) / $cells}]]
puts $file [format "area_um2 %.1f" $area]
puts $file [format "macro_area_um2 %.1f" $macro_area]
puts $file [format "cell_area_um2 %.1f" [expr {$area - $macro_area}]]
close $file
puts "synth: $cells cells, $logic without buffers and ties, $flops flops, $slvt SLVT"
puts [format "synth: %.0f um2 of cells and %.0f um2 of macros" [expr {$area - $macro_area}] $macro_area]

# Hold the SLVT share to the specification's limit of 25% of cells.
if {$slvt > 0.25 * $cells} {
  error "synth: SLVT cells are [format %.1f [expr {100.0 * $slvt / $cells}]]% of all cells, over 25%"
}

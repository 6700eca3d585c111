# PTU layout setup

set flow_dir [file dirname [file normalize [info script]]]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set pnr_dir [expr {[info exists ::env(PNR_DIR)] ? $::env(PNR_DIR) : "build/pnr"}]
file mkdir $pnr_dir

# Stop on the first error. OpenROAD only warns for most of what the flow
# must refuse, so these helpers turn captured warnings into errors.
proc fail {message} {
  puts "FAIL: $message"
  error $message
}

proc require_clean {label output} {
  set lines [lsearch -all -inline -regexp [split $output "\n"] {WARNING|ERROR|Warning|Error}]
  if {[llength $lines] > 0} {
    fail "$label: [llength $lines] warning(s), first: [lindex $lines 0]"
  }
  puts "$label: clean"
}

# Fail on any supply pin left without a net
proc check_supplies {} {
  set unconnected {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $unconnected] > 0} {
    fail "[llength $unconnected] supply pins are not connected, first [lindex $unconnected 0]"
  }
  puts "supplies: every supply pin connected"
}

# Legalize after cells were added
proc legalize {} {
  detailed_placement
}

set_thread_count [expr {[info exists ::env(PNR_THREADS)] ? $::env(PNR_THREADS) : 8}]

# Read Liberty by corner
# The cell libraries go first because the SDC is in their units (ps, fF).
# A library name can be loaded once only, so the fast corner reads a renamed
# run-time copy of each macro's typical view. A stage that has no use for
# the fast corner sets corners to ss alone, which halves the timing updates.
suppress_message STA 1212
if {![info exists corners]} {
  set corners {ss ff}
}
define_corners {*}$corners
set lib_dates {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
set macro_names {fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64 fakeram7_64x21}
file mkdir $pnr_dir/lib
foreach corner $corners {
  set tag [string toupper $corner]
  foreach vt {RVT LVT SLVT} {
    foreach {group date} $lib_dates {
      set base $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$date.lib
      read_liberty -corner $corner [expr {[file exists $base] ? $base : "$base.gz"}]
    }
  }
  foreach macro $macro_names {
    if {$corner eq "ss"} {
      read_liberty -corner $corner $lib_dir/$macro.lib
      continue
    }
    set copy $pnr_dir/lib/${macro}_$corner.lib
    set source_file [open $lib_dir/$macro.lib]
    set text [read $source_file]
    close $source_file
    set copy_file [open $copy w]
    set pattern [format {library\s*\(\s*%s\s*\)} $macro]
    puts -nonewline $copy_file [regsub $pattern $text "library(${macro}_$corner)"]
    close $copy_file
    read_liberty -corner $corner $copy
  }
}

# Load the design
if {[info exists start_db]} {
  puts "reading $start_db"
  read_db $start_db
} else {
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $macro_names {
    read_lef $platform_dir/lef/$macro.lef
  }
  set netlist $::env(PNR_NETLIST)
  puts "reading $netlist"
  read_verilog $netlist
  link_design ptu
}

# Read constraints
# A name that matches nothing only warns in OpenSTA, so any warning here stops the run.
set sdc_file $::env(PNR_SDC)
puts "reading $sdc_file"
tee -variable sdc_log [list read_sdc $sdc_file]
require_clean "read_sdc" $sdc_log

# Derate for on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The macros have a typical view only, so their arcs get twice the cell derate.
set macro_cells [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64 */fakeregfile_64x64 */fakeram7_64x21}]
set_timing_derate -cell_delay -early 0.90 $macro_cells
set_timing_derate -cell_delay -late 1.10 $macro_cells

# Set wire parasitics
source $platform_dir/setRC.tcl

# The platform leaves M8 and M9 without resistance, which stops the grid checks.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1

# Exclude cells that the platform bars and flops without a scan twin
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFHQN* DFFLQ* ICG* SDFL*}

# Check the constraints
tee -variable setup_log [list check_setup -verbose]
require_clean "check_setup" $setup_log

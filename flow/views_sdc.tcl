# PTU hand-off SDC

# Read the session settings
foreach name {VIEWS_MODE_SDC VIEWS_FLAT_SDC} {
  if {![info exists ::env($name)]} {
    puts "FAIL: $name is not set"
    exit 1
  }
}
set mode_sdc $::env(VIEWS_MODE_SDC)
set source_file [open $mode_sdc]
set text [read $source_file]
close $source_file

# Put the base SDC in place of the line that sources it
# The file is flattened as text rather than written by write_sdc, because
# the port budgets must stay on at_mean_arrival. The session that reads the
# file then picks the reference register from its own layout at every corner
# it has loaded. The source of the installed /opt/signoff/sdc.tcl stays.
set pattern {^[ \t]*source \[file join \[file dirname \[file normalize \[info script\]\]\] (\S+)\][ \t]*$}
if {[regexp -line $pattern $text line base_name]} {
  set base_sdc [file join [file dirname $mode_sdc] $base_name]
  set source_file [open $base_sdc]
  set base_text [string trimright [read $source_file] "\n"]
  close $source_file
  set text [string map [list $line $base_text] $text]
  puts "views sdc: $base_sdc copied into place"
}

# Refuse a file that still sources a neighbour
if {[string first {[info script]} $text] >= 0} {
  puts "FAIL: $mode_sdc still sources a file beside it after flattening"
  exit 1
}

# Write the flat SDC
set flat_file [open $::env(VIEWS_FLAT_SDC) w]
puts -nonewline $flat_file $text
close $flat_file
puts "views sdc: wrote $::env(VIEWS_FLAT_SDC) from $mode_sdc"

# PTU timing view check

# Read the session settings
foreach name {VIEWS_NETLIST VIEWS_LIBERTY_SS VIEWS_LIBERTY_TT VIEWS_LIBERTY_FF VIEWS_CHECK_REPORT} {
  if {![info exists ::env($name)]} {
    puts "FAIL: $name is not set"
    exit 1
  }
}
set failures 0
set lines {}

# Print a result line and keep it for the report
proc record {line} {
  puts "views check: $line"
  lappend ::lines $line
}

# Collect the port bits of the netlist
set netlist [open $::env(VIEWS_NETLIST)]
set ports {}
set buses {}
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_]\w*)\s*;} $line -> direction msb lsb port]} {
    if {$msb eq ""} {
      dict set ports $port $direction
      continue
    }
    dict set buses $port 1
    for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
      dict set ports "$port\[$bit\]" $direction
    }
  } elseif {[dict size $ports] > 0 && [string trim $line] ne ""} {
    break
  }
}
close $netlist
if {[dict size $ports] == 0} {
  puts "FAIL: no port declarations in $::env(VIEWS_NETLIST)"
  exit 1
}
puts "views check: [dict size $ports] port bits in $::env(VIEWS_NETLIST)"

# Read each model back and compare its ports
# The supply pins stand in the model but not in the plain netlist.
set corners {ss tt ff}
set libraries {}
foreach corner $corners {
  set path $::env(VIEWS_LIBERTY_[string toupper $corner])
  set source_file [open $path]
  set text($corner) [read $source_file]
  close $source_file
  if {![regexp {^\s*library\s*\(\s*"?([^")\s]+)"?\s*\)} $text($corner) -> library]} {
    puts "FAIL: $path has no library header"
    exit 1
  }
  if {$library in $libraries} {
    record "FAIL: $path holds the library $library a second time"
    incr failures
    continue
  }
  lappend libraries $library
  read_liberty $path
  if {[llength [get_lib_cells -quiet $library/ptu]] != 1} {
    record "FAIL: $library ($path) has no cell ptu"
    incr failures
    continue
  }
  set wrong {}
  set extra {}
  set found 0
  foreach pin [get_lib_pins $library/ptu/*] {
    set name [get_name $pin]
    if {[dict exists $buses $name] || $name in {VDD VSS}} {
      continue
    }
    if {![dict exists $ports $name]} {
      lappend extra $name
      continue
    }
    incr found
    if {[get_property $pin direction] ne [dict get $ports $name]} {
      lappend wrong $name
    }
  }
  if {$found != [dict size $ports] || [llength $extra] + [llength $wrong] > 0} {
    record [format "FAIL: %s has %d of %d ports, %d extra (%s), %d with another direction (%s)" \
      $library $found [dict size $ports] [llength $extra] [lrange $extra 0 2] [llength $wrong] [lrange $wrong 0 2]]
    incr failures
  } else {
    record [format "%s: cell ptu with all %d ports" $library $found]
  }
}

# Find each output's clock-to-output at the smallest load
# The first entry of every clocked cell_rise and cell_fall table of the pin
# is taken, and the larger one kept.
foreach corner $corners {
  set delays($corner) {}
  set starts [regexp -all -inline -indices {pin\s*\(\s*"[^"]+"\s*\)} $text($corner)]
  lappend starts [list [string length $text($corner)] 0]
  for {set i 0} {$i < [llength $starts] - 1} {incr i} {
    set from [lindex $starts $i 0]
    set to [expr {[lindex $starts [expr {$i + 1}] 0] - 1}]
    set block [string range $text($corner) $from $to]
    if {![regexp {direction\s*:\s*output\s*;} $block] || ![regexp {timing_type\s*:\s*(rising|falling)_edge\s*;} $block]} {
      continue
    }
    regexp {pin\s*\(\s*"([^"]+)"} $block -> name
    set values [regexp -all -inline {cell_(?:rise|fall)\s*\([^)]*\)\s*\{\s*(?:index_1\s*\("[^"]*"\)\s*;\s*)?values\s*\(\s*"\s*([-0-9.eE+]+)} $block]
    set worst ""
    foreach {match value} $values {
      if {$worst eq "" || $value > $worst} {
        set worst $value
      }
    }
    if {$worst ne ""} {
      dict set delays($corner) $name $worst
    }
  }
}

# Require FF below TT below SS on every clocked output
set outputs [dict keys $delays(ss)]
if {[llength $outputs] == 0} {
  record "FAIL: the SS model has no clock-to-output arc"
  incr failures
}
set ordered 0
set out_of_order {}
set slowest {}
set closest {0.0 none}
foreach name $outputs {
  set corner_delays {}
  foreach corner $corners {
    lappend corner_delays [expr {[dict exists $delays($corner) $name] ? [dict get $delays($corner) $name] : "none"}]
  }
  lassign $corner_delays ss tt ff
  if {"none" in $corner_delays || !($ff < $tt && $tt < $ss)} {
    lappend out_of_order "$name ($ss, $tt, $ff)"
    continue
  }
  incr ordered
  if {$slowest eq "" || $ss > [lindex $slowest 1]} {
    set slowest [list $name $ss $tt $ff]
  }
  if {$ff / $ss > [lindex $closest 0]} {
    set closest [list [expr {$ff / $ss}] $name]
  }
}
if {[llength $slowest] > 0} {
  record [format "clock to output at the smallest load, slowest output %s: SS %.1f ps, TT %.1f ps, FF %.1f ps" {*}$slowest]
  record [format "FF below TT below SS on %d of %d clocked outputs, nearest FF/SS ratio %.3f at %s" \
    $ordered [llength $outputs] {*}$closest]
}
if {[llength $out_of_order] > 0} {
  record [format "FAIL: %d outputs are not faster at FF than at TT and at SS (SS, TT, FF in ps), first %s" \
    [llength $out_of_order] [lrange $out_of_order 0 2]]
  incr failures
}

# Write the result
record [expr {$failures == 0 ? "PASS: timing views of $::env(VIEWS_NETLIST)" : "FAIL: $failures check(s) of the timing views failed"}]
if {$failures > 0} {
  exit 1
}
set report [open $::env(VIEWS_CHECK_REPORT) w]
puts $report [join $lines "\n"]
close $report

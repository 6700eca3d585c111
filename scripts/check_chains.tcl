# PTU scan chain check

set check_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/pnr/6_final.odb"}]
set failures 0

proc check {name ok detail} {
  global failures
  if {$ok} {
    puts "PASS  $name: $detail"
  } else {
    puts "FAIL  $name: $detail"
    incr failures
  }
}

if {![file exists $check_db]} {
  puts "FAIL  inputs: $check_db is missing"
  exit 1
}
puts "checking $check_db"
read_db $check_db
set block [ord::get_db_block]

# Find the one scan input or scan port that a net feeds
# Repair can put buffers and inverters on a chain, so they are passed.
proc next_stage {net} {
  set loads [chain_loads $net]
  if {[llength $loads] == 0} {
    return [list none ""]
  }
  if {[llength $loads] > 1} {
    return [list fork ""]
  }
  set load [lindex $loads 0]
  if {[string match *dbBTerm* $load]} {
    return [list port $load]
  }
  return [list flop [$load getInst]]
}

# Collect the scan inputs and scan ports behind a net, through buffers
proc chain_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set master [[[$iterm getInst] getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        lappend found $iterm
      } elseif {[regexp {^(BUF|INV|HB)} $master] && $pin eq "A"} {
        set out [[[$iterm getInst] findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend found {*}[chain_loads $out]
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found $bterm
    }
  }
  return $found
}

# Find the clock port behind a clock pin, through buffers and clock gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Trace each chain from its scan-in port
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set seen {}
set lengths {}
for {set index 0} {$index < 16} {incr index} {
  set bterm [$block findBTerm "scan_in\[$index\]"]
  set net [$bterm getNet]
  set chain {}
  set clocks {}
  set ending ""
  while {1} {
    lassign [next_stage $net] kind object
    if {$kind eq "flop"} {
      if {[dict exists $seen [$object getName]] || [llength $chain] > $scan_flops} {
        set ending "loop at [$object getName]"
        break
      }
      dict set seen [$object getName] $index
      lappend chain $object
      dict set clocks [clock_port [$object findITerm CLK]] 1
      set net [[$object findITerm QN] getNet]
    } elseif {$kind eq "port"} {
      set ending [$object getName]
      break
    } else {
      set ending $kind
      break
    }
  }
  set domains [dict keys $clocks]
  set last [expr {[llength $chain] ? [[lindex $chain end] getName] : "none"}]
  check "chain $index ends" [expr {$ending eq "scan_out\[$index\]"}] \
    "[llength $chain] flops from scan_in\[$index\] to $ending"
  check "chain $index domain" [expr {[llength $domains] == 1 && [lindex $domains 0] in {clk_core clk_apb}}] \
    "clocked by [join $domains {, }]"
  check "chain $index last stage" [expr {![string match *_sync.meta_reg $last]}] "last flop $last"
  lappend lengths [llength $chain]
}

# Every scan flop is on exactly one chain
check "chain coverage" [expr {[dict size $seen] == $scan_flops}] \
  "[dict size $seen] of $scan_flops scan flops on the 16 chains"
set longest [tcl::mathfunc::max {*}$lengths]
puts "chain lengths: [join $lengths { }], longest $longest"

if {$failures > 0} {
  puts "check_chains: $failures check(s) failed"
  exit 1
}
puts "check_chains: all checks passed"

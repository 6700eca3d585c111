# Third stepping: reset synchronizer placement

# Fix the APB reset synchronizer beside the APB registers
# Left to the placer, it sat beside its reset port on the west edge and
# shared a clock leaf with the APB registers 200 um east, whose pins then
# read 158 ps of clock slew. It is fixed before global placement. The core
# reset synchronizer stays with the placer: fixed at the middle of the die,
# it drew the south-west port queue out of its band (57.7% inside).
set pnr_dir [expr {[info exists ::env(PNR_DIR)] ? $::env(PNR_DIR) : "build/pnr_eco2"}]
read_db $pnr_dir/2_scan.odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# x and y in um
set targets {
  u_rst_apb_sync {217.0 70.2}
}

proc row_at {block y} {
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax]} {
      return $row
    }
  }
  error "no row at y $y"
}

foreach {prefix spot} $targets {
  lassign $spot x_um y_um
  set row [row_at $block [expr {round($y_um * $dbu)}]]
  lassign [$row getOrigin] row_x row_y
  set site_width [[$row getSite] getWidth]
  set x [expr {$row_x + round(($x_um * $dbu - $row_x) / $site_width) * $site_width}]
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match "${prefix}.*_reg" [$inst getName]] && ![[$inst getMaster] isBlock]} {
      lappend flops $inst
    }
  }
  if {[llength $flops] != 2} {
    error "$prefix: [llength $flops] flops found, 2 expected"
  }

  # Place the two flops side by side in one row
  foreach inst $flops {
    $inst setOrient [$row getOrient]
    $inst setLocation $x $row_y
    $inst setPlacementStatus FIRM
    puts [format "reset place: %s at %.3f %.3f um, fixed" [$inst getName] [expr {$x / double($dbu)}] [expr {$row_y / double($dbu)}]]
    set x [expr {$x + [[$inst getMaster] getWidth] + 2 * $site_width}]
  }
}

write_db $pnr_dir/2_scan.odb

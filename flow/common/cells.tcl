# =============================================================================
# cells.tcl
# Cell counts, area and utilization of the block
# =============================================================================

# Utilization is given twice: the standard-cell area over the rows, which
# leave out the macros and their halos as at the floorplan, and the cells,
# taps and macros over the whole core.
proc report_cells {file} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set counts [dict create flops 0 {clock gates} 0 {buffers and inverters} 0 logic 0 taps 0 fill 0 macros 0]
  set areas  [dict map {kind count} $counts {expr 0.0}]
  set slvt   0
  set cells  0
  set spares 0
  set spare_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    set area   [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    switch -glob -- $name {
      SDFH*    { set kind flops }
      ICG*     { set kind {clock gates} }
      BUF* -
      INV* -
      HB*      { set kind {buffers and inverters} }
      TAPCELL* { set kind taps }
      FILLER* -
      DECAP*   { set kind fill }
      fakeram* { set kind macros }
      default  { set kind logic }
    }
    dict incr counts $kind
    dict set areas $kind [expr {[dict get $areas $kind] + $area}]
    if {[string match spare_* [$inst getName]]} {
      incr spares
      set spare_area [expr {$spare_area + $area}]
    }
    if {$kind ni {taps fill macros}} {
      incr cells
      if {[string match *_SL $name]} {
        incr slvt
      }
    }
  }

  set core      [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
  set free_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set free_area [expr {$free_area + [$box dx] * [$box dy] / double($dbu * $dbu)}]
  }
  set placed_area 0.0
  foreach kind {flops {clock gates} {buffers and inverters} logic} {
    set placed_area [expr {$placed_area + [dict get $areas $kind]}]
  }

  set report [open $file w]
  puts $report [format "%-24s %7s %10s" kind cells "area um2"]
  dict for {kind count} $counts {
    puts $report [format "%-24s %7d %10.1f" $kind $count [dict get $areas $kind]]
  }
  puts $report [format "%-24s %7d %10.1f" "standard cells" $cells $placed_area]
  puts $report [format "%-24s %7d %10.1f" "of which spares" $spares $spare_area]
  puts $report [format "%-24s %9.1f %%" "SLVT share" [expr {100.0 * $slvt / $cells}]]
  puts $report [format "%-24s %9.1f %%" "utilization of rows" [expr {100.0 * $placed_area / $free_area}]]
  puts $report [format "%-24s %9.1f %%" "utilization of core" \
    [expr {100.0 * ($placed_area + [dict get $areas taps] + [dict get $areas macros]) / $core_area}]]
  close $report
}

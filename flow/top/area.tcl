# =============================================================================
# area.tcl
# Spine cell counts, area and utilization
# =============================================================================

# The banks are counted apart. Utilization of the rows is the standard-cell
# area over the spine's rows, and utilization of the core counts cells, taps
# and banks over the whole die.
proc report_spine_area {file} {
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set counts [dict create flops 0 {clock gates} 0 {buffers and inverters} 0 logic 0 taps 0 fill 0 banks 0]
  set areas  [dict map {kind count} $counts {expr 0.0}]
  set slvt   0
  set cells  0
  set spares 0
  set spare_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    set area   [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
      set kind banks
    } else {
      switch -glob -- $name {
        SDFH*    { set kind flops }
        ICG*     { set kind {clock gates} }
        BUF* -
        INV* -
        HB*      { set kind {buffers and inverters} }
        TAPCELL* { set kind taps }
        FILLER* -
        DECAP*   { set kind fill }
        default  { set kind logic }
      }
    }
    dict incr counts $kind
    dict set areas $kind [expr {[dict get $areas $kind] + $area}]
    if {[string match spare_* [$inst getName]]} {
      incr spares
      set spare_area [expr {$spare_area + $area}]
    }
    if {$kind ni {taps fill banks}} {
      incr cells
      if {[string match *_SL $name]} {
        incr slvt
      }
    }
  }

  set core      [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
  set row_area  0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [$box dx] * [$box dy] / double($dbu * $dbu)}]
  }
  set cell_area 0.0
  foreach kind {flops {clock gates} {buffers and inverters} logic} {
    set cell_area [expr {$cell_area + [dict get $areas $kind]}]
  }

  set report [open $file w]
  puts $report [format "%-24s %7s %10s" kind cells "area um2"]
  dict for {kind count} $counts {
    puts $report [format "%-24s %7d %10.1f" $kind $count [dict get $areas $kind]]
  }
  puts $report [format "%-24s %7d %10.1f" "standard cells" $cells $cell_area]
  puts $report [format "%-24s %7d %10.1f" "of which spares" $spares $spare_area]
  puts $report [format "%-24s %9.1f %%" "SLVT share" [expr {100.0 * $slvt / $cells}]]
  puts $report [format "%-24s %9.1f %%" "utilization of rows" [expr {100.0 * $cell_area / $row_area}]]
  puts $report [format "%-24s %9.1f %%" "utilization of core" \
    [expr {100.0 * ($cell_area + [dict get $areas taps] + [dict get $areas banks]) / $core_area}]]
  close $report
}

# =============================================================================
# pins.tcl
# Top pins at the two ends of the spine
# =============================================================================

set_thread_count 4
source flow/common/libraries.tcl
source flow/top/views.tcl
read_liberty $bank_liberty
read_db build/top/pdn.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Spine span
# -----------------------------------------------------------------------------
# The spine is where the cell rows are.
set spine_west {}
set spine_east {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {$spine_west eq "" || [$box xMin] < $spine_west} {
    set spine_west [$box xMin]
  }
  if {$spine_east eq "" || [$box xMax] > $spine_east} {
    set spine_east [$box xMax]
  }
}
set die        [$block getDieArea]
set die_width  [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set pin_west   [expr {$spine_west / double($dbu)}]
set pin_east   [expr {$spine_east / double($dbu)}]

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------
# Every pin lies within the spine's span, because a bank blocks M1 to M6 and
# the top has no horizontal signal layer over it. Requests and predictions
# face the fetch unit on the north edge, the rest the south edge. Pins are
# placed after the grid so that they keep clear of its straps.
set north_pins {}
set south_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  if {[string match req_* $name] || [string match pred_* $name]} {
    lappend north_pins $name
  } else {
    lappend south_pins $name
  }
}
set_io_pin_constraint -pin_names $north_pins -region top:${pin_west}-${pin_east}
set_io_pin_constraint -pin_names $south_pins -region bottom:${pin_west}-${pin_east}
place_pins -hor_layers {M6} -ver_layers {M5 M7} \
  -exclude left:* -exclude right:* \
  -exclude top:0-${pin_west}    -exclude top:${pin_east}-${die_width} \
  -exclude bottom:0-${pin_west} -exclude bottom:${pin_east}-${die_width}

# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------
set count {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set edge  [expr {[$box yMin] == 0 ? "south" : "north"}]
      dict incr count "$edge $layer"
    }
  }
}
set report [open build/top/pins.rpt w]
puts $report [format "spine span      %8.3f to %8.3f um" $pin_west $pin_east]
dict for {key pins} [lsort -stride 2 -index 0 $count] {
  puts $report [format "%-15s %8d" $key $pins]
}
close $report

write_db build/top/pins.odb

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
# The spine lies between the two columns of banks. Pins keep 0.5 um from the
# banks' edges, where the banks' blockages begin. Release 1.1 kept them to the
# cell rows, 1.08 um in; at 26 um the rows' span gave the north edge 384 pin
# places for 407 pins.
set die        [$block getDieArea]
set die_center [expr {([$die xMin] + [$die xMax]) / 2.0}]
set spine_west [$die xMin]
set spine_east [$die xMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {([$box xMin] + [$box xMax]) / 2.0 < $die_center} {
    set spine_west [expr {max($spine_west, [$box xMax])}]
  } else {
    set spine_east [expr {min($spine_east, [$box xMin])}]
  }
}
set pin_margin 0.5
set die_width  [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set pin_west   [expr {$spine_west / double($dbu) + $pin_margin}]
set pin_east   [expr {$spine_east / double($dbu) - $pin_margin}]

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------
# Every pin lies within the spine's span, because a bank blocks M1 to M6 and
# the top has no horizontal signal layer over it. Requests and predictions
# face the fetch unit on the north edge; updates, configuration and status
# the south edge. Test ports go to the edge of the half where their chain
# lies (specification, section on the floorplan): the chains of the north
# banks (scan_in and scan_out 0 to 18 for u_bank_0, 38 to 56 for u_bank_2)
# and the upper twelve spine chains (88 to 99) on the north edge, the rest,
# scan_en, scan_clk and test_mode on the south edge. Before release 1.2 all
# test ports stood on the south edge, and 100 long scan nets ran up the spine
# to the north half. Pins are placed after the grid so that they keep clear of
# its straps.
proc north_scan_port {name} {
  if {![regexp {^scan_(in|out)\[(\d+)\]$} $name -> kind index]} {
    return 0
  }
  return [expr {($index <= 18) || ($index >= 38 && $index <= 56) || ($index >= 88 && $index <= 99)}]
}
set north_pins {}
set south_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  if {[string match req_* $name] || [string match pred_* $name] || [north_scan_port $name]} {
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

# =============================================================================
# outline_dump.tcl
# Facts of a placed or routed top for the outline measurement
# =============================================================================
#
# Reads OUTLINE_DB (a top database after placement or later), routes it
# globally with the flow's layers, and writes to OUTLINE_DIR:
#   segments.txt  the global routes, net by net
#   facts.txt     die, banks, rows, tracks, supply wires, pins, cells
# scripts/outline_usage.py turns these into the usage tables and the map.
# Nothing is written back to the database.

set db_file $::env(OUTLINE_DB)
set out_dir $::env(OUTLINE_DIR)
file mkdir $out_dir

source flow/common/libraries.tcl
source flow/top/views.tcl
read_liberty $bank_liberty
read_db $db_file

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set facts [open $out_dir/facts.txt w]
puts $facts "dbu [$block getDbUnitsPerMicron]"

set die [$block getDieArea]
puts $facts "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

# Banks and other blocks
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set box [$inst getBBox]
    puts $facts "block [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getOrient]"
  }
}

# Rows
foreach row [$block getRows] {
  set box [$row getBBox]
  puts $facts "row [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# Standard cells: area and place
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set kind [expr {[$master isCore] ? "core" : "other"}]
  if {[string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]} {
    set kind physical
  }
  puts $facts "cell $kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# Track grids of the routing layers
foreach name {M2 M3 M4 M5 M6 M7} {
  set layer [$tech findLayer $name]
  set grid  [$block findTrackGrid $layer]
  set dir   [expr {[$layer getDirection] eq "HORIZONTAL" ? "horizontal" : "vertical"}]
  if {$dir eq "horizontal"} {
    set coords [$grid getGridY]
  } else {
    set coords [$grid getGridX]
  }
  puts $facts "tracks $name $dir [$layer getWidth] [$layer getSpacing] [join $coords { }]"
}

# Supply wires of the grid
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [$box getTechLayer]
      puts $facts "strap [$net getName] [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
}

# Top pins
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $facts "pin [$bterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
}

close $facts

# -----------------------------------------------------------------------------
# Global route with the flow's layers
# -----------------------------------------------------------------------------
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -allow_congestion -congestion_report_file $out_dir/congestion.rpt -verbose
write_global_route_segments $out_dir/segments.txt

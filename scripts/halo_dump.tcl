# =============================================================================
# halo_dump.tcl
# Facts of the bank around its SRAM macros
# =============================================================================

source flow/common/technology.tcl
source flow/common/libraries.tcl

set db_file [expr {[info exists ::env(HALO_DB)] ? $::env(HALO_DB) : "build/bank/final.odb"}]
set gr_file [expr {[info exists ::env(HALO_GR_DB)] ? $::env(HALO_GR_DB) : ""}]
set out_dir $::env(HALO_DIR)
file mkdir $out_dir

read_db $db_file

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set facts [open $out_dir/facts.txt w]

proc box_text {box} {
  return "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------
puts $facts "section design"
puts $facts "database $db_file"
puts $facts "dbu [$block getDbUnitsPerMicron]"
puts $facts "die [box_text [$block getDieArea]]"
puts $facts "end design"

# -----------------------------------------------------------------------------
# Macros and their masters
# -----------------------------------------------------------------------------
puts $facts "section macros"
set macros {}
set masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  lappend macros $inst
  if {[lsearch -exact $masters $master] < 0} {
    lappend masters $master
  }
  puts $facts "macro [$inst getName] [$master getName] [$inst getOrient] [box_text [$inst getBBox]]"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set net_name [expr {$net eq "NULL" ? "-" : [$net getName]}]
    puts $facts "term [$inst getName] [[$iterm getMTerm] getName] [[$iterm getMTerm] getSigType] $net_name [box_text [$iterm getBBox]]"
  }
}
puts $facts "end macros"

# Pins and blockages in the master's own frame
puts $facts "section macro_masters"
foreach master $masters {
  set name [$master getName]
  puts $facts "master $name [$master getWidth] [$master getHeight]"
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        puts $facts "pin $name [$mterm getName] [$mterm getSigType] [[$box getTechLayer] getName] [box_text $box]"
      }
    }
  }
  foreach box [$master getObstructions] {
    puts $facts "obs $name [[$box getTechLayer] getName] [box_text $box]"
  }
}
puts $facts "end macro_masters"

# -----------------------------------------------------------------------------
# Routing tracks and design rules
# -----------------------------------------------------------------------------
puts $facts "section tracks"
foreach grid [$block getTrackGrids] {
  set layer [$grid getTechLayer]
  foreach axis {X Y} {
    set coords [$grid getGrid$axis]
    if {[llength $coords] > 1} {
      puts $facts "track [$layer getName] [string tolower $axis] [lindex $coords 0] [expr {[lindex $coords 1] - [lindex $coords 0]}] [llength $coords]"
    }
  }
}
puts $facts "end tracks"

# The cut layers keep their spacing in LEF58 properties, which the database
# does not read back, so the layer blocks of the technology LEF are copied.
puts $facts "section rules"
foreach name {M1 M2 M3 M4 V1 V2 V3} {
  set layer [$tech findLayer $name]
  puts $facts "layer $name [$layer getType] [$layer getWidth] [$layer getSpacing] [$layer getPitch]"
}
set lef_file $platform_dir/lef/asap7_tech_1x_201209.lef
puts $facts "lef_file $lef_file"
set lef [open $lef_file]
set copying 0
while {[gets $lef line] >= 0} {
  if {[regexp {^LAYER\s+(\S+)} $line -> name]} {
    set copying [expr {$name in {M1 M2 M3 M4 V1 V2 V3}}]
  }
  if {$copying} {
    puts $facts "lef $line"
  }
  if {[regexp {^END\s+(\S+)} $line]} {
    set copying 0
  }
}
close $lef
puts $facts "end rules"

# M1 and M2 shapes of the RVT cells, for their clearance to the boundary
puts $facts "section cell_shapes"
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if {![string match *_ASAP7_75t_R $name]} {
      continue
    }
    puts $facts "cell_master $name [$master getType] [$master getWidth] [$master getHeight]"
    foreach mterm [$master getMTerms] {
      set kind [expr {[$mterm getSigType] in {POWER GROUND} ? "supply" : "signal"}]
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          set layer [$box getTechLayer]
          if {$layer ne "NULL" && [$layer getName] in {M1 M2}} {
            puts $facts "cell_shape $name $kind [$layer getName] [box_text $box]"
          }
        }
      }
    }
    foreach box [$master getObstructions] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getName] in {M1 M2}} {
        puts $facts "cell_shape $name obs [$layer getName] [box_text $box]"
      }
    }
  }
}
puts $facts "end cell_shapes"

# -----------------------------------------------------------------------------
# Rows and placed cells
# -----------------------------------------------------------------------------
puts $facts "section rows"
foreach row [$block getRows] {
  puts $facts "row [$row getName] [$row getOrient] [box_text [$row getBBox]]"
}
puts $facts "end rows"

puts $facts "section cells"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  puts $facts "cell [$inst getName] [$master getName] [$master getType] [$inst getPlacementStatus] [box_text [$inst getBBox]]"
}
puts $facts "end cells"

# -----------------------------------------------------------------------------
# Power grid
# -----------------------------------------------------------------------------
# Every wire of the grid is written, with the cuts from M4 to M5 that join
# the macros. Other cuts are counted by layer pair.
puts $facts "section power"
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  set net_name [$net getName]
  array unset cut_count
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        puts $facts "strap $net_name [[$box getTechLayer] getName] [$box getWireShapeType] [box_text $box]"
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        set via [$box getTechVia]
      }
      set pair "[[$via getBottomLayer] getName]-[[$via getTopLayer] getName]"
      incr cut_count($pair)
      if {$pair eq "M4-M5"} {
        puts $facts "supply_via $net_name $pair [box_text $box]"
      }
    }
  }
  foreach pair [lsort [array names cut_count]] {
    puts $facts "supply_via_count $net_name $pair $cut_count($pair)"
  }
}
puts $facts "end power"

# -----------------------------------------------------------------------------
# Signal routes near the macros
# -----------------------------------------------------------------------------
# Nets on macro pins are written whole, so that a pin's route can be followed
# to its first cut. Other signal nets give the shapes within 2.6 um of a macro.
set dbu    [$block getDbUnitsPerMicron]
set margin [expr {round(2.6 * $dbu)}]
set zones {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend zones [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
set pin_nets {}
foreach inst $macros {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set pin_nets [$net getName] 1
    }
  }
}

puts $facts "section routes"
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set net_name [$net getName]
  set whole [dict exists $pin_nets $net_name]
  $walker begin $wire
  while {[$walker next $shape]} {
    set x0 [$shape xMin]
    set y0 [$shape yMin]
    set x1 [$shape xMax]
    set y1 [$shape yMax]
    if {!$whole} {
      set near 0
      foreach zone $zones {
        lassign $zone zx0 zy0 zx1 zy1
        if {$x1 >= $zx0 && $x0 <= $zx1 && $y1 >= $zy0 && $y0 <= $zy1} {
          set near 1
          break
        }
      }
      if {!$near} {
        continue
      }
    }
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set cut "[[$via getBottomLayer] getName]-[[$via getTopLayer] getName]"
      puts $facts "via $net_name [$net getSigType] $whole $cut $x0 $y0 $x1 $y1"
    } else {
      puts $facts "wire $net_name [$net getSigType] $whole [[$shape getTechLayer] getName] $x0 $y0 $x1 $y1"
    }
  }
}
puts $facts "end routes"

# -----------------------------------------------------------------------------
# Global route after repair
# -----------------------------------------------------------------------------
# The routed database is dropped and the repaired one read in its place,
# because one session holds one design.
puts $facts "section global_route"
if {$gr_file eq ""} {
  puts $facts "skipped no database after repair at global route was given"
} else {
  odb::dbChip_destroy [[ord::get_db] getChip]
  read_db $gr_file
  set block [ord::get_db_block]
  set tech  [[ord::get_db] getTech]

  # Layers and adjustment of the bank's global route
  set start [clock milliseconds]
  set_routing_layers -signal M2-M6 -clock M4-M6
  set_global_routing_layer_adjustment M2-M6 0.25
  global_route -allow_congestion -congestion_report_file $out_dir/congestion.rpt
  set seconds [expr {([clock milliseconds] - $start) / 1000.0}]

  puts $facts "gr_database $gr_file"
  puts $facts "gr_seconds $seconds"
  puts $facts "gr_adjustment M2-M6 0.25"
  set grid [$block getGCellGrid]
  set grid_x [$grid getGridX]
  set grid_y [$grid getGridY]
  puts $facts "gcell_x [join $grid_x { }]"
  puts $facts "gcell_y [join $grid_y { }]"
  set layers {}
  foreach name {M2 M3 M4 M5 M6} {
    lappend layers [$tech findLayer $name]
  }
  puts $facts "gcell_layers M2 M3 M4 M5 M6"
  for {set i 0} {$i < [llength $grid_x]} {incr i} {
    for {set j 0} {$j < [llength $grid_y]} {incr j} {
      set values {}
      foreach layer $layers {
        lappend values [$grid getCapacity $layer $i $j] [$grid getUsage $layer $i $j]
      }
      puts $facts "gcell $i $j [join $values { }]"
    }
  }
}
puts $facts "end global_route"

close $facts
puts "halo facts: $out_dir/facts.txt"

# =============================================================================
# spare_dump.tcl
# Spare cells, their ties and the registers of a level
# =============================================================================

set floorplan_file $::env(SPARE_FLOORPLAN_DB)
set final_file     $::env(SPARE_FINAL_DB)
set gr_file        $::env(SPARE_GR_DB)

proc box_text {box} {
  return "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

proc spares {block} {
  return [lsort -dictionary -index 0 [lmap inst [$block getInsts] {
    if {![string match spare_c* [$inst getName]]} continue
    list [$inst getName] $inst
  }]]
}

# The database calls a fixed placement FIRM
proc spare_text {inst} {
  lassign [$inst getLocation] x y
  set status [expr {[$inst isFixed] ? "FIXED" : [$inst getPlacementStatus]}]
  return "[$inst getName] [[$inst getMaster] getName] $status [$inst getOrient] $x $y [box_text [$inst getBBox]]"
}

# -----------------------------------------------------------------------------
# Planted faults
# -----------------------------------------------------------------------------
# With SPARE_FAULT set, a copy of the final database gets one fault and no
# facts are written. The flow marks the spares and their tie nets
# dont-touch, which is lifted from the spare that is removed or resized.
proc release {inst} {
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 0
    }
  }
}

if {[info exists ::env(SPARE_FAULT)]} {
  set fault $::env(SPARE_FAULT)
  read_db $final_file
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set found [spares $block]
  switch $fault {
    removed {
      set inst [lindex [lsearch -inline -regexp -index 0 $found {_xor2_\d+$}] 1]
      puts "spare fault: removed [$inst getName]"
      release $inst
      odb::dbInst_destroy $inst
    }
    resized {
      set inst [lindex [lsearch -inline -regexp -index 0 $found {_nand2_\d+$}] 1]
      puts "spare fault: [$inst getName] resized to NAND2x2_ASAP7_75t_R"
      release $inst
      $inst swapMaster [[ord::get_db] findMaster NAND2x2_ASAP7_75t_R]
    }
    moved {
      # The first cluster moves 40 um toward the middle of the die
      set cluster [lindex [regexp -inline {^spare_c\d+_} [lindex $found 0 0]] 0]
      set die_middle [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]
      set step [expr {round(40.0 * $dbu)}]
      foreach entry [lsearch -all -inline -glob -index 0 $found ${cluster}*] {
        set inst [lindex $entry 1]
        lassign [$inst getLocation] x y
        set shift [expr {$y < $die_middle ? $step : -$step}]
        $inst setPlacementStatus PLACED
        $inst setLocation $x [expr {$y + $shift}]
        $inst setPlacementStatus FIRM
      }
      puts "spare fault: cluster ${cluster} moved [expr {$shift / double($dbu)}] um in y"
    }
    default {
      error "unknown spare fault $fault"
    }
  }
  write_db $::env(SPARE_FAULT_DB)
  exit 0
}

set facts [open $::env(SPARE_FACTS) w]

# -----------------------------------------------------------------------------
# Spares as placed at the floorplan
# -----------------------------------------------------------------------------
read_db $floorplan_file
set block [ord::get_db_block]
puts $facts "section placed"
puts $facts "database $floorplan_file"
foreach entry [spares $block] {
  puts $facts "spare [spare_text [lindex $entry 1]]"
}
puts $facts "end placed"

# -----------------------------------------------------------------------------
# Final database
# -----------------------------------------------------------------------------
# One session holds one design, so the floorplan is dropped first
odb::dbChip_destroy [[ord::get_db] getChip]
read_db $final_file
set block [ord::get_db_block]

puts $facts "section design"
puts $facts "database $final_file"
puts $facts "dbu [$block getDbUnitsPerMicron]"
puts $facts "die [box_text [$block getDieArea]]"
puts $facts "end design"

# Drivers and load count of a net
proc net_ends {net} {
  set drivers {}
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend drivers "port/[$bterm getName]"
    } else {
      incr loads
    }
  }
  if {[llength $drivers] == 0} {
    set drivers -
  }
  return [list [join $drivers ,] $loads]
}

# -----------------------------------------------------------------------------
# Spares and their pins
# -----------------------------------------------------------------------------
puts $facts "section spares"
foreach entry [spares $block] {
  set inst [lindex $entry 1]
  puts $facts "spare [spare_text $inst]"
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set direction [expr {[$iterm isOutputSignal] ? "output" : "input"}]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      set net_text "- - - 0"
    } else {
      set net_text "[$net getName] [$net getSigType] [join [net_ends $net] { }]"
    }
    puts $facts "pin [$inst getName] [[$iterm getMTerm] getName] $direction $net_text"
  }
}
puts $facts "end spares"

# -----------------------------------------------------------------------------
# Registers and standard cells
# -----------------------------------------------------------------------------
# Standard cells leave out taps, fill and blocks, as the flow's cell counts do
puts $facts "section cells"
set count 0
set area  0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  incr count
  set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  if {[regexp {^(SDF|DFF|ASYNC_DFF)} $name] && ![string match spare_c* [$inst getName]]} {
    puts $facts "register [$inst getName] $name [box_text [$inst getBBox]]"
  }
}
puts $facts "standard $count $area"
puts $facts "end cells"

# -----------------------------------------------------------------------------
# Global route after repair
# -----------------------------------------------------------------------------
# The final design is dropped and the database after repair at global route
# is routed globally again, with the layers and adjustment of its level.
odb::dbChip_destroy [[ord::get_db] getChip]
read_db $gr_file
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

switch [$block getName] {
  tobago_bank {
    set layer_names {M2 M3 M4 M5 M6}
    set adjustment  "M2-M6 0.25"
    set_routing_layers -signal M2-M6 -clock M4-M6
    set_global_routing_layer_adjustment M2-M6 0.25
  }
  tobago_bpu {
    set layer_names {M2 M3 M4 M5 M6 M7}
    set adjustment  none
    set_routing_layers -signal M2-M7 -clock M4-M7
  }
  default {
    error "$gr_file holds [$block getName], not tobago_bank or tobago_bpu"
  }
}

# Overflow is reported as use above capacity rather than stopping the route
global_route -allow_congestion

puts $facts "section global_route"
puts $facts "database $gr_file"
puts $facts "die [box_text [$block getDieArea]]"
puts $facts "layers [join $layer_names { }]"
puts $facts "adjustment $adjustment"
set grid   [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
puts $facts "gcell_x [join $grid_x { }]"
puts $facts "gcell_y [join $grid_y { }]"
set layers [lmap name $layer_names {$tech findLayer $name}]
for {set i 0} {$i < [llength $grid_x]} {incr i} {
  for {set j 0} {$j < [llength $grid_y]} {incr j} {
    set values {}
    foreach layer $layers {
      lappend values [$grid getCapacity $layer $i $j] [$grid getUsage $layer $i $j]
    }
    puts $facts "gcell $i $j [join $values { }]"
  }
}
puts $facts "end global_route"

close $facts
puts "spare facts: $::env(SPARE_FACTS)"

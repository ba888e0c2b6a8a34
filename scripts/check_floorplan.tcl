# =============================================================================
# check_floorplan.tcl
# Floorplan and scan rules of a placed level
# =============================================================================

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------
set level    $::env(FLOORPLAN_LEVEL)
set def_file $::env(FLOORPLAN_DEF)
set settings {}
if {[info exists ::env(FLOORPLAN_SETTINGS)]} {
  set settings $::env(FLOORPLAN_SETTINGS)
}
set start_def {}
if {[info exists ::env(FLOORPLAN_START_DEF)]} {
  set start_def $::env(FLOORPLAN_START_DEF)
}

if {$level ni {bank top}} {
  puts "FLOORPLAN FAIL level: $level is neither bank nor top"
  exit 1
}

foreach lef $::env(FLOORPLAN_LEFS) {
  read_lef $lef
}
read_def $def_file

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Rules
# -----------------------------------------------------------------------------
set utilization_target_pct    56.0
set utilization_tolerance_pct 2.0
set channel_max_um            10.0
set chain_max_flops           200
set slvt_max_pct              25.0

if {$level eq "bank"} {
  set lowest_layer  M2
  set highest_layer M6
  set supply_top    M6
} else {
  set lowest_layer  M2
  set highest_layer M7
  set supply_top    M9
}

# -----------------------------------------------------------------------------
# Helpers
# -----------------------------------------------------------------------------
set failures 0

proc fail {rule message} {
  puts "FLOORPLAN FAIL $rule: $message"
  incr ::failures
}

proc report {name value} {
  puts [format "FLOORPLAN %-28s %s" $name $value]
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc layer_level {name} {
  set layer [[[ord::get_db] getTech] findLayer $name]
  return [$layer getRoutingLevel]
}

# Area of the union of rectangles {x0 y0 x1 y1}, by coordinate compression
proc union_area {rectangles} {
  set xs {}
  set ys {}
  foreach rectangle $rectangles {
    lassign $rectangle x0 y0 x1 y1
    lappend xs $x0 $x1
    lappend ys $y0 $y1
  }
  set xs [lsort -real -unique $xs]
  set ys [lsort -real -unique $ys]
  set area 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set xa [lindex $xs $i]
    set xb [lindex $xs [expr {$i + 1}]]
    set xm [expr {($xa + $xb) / 2.0}]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set ya [lindex $ys $j]
      set yb [lindex $ys [expr {$j + 1}]]
      set ym [expr {($ya + $yb) / 2.0}]
      foreach rectangle $rectangles {
        lassign $rectangle x0 y0 x1 y1
        if {$xm > $x0 && $xm < $x1 && $ym > $y0 && $ym < $y1} {
          set area [expr {$area + ($xb - $xa) * ($yb - $ya)}]
          break
        }
      }
    }
  }
  return $area
}

proc clip {rectangle bound} {
  lassign $rectangle x0 y0 x1 y1
  lassign $bound bx0 by0 bx1 by1
  return [list [expr {max($x0, $bx0)}] [expr {max($y0, $by0)}] \
               [expr {min($x1, $bx1)}] [expr {min($y1, $by1)}]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc is_physical {master} {
  set type [$master getType]
  return [expr {$type in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} || [string match ENDCAP* $type] \
                || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}]
}

# Standard-cell area of the components of a DEF, read as text because a
# session holds one design
proc def_cell_area {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set start [string first "\nCOMPONENTS " $text]
  set end   [string first "\nEND COMPONENTS" $text]
  set area 0.0
  foreach {match master} [regexp -all -inline -line {^\s*-\s+\S+\s+(\S+)} [string range $text $start $end]] {
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} {
      fail utilization "$master in [file tail $file] has no LEF"
    } elseif {![$cell isBlock] && ![is_physical $cell]} {
      set area [expr {$area + double([$cell getWidth]) * [$cell getHeight]}]
    }
  }
  return $area
}

proc box_list {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# -----------------------------------------------------------------------------
# Instances by kind
# -----------------------------------------------------------------------------
set macros     {}
set cells      {}
set physical   {}
set scan_flops {}
set spares     {}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[is_physical $master]} {
    lappend physical $inst
  } else {
    lappend cells $inst
    if {[string match spare_* [$inst getName]]} {
      lappend spares $inst
    } elseif {[$master findMTerm SI] ne "NULL" && [$master findMTerm SE] ne "NULL"} {
      lappend scan_flops $inst
    }
  }
}

report cells    [llength $cells]
report macros   [llength $macros]
report physical [llength $physical]
report spares   [llength $spares]

# -----------------------------------------------------------------------------
# Outline and keep-outs
# -----------------------------------------------------------------------------
set die  [box_list [$block getDieArea]]
set core [box_list [$block getCoreArea]]
lassign $die die_x0 die_y0 die_x1 die_y1
report die_um [format "%.3f x %.3f" [um [expr {$die_x1 - $die_x0}]] [um [expr {$die_y1 - $die_y0}]]]

set keepouts {}
foreach macro $macros {
  set box  [box_list [$macro getBBox]]
  set halo [$macro getHalo]
  if {$halo ne "NULL"} {
    set left   [$halo xMin]
    set bottom [$halo yMin]
    set right  [$halo xMax]
    set top    [$halo yMax]
  } elseif {$level eq "bank"} {
    fail keepout "[$macro getName] has no halo"
    continue
  } else {
    continue
  }
  lassign $box x0 y0 x1 y1
  lappend keepouts [list [$macro getName] $box \
    [list [expr {$x0 - $left}] [expr {$y0 - $bottom}] [expr {$x1 + $right}] [expr {$y1 + $top}]]]
}

foreach keepout $keepouts {
  lassign $keepout name box ring
  set intruders {}
  foreach inst [concat $cells $physical] {
    if {[overlaps [box_list [$inst getBBox]] $ring]} {
      lappend intruders [$inst getName]
    }
  }
  if {[llength $intruders] > 0} {
    fail keepout "[llength $intruders] cells lie inside the halo of $name, first [lindex $intruders 0]"
  }
}

# -----------------------------------------------------------------------------
# Starting utilization
# -----------------------------------------------------------------------------
# Standard-cell area after the scan swap, before the tree and repair, over the
# core outside macros and their halos. Placement resizes and buffers cells, so
# the area is read from the database written before it where one is given.
# The band is 2 points because the outline's width is rounded up to the
# 0.432 um placement grid, which alone moves the figure by up to 0.6 points,
# and the rows cut at the halos move the free area by about as much again.
set cell_area 0.0
foreach inst $cells {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
report placed_cell_area_um2 [format "%.1f" [expr {$cell_area / $dbu / $dbu}]]
if {$start_def ne ""} {
  set cell_area [def_cell_area $start_def]
}
set blocked {}
foreach keepout $keepouts {
  lappend blocked [clip [lindex $keepout 2] $core]
}
lassign $core core_x0 core_y0 core_x1 core_y1
set core_area [expr {double($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set free_area [expr {$core_area - [union_area $blocked]}]
set utilization [expr {100.0 * $cell_area / $free_area}]

report start_cell_area_um2 [format "%.1f" [expr {$cell_area / $dbu / $dbu}]]
report free_area_um2       [format "%.1f" [expr {$free_area / $dbu / $dbu}]]
report utilization_pct     [format "%.2f" $utilization]

if {$level eq "bank"} {
  if {abs($utilization - $utilization_target_pct) > $utilization_tolerance_pct} {
    fail utilization [format "%.2f%% is outside %.0f%% +/- %.0f points" \
      $utilization $utilization_target_pct $utilization_tolerance_pct]
  }
}

# -----------------------------------------------------------------------------
# Macro orientation and channels
# -----------------------------------------------------------------------------
lassign $die die_x0 die_y0 die_x1 die_y1
set die_center_x [expr {($die_x0 + $die_x1) / 2.0}]
set die_center_y [expr {($die_y0 + $die_y1) / 2.0}]

if {$level eq "bank"} {
  # fakeram pins lie on the macro's west edge, so MY faces them east
  foreach macro $macros {
    if {[$macro getOrient] ne "MY"} {
      fail orientation "[$macro getName] is [$macro getOrient], not MY"
    }
  }
} else {
  set banks {}
  foreach macro $macros {
    if {[[$macro getMaster] getName] eq "tobago_bank"} {
      lappend banks $macro
    }
  }
  if {[llength $banks] != 4} {
    fail orientation "[llength $banks] tobago_bank instances found, not 4"
  }

  set columns [dict create west {} east {}]
  foreach bank $banks {
    set name [$bank getName]
    lassign [box_list [$bank getBBox]] x0 y0 x1 y1
    set side  [expr {($x0 + $x1) / 2.0 < $die_center_x ? "west" : "east"}]
    set half  [expr {($y0 + $y1) / 2.0 > $die_center_y ? "north" : "south"}]
    set index [lindex [regexp -inline {u_bank_([0-3])$} $name] 1]
    if {$index eq ""} {
      fail orientation "$name is not one of u_bank_0 to u_bank_3"
      continue
    }
    set expected [dict get {0 {west north R0} 1 {west south R0} 2 {east north MY} 3 {east south MY}} $index]
    if {[list $side $half [$bank getOrient]] ne $expected} {
      fail orientation "$name is $side $half [$bank getOrient], not [join $expected { }]"
    }
    dict lappend columns $side [list $y0 $y1 $name]
  }

  foreach side {west east} {
    set column [lsort -real -index 0 [dict get $columns $side]]
    for {set i 0} {$i < [llength $column] - 1} {incr i} {
      lassign [lindex $column $i] lower_y0 lower_y1 lower_name
      lassign [lindex $column [expr {$i + 1}]] upper_y0 upper_y1 upper_name
      set gap [um [expr {$upper_y0 - $lower_y1}]]
      report "channel_${side}_um" [format "%.3f" $gap]
      if {$gap < 0 || $gap > $channel_max_um} {
        fail channel [format "%s to %s is %.3f um, not 0 to %.0f um" $lower_name $upper_name $gap $channel_max_um]
      }
    }
  }

  # The spine spans the gap between the two columns of banks
  set spine_x0 $die_x0
  set spine_x1 $die_x1
  foreach bank $banks {
    lassign [box_list [$bank getBBox]] x0 y0 x1 y1
    if {($x0 + $x1) / 2.0 < $die_center_x} {
      set spine_x0 [expr {max($spine_x0, $x1)}]
    } else {
      set spine_x1 [expr {min($spine_x1, $x0)}]
    }
  }
  report spine_um [format "%.3f to %.3f" [um $spine_x0] [um $spine_x1]]
}

# -----------------------------------------------------------------------------
# Pins and layers
# -----------------------------------------------------------------------------
set lowest_level  [layer_level $lowest_layer]
set highest_level [layer_level $highest_layer]
set pin_count [dict create north 0 south 0 east 0 west 0]

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name  [$bterm getName]
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes $box
    }
  }
  if {[llength $boxes] == 0} {
    fail pins "$name is not placed"
    continue
  }
  foreach box $boxes {
    set layer [[$box getTechLayer] getName]
    set routing_level [[$box getTechLayer] getRoutingLevel]
    if {$routing_level < $lowest_level || $routing_level > $highest_level} {
      fail layers "pin $name is on $layer, outside $lowest_layer to $highest_layer"
    }
  }
  lassign [box_list [lindex $boxes 0]] x0 y0 x1 y1
  set center_x [expr {($x0 + $x1) / 2.0}]
  set center_y [expr {($y0 + $y1) / 2.0}]
  if {$x1 >= $die_x1} {
    set edge east
  } elseif {$x0 <= $die_x0} {
    set edge west
  } elseif {$y1 >= $die_y1} {
    set edge north
  } elseif {$y0 <= $die_y0} {
    set edge south
  } else {
    fail pins "$name does not touch the die edge"
    continue
  }
  dict incr pin_count $edge

  if {$level eq "bank"} {
    set north_half [expr {$center_y >= $die_center_y}]
    set wants_north [regexp {^(lookup_|response_)} $name]
    if {$edge ne "east"} {
      fail pins "$name is on the $edge edge, not east"
    } elseif {$wants_north && !$north_half} {
      fail pins "$name is on the south half of the east edge, not north"
    } elseif {!$wants_north && $north_half} {
      fail pins "$name is on the north half of the east edge, not south"
    }
  } else {
    # Requests and predictions face north, updates, configuration and status
    # south. Test ports face the half where their chain lies: the chains of
    # the north banks (0 to 18 for u_bank_0, 38 to 56 for u_bank_2) and the
    # upper twelve spine chains (88 to 99) north, the rest south
    # (specification, section on the floorplan).
    set north_port [regexp {^(req_|pred_)} $name]
    if {[regexp {^scan_(in|out)\[(\d+)\]$} $name -> kind index]} {
      set north_port [expr {($index <= 18) || ($index >= 38 && $index <= 56) || ($index >= 88 && $index <= 99)}]
    }
    set wanted_edge [expr {$north_port ? "north" : "south"}]
    if {$edge ne $wanted_edge} {
      fail pins "$name is on the $edge edge, not $wanted_edge"
    } elseif {$x0 < $spine_x0 || $x1 > $spine_x1} {
      fail pins [format "%s at x %.3f um lies outside the spine" $name [um $center_x]]
    }
  }
}
report pins [join [lmap edge {north south east west} {format "%s %d" $edge [dict get $pin_count $edge]}] ", "]

# Supply wires stop at the level's own top supply layer
set supply_level [layer_level $supply_top]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $supply_level} {
        fail layers "supply net [$net getName] has a wire on [$layer getName], above $supply_top"
        break
      }
    }
  }
}

# Routing layers that the flow sets
if {[llength $settings] == 0} {
  fail layers "no flow settings were given"
} else {
  set found {}
  foreach file $settings {
    set channel [open $file]
    set text [read $channel]
    close $channel
    foreach {match low high} [regexp -all -inline {set_routing_layers[^\n]*-signal\s+\$?\{?(\w+)\}?-\$?\{?(\w+)\}?} $text] {
      lappend found [list $file $low $high]
    }
  }
  if {[llength $found] == 0} {
    fail layers "no set_routing_layers -signal in the flow settings"
  }
  foreach entry $found {
    lassign $entry file low high
    if {$low ne $lowest_layer || $high ne $highest_layer} {
      fail layers "[file tail $file] routes signals on $low-$high, not $lowest_layer-$highest_layer"
    }
  }
}

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------
proc is_buffer {master} {
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    switch [$mterm getIoType] {
      INPUT  { incr inputs }
      OUTPUT { incr outputs }
    }
  }
  return [expr {$inputs == 1 && $outputs == 1 && ![$master isSequential] && ![$master isBlock]}]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Next element of a chain on a net: a scan output port, a scan input pin or
# a hardened block's scan input, looking through buffers and inverters that
# repair may add.
proc chain_successors {net depth} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend found [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    set pin    [[$iterm getMTerm] getName]
    if {$pin eq "SI"} {
      lappend found [list flop $inst]
    } elseif {[$master isBlock] && [string match scan_in* $pin]} {
      lappend found [list block $inst $pin]
    } elseif {$depth < 16 && [is_buffer $master]} {
      set next [output_net $inst]
      if {$next ne "NULL"} {
        set found [concat $found [chain_successors $next [expr {$depth + 1}]]]
      }
    }
  }
  return $found
}

set scan_inputs {}
foreach name [lsort -dictionary [lmap bterm [$block getBTerms] {$bterm getName}]] {
  set bterm [$block findBTerm $name]
  if {[$bterm getIoType] eq "INPUT" && [string match scan_in* $name]} {
    lappend scan_inputs $bterm
  }
}
if {[llength $scan_inputs] == 0} {
  fail chains "the level has no scan input"
}

set chained 0
set longest 0
foreach bterm $scan_inputs {
  set start   [$bterm getName]
  set net     [$bterm getNet]
  set flops   0
  set blocks  {}
  set visited [dict create]
  set ending  ""
  while {$net ne "NULL"} {
    set successors [chain_successors $net 0]
    if {[llength $successors] != 1} {
      set ending "net [$net getName] after $flops flops, which has [llength $successors] scan successors"
      break
    }
    lassign [lindex $successors 0] kind object pin
    if {$kind eq "port"} {
      set ending $object
      break
    }
    if {[dict exists $visited $object]} {
      set ending "a loop at [$object getName]"
      break
    }
    dict set visited $object 1
    if {$kind eq "flop"} {
      incr flops
      set net [output_net $object]
    } else {
      lappend blocks [$object getName]
      set mterm [[$object getMaster] findMTerm [string map {scan_in scan_out} $pin]]
      set net [expr {$mterm eq "NULL" ? "NULL" : [[$object getITerm $mterm] getNet]}]
    }
  }
  incr chained $flops
  set longest [expr {max($longest, $flops)}]

  if {![string match scan_out* $ending]} {
    fail chains "$start ends at $ending, not at a scan output"
  }
  if {$flops > $chain_max_flops} {
    fail chains "$start holds $flops flops, more than $chain_max_flops"
  }
  if {[llength $blocks] > 1 || ([llength $blocks] == 1 && $flops > 0)} {
    fail chains "$start crosses a partition ([join [concat $blocks [expr {$flops > 0 ? {spine} : {}}]] {, }])"
  }
}
report chains        [llength $scan_inputs]
report longest_chain $longest
report chained_flops "$chained of [llength $scan_flops] scan flops"
if {$chained != [llength $scan_flops]} {
  fail chains "[expr {[llength $scan_flops] - $chained}] scan flops are on no chain"
}

# -----------------------------------------------------------------------------
# Threshold voltage mix
# -----------------------------------------------------------------------------
set slvt 0
foreach inst $cells {
  if {[string match *_SL [[$inst getMaster] getName]]} {
    incr slvt
  }
}
set slvt_pct [expr {[llength $cells] ? 100.0 * $slvt / [llength $cells] : 0.0}]
report slvt_pct [format "%.2f" $slvt_pct]
if {$slvt_pct > $slvt_max_pct} {
  fail slvt [format "%.2f%% of cells are SLVT, more than %.0f%%" $slvt_pct $slvt_max_pct]
}

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------
if {$failures > 0} {
  puts "FLOORPLAN FAIL $level: $failures rules broken"
  exit 1
}
puts "FLOORPLAN PASS $level"
exit 0

# =============================================================================
# spares.tcl
# Spare cell clusters placed with the floorplan
# =============================================================================
#
# A cluster is a small block of fixed cells near a point of the core. Every
# input of a spare is tied to the cluster's TIELO, so an ECO cuts the tie and
# connects in metal alone. The TIEHI is there for constants that an ECO needs.
# Outputs are left open. Spare flops are clocked by the block's main clock, so
# an ECO flop needs no clock change. They leave the clock net while the tree
# is built and then join the leaf of their nearest register, because a tree
# balanced to them was 22 ps deeper at the top. Spare gates and ties are
# marked don't-touch. The flops cannot be, because the tree builder refuses a
# don't-touch sink, so they are only fixed in place.

# Cluster contents by kind: master and count
set spare_kinds {
  inv1  INVx1_ASAP7_75t_R
  inv2  INVx2_ASAP7_75t_R
  buf2  BUFx2_ASAP7_75t_R
  buf4  BUFx4_ASAP7_75t_R
  nand2 NAND2x1_ASAP7_75t_R
  nor2  NOR2x1_ASAP7_75t_R
  and2  AND2x2_ASAP7_75t_R
  or2   OR2x2_ASAP7_75t_R
  aoi21 AOI21x1_ASAP7_75t_R
  oai21 OAI21x1_ASAP7_75t_R
  aoi22 AOI22x1_ASAP7_75t_R
  oai22 OAI22x1_ASAP7_75t_R
  xor2  XOR2x1_ASAP7_75t_R
  xnor2 XNOR2x1_ASAP7_75t_R
  flop  SDFHx1_ASAP7_75t_R
}

set spare_basic {
  inv1 2  inv2 1  buf2 3  buf4 1  nand2 2  nor2 2  and2 1  or2 1
  aoi21 1  oai21 1  aoi22 1  oai22 1  xor2 1  xnor2 1  flop 2
}

# Beside the spine's update, configuration and status logic, sized so that
# the status page 2 change uses at most half of each kind within reach
set spare_status {
  inv1 6  inv2 1  buf2 2  buf4 1  nand2 1  nor2 1  and2 4  or2 8
  aoi21 5  oai21 5  aoi22 1  oai22 1  xor2 1  xnor2 1  flop 4
}

# -----------------------------------------------------------------------------
# Clock of the spare flops
# -----------------------------------------------------------------------------
# The net that clocks the most flops directly, which is the main clock ahead of
# any clock gate
proc spare_clock_net {block} {
  set counts {}
  foreach inst [$block getInsts] {
    if {![string match {*DFF*} [[$inst getMaster] getName]] && ![string match {SDF*} [[$inst getMaster] getName]]} {
      continue
    }
    set iterm [$inst findITerm CLK]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      dict incr counts [[$iterm getNet] getName]
    }
  }
  set best ""
  set most 0
  dict for {name count} $counts {
    if {$count > $most} {
      set best $name
      set most $count
    }
  }
  if {$best eq ""} {
    error "spares: no clocked flop found"
  }
  return [$block findNet $best]
}

# -----------------------------------------------------------------------------
# Free sites
# -----------------------------------------------------------------------------
# Each row keeps a sorted list of taken site spans, so clusters never overlap
# taps, end caps or each other.
proc spare_rows {block} {
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list $row [$box xMin] [$box yMin] [$box xMax]]
  }
  set taken {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE" || [[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
  return [list $rows $taken]
}

proc spare_fits {spans x0 x1} {
  foreach span $spans {
    lassign $span a b
    if {$x0 < $b && $a < $x1} {
      return 0
    }
  }
  return 1
}

# -----------------------------------------------------------------------------
# One cluster
# -----------------------------------------------------------------------------
# Cells fill the four rows nearest the cluster's point, balanced by width and
# packed outwards from the point, one site apart for pin access.
proc place_spare_cluster {block index x y recipe rows_var taken_var clock_net} {
  upvar $rows_var rows $taken_var taken
  global spare_kinds
  set db   [ord::get_db]
  set dbu  [$block getDbUnitsPerMicron]
  set site [expr {round(0.054 * $dbu)}]
  set name [format "spare_c%02d" $index]
  set cx   [expr {round($x * $dbu)}]
  set cy   [expr {round($y * $dbu)}]

  set cells {}
  dict for {kind count} $recipe {
    set master [$db findMaster [dict get $spare_kinds $kind]]
    for {set i 0} {$i < $count} {incr i} {
      lappend cells [list ${name}_${kind}_$i $master]
    }
  }
  lappend cells [list ${name}_tielo [$db findMaster TIELOx1_ASAP7_75t_R]]
  lappend cells [list ${name}_tiehi [$db findMaster TIEHIx1_ASAP7_75t_R]]
  set cells [lsort -decreasing -command {apply {{a b} {
    expr {[[lindex $a 1] getWidth] - [[lindex $b 1] getWidth]}
  }}} $cells]

  # The rows nearest the point, enough for about 3 um of cells in each
  set width 0
  foreach cell $cells {
    incr width [expr {[[lindex $cell 1] getWidth] + $site}]
  }
  set row_count [expr {max(4, int(ceil($width / (3.0 * $dbu))))}]

  set near {}
  foreach entry $rows {
    lassign $entry row x0 y0 x1
    if {$cx - 1.5 * $dbu < $x0 || $cx + 1.5 * $dbu > $x1} {
      continue
    }
    set middle [expr {$y0 + [[$row getSite] getHeight] / 2}]
    lappend near [list [expr {abs($middle - $cy)}] $entry]
  }
  set near [lrange [lsort -integer -index 0 $near] 0 [expr {$row_count - 1}]]
  if {[llength $near] < $row_count} {
    error "spares: $name at ($x, $y) um has fewer than $row_count rows around it"
  }
  set used {}
  foreach item $near {
    dict set used [lindex $item 1 2] 0
  }

  foreach cell $cells {
    lassign $cell inst_name master
    set width [expr {[$master getWidth] + $site}]
    set best ""
    foreach item $near {
      set entry [lindex $item 1]
      lassign $entry row x0 y0 x1
      if {$best eq "" || [dict get $used $y0] < [dict get $used [lindex $best 2]]} {
        set best $entry
      }
    }
    lassign $best row x0 y0 x1
    set spans [expr {[dict exists $taken $y0] ? [dict get $taken $y0] : {}}]
    set placed 0
    for {set step 0} {$step < 400 && !$placed} {incr step} {
      foreach side {1 -1} {
        set left [expr {$cx + $side * $step * $site - $width / 2}]
        set left [expr {$x0 + (($left - $x0) / $site) * $site}]
        if {$left >= $x0 && $left + $width <= $x1 && [spare_fits $spans $left [expr {$left + $width}]]} {
          set placed 1
          break
        }
      }
    }
    if {!$placed} {
      error "spares: no room for $inst_name near ($x, $y) um"
    }
    dict lappend taken $y0 [list $left [expr {$left + $width}]]
    dict incr used $y0 [expr {$width}]

    set inst [odb::dbInst_create $block $master $inst_name]
    $inst setOrient [$row getOrient]
    $inst setLocation $left $y0
    $inst setPlacementStatus FIRM
  }

  # Ties
  set low  [odb::dbNet_create $block ${name}_low]
  set high [odb::dbNet_create $block ${name}_high]
  [[$block findInst ${name}_tielo] findITerm L] connect $low
  [[$block findInst ${name}_tiehi] findITerm H] connect $high
  foreach cell $cells {
    set inst [$block findInst [lindex $cell 0]]
    if {[string match *_tie* [$inst getName]]} {
      $inst setDoNotTouch 1
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} || ![$iterm isInputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        $iterm connect $clock_net
      } else {
        $iterm connect $low
      }
    }
    if {![string match *_flop_* [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
  $low setDoNotTouch 1
  $high setDoNotTouch 1
  return [llength $cells]
}

# -----------------------------------------------------------------------------
# All clusters of the level
# -----------------------------------------------------------------------------
# clusters holds {x y recipe} in um, recipe as kind and count pairs
proc place_spares {clusters} {
  set block [ord::get_db_block]
  lassign [spare_rows $block] rows taken
  set clock_net [spare_clock_net $block]
  set index 0
  set total 0
  foreach cluster $clusters {
    lassign $cluster x y recipe
    incr total [place_spare_cluster $block $index $x $y $recipe rows taken $clock_net]
    incr index
  }
  puts "spares: $total cells in $index clusters, flops clocked by [$clock_net getName]"
  return $total
}

# -----------------------------------------------------------------------------
# Spare flops and the clock tree
# -----------------------------------------------------------------------------
proc detach_spare_clocks {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_*_flop_* [$inst getName]]} {
      [$inst findITerm CLK] disconnect
      incr count
    }
  }
  puts "spares: $count flops off the clock net for the tree"
}

# A clock net behind a clock gate
proc spare_gated_net {net} {
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return 1
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

proc attach_spare_clocks {} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set sinks {}
  set gated {}
  set spares {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    if {[string match spare_* [$inst getName]]} {
      lappend spares $inst
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {![dict exists $gated $net]} {
      dict set gated $net [spare_gated_net $net]
    }
    if {![dict get $gated $net]} {
      lappend sinks [list {*}[$inst getLocation] $net]
    }
  }
  set longest 0
  foreach spare $spares {
    lassign [$spare getLocation] x y
    set best ""
    foreach sink $sinks {
      lassign $sink sink_x sink_y net
      set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "spares: no ungated register leaf for [$spare getName]"
    }
    [$spare findITerm CLK] connect $best
    set longest [expr {max($longest, $best_distance)}]
  }
  puts [format "spares: %d flops on register leaves, farthest register %.1f um away" \
    [llength $spares] [expr {$longest / double($dbu)}]]
}

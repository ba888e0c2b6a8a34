# =============================================================================
# floorplan.tcl
# Bank outline, macro columns and taps
# =============================================================================

source flow/common/technology.tcl
source flow/common/libraries.tcl

read_verilog build/bank/synth.v
link_design tobago_bank

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Cell area after the scan swap
# -----------------------------------------------------------------------------
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_${vt}]
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
# Instance names follow the RTL, so a dictionary sort of the tagged macros
# gives T1 to T6.
set tagged {}
set base {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x64  { lappend tagged $inst }
    fakeram7_256x32 { lappend base $inst }
  }
}
if {[llength $tagged] != 6 || [llength $base] != 1} {
  error "floorplan: expected six 256x64 macros and one 256x32, found [llength $tagged] and [llength $base]"
}
foreach inst $tagged {
  dict set by_name [$inst getName] $inst
}
set tagged [lmap name [lsort -dictionary [dict keys $by_name]] {dict get $by_name $name}]

# Sizes in um. A macro's y is a multiple of the M4 pitch, so its pins lie on
# tracks.
set macro_height  42.0
set tagged_width  16.72
set base_width    8.36
set stack_gap     0.96
set channel       6.48
set site_width    0.054
set row_height    0.27

# Halos by side (specification, section on the bank outline). The east side
# holds the pins, whose routes drop to M3 or M5 within about 0.9 um of the
# edge. A pinless side needs one site for the spacing of the cells' rails to
# the macro's obstruction. Routes from the west channel cross a column on M2
# and M4 only at its ends and through the gaps between its macros, so the ends
# keep 22 M4 tracks and the gaps stay clear. With no space at the ends, M6
# over the middle column filled to 100% (run record 22).
set halo_pins     1.08
set halo_side     0.216
set halo_end      1.056
set halo_stack    [expr {$stack_gap / 2}]
set halo_base     0.27

# Outline of release 1.3
set column_height [expr {3 * $macro_height + 2 * $stack_gap}]
set die_width     85.968
set die_height    130.140

# Columns from the west edge: T1 to T3, a channel, T4 to T6, a channel, T0
set column_x(1) 0.0
set column_x(2) [expr {$column_x(1) + $tagged_width + $halo_pins + $channel + $halo_side}]
set column_x(3) [expr {$column_x(2) + $tagged_width + $halo_pins + $channel + $halo_side}]
set base_y      [expr {$halo_end + $macro_height + $stack_gap}]

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------
# The outline is fixed at the one that 56% starting utilization gives
# (specification, section on the floorplan), so synthesis settings move the
# utilization and never the outline. Starting utilization is the cell area
# after the scan swap over the core outside the macros and their halos.
set least_width  [expr {$column_x(3) + $base_width + $halo_pins + $channel}]
set least_height [expr {2 * $halo_end + $column_height}]
if {$die_width < $least_width || $die_height < $least_height} {
  error "floorplan: the macro columns need $least_width x $least_height um"
}

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]
source $platform_dir/openRoad/make_tracks.tcl

# The bank routes on M2 to M6, and the top owns M7 and above
set_routing_layers -signal M2-M6 -clock M4-M6

# -----------------------------------------------------------------------------
# Macro placement
# -----------------------------------------------------------------------------
# The macro pins lie on its west edge, so every macro is mirrored (MY) to face
# the logic in the east. T1 and T4 are at the north end of their columns.
# Halos are kept in the database as west, south, east and north widths.
proc place_bank_macro {inst x y halos} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient MY
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst {*}[lmap width $halos {expr {round($width * $dbu)}}]
}

for {set row 0} {$row < 3} {incr row} {
  set y [expr {$halo_end + (2 - $row) * ($macro_height + $stack_gap)}]
  set south [expr {$row == 2 ? $halo_end : $halo_stack}]
  set north [expr {$row == 0 ? $halo_end : $halo_stack}]
  place_bank_macro [lindex $tagged $row] $column_x(1) $y \
    [list $halo_side $south $halo_pins $north]
  place_bank_macro [lindex $tagged [expr {$row + 3}]] $column_x(2) $y \
    [list $halo_side $south $halo_pins $north]
}
place_bank_macro [lindex $base 0] $column_x(3) $base_y \
  [list $halo_side $halo_base $halo_pins $halo_base]

# -----------------------------------------------------------------------------
# Rows around the macros
# -----------------------------------------------------------------------------
# Rows are cut at each macro's halo, side by side, since tapcell cuts them by
# one halo for all sides. Keep-out is the union of the macros and their
# halos, clipped to the die.
set dbu        [$block getDbUnitsPerMicron]
set die_box    [list 0 0 [expr {round($die_width * $dbu)}] [expr {round($die_height * $dbu)}]]
set keepouts   {}
foreach inst [concat $tagged $base] {
  set box  [$inst getBBox]
  set halo [$inst getHalo]
  lappend keepouts [list \
    [expr {max([lindex $die_box 0], [$box xMin] - [$halo xMin])}] \
    [expr {max([lindex $die_box 1], [$box yMin] - [$halo yMin])}] \
    [expr {min([lindex $die_box 2], [$box xMax] + [$halo xMax])}] \
    [expr {min([lindex $die_box 3], [$box yMax] + [$halo yMax])}]]
}

set keepout 0.0
set macro_area 0.0
foreach inst [concat $tagged $base] {
  set box [$inst getBBox]
  set macro_area [expr {$macro_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
foreach box $keepouts {
  lassign $box x0 y0 x1 y1
  set keepout [expr {$keepout + double($x1 - $x0) * ($y1 - $y0) / $dbu / $dbu}]
}
set free_area [expr {$die_width * $die_height - $keepout}]

set site       [expr {round($site_width * $dbu)}]
set least_row  [expr {4 * $site}]
set row_count  0
foreach row [$block getRows] {
  set box    [$row getBBox]
  set name   [$row getName]
  set y0     [$box yMin]
  set y1     [$box yMax]
  set spans  [list [list [$box xMin] [$box xMax]]]
  foreach keepout_box $keepouts {
    lassign $keepout_box kx0 ky0 kx1 ky1
    if {$ky1 <= $y0 || $ky0 >= $y1} {
      continue
    }
    set kept {}
    foreach span $spans {
      lassign $span sx0 sx1
      if {$kx1 <= $sx0 || $kx0 >= $sx1} {
        lappend kept $span
        continue
      }
      if {$kx0 > $sx0} {
        lappend kept [list $sx0 [expr {$sx0 + (($kx0 - $sx0) / $site) * $site}]]
      }
      if {$kx1 < $sx1} {
        lappend kept [list [expr {$sx1 - (($sx1 - $kx1) / $site) * $site}] $sx1]
      }
    }
    set spans $kept
  }
  if {[llength $spans] == 1 && $spans eq [list [list [$box xMin] [$box xMax]]]} {
    continue
  }
  set site_master [$row getSite]
  set orient      [$row getOrient]
  odb::dbRow_destroy $row
  set part 0
  foreach span $spans {
    lassign $span sx0 sx1
    if {$sx1 - $sx0 < $least_row} {
      continue
    }
    odb::dbRow_create $block ${name}_$part $site_master $sx0 $y0 $orient HORIZONTAL \
      [expr {($sx1 - $sx0) / $site}] $site
    incr part
    incr row_count
  }
}

# -----------------------------------------------------------------------------
# Taps
# -----------------------------------------------------------------------------
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master  TAPCELL_ASAP7_75t_R \
  -halo_width_x 0 \
  -halo_width_y 0

# tapcell can leave a row under 14 um beside a macro without a tap. Such a row
# gets one in its middle, which is within 30 um of every site in it.
set tap_master [[ord::get_db] findMaster TAPCELL_ASAP7_75t_R]
set taps_by_row {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    lassign [$inst getLocation] x y
    dict lappend taps_by_row $y $x
  }
}
set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set y   [$box yMin]
  set has_tap 0
  foreach x [expr {[dict exists $taps_by_row $y] ? [dict get $taps_by_row $y] : {}}] {
    if {$x >= [$box xMin] && $x < [$box xMax]} {
      set has_tap 1
    }
  }
  if {$has_tap} {
    continue
  }
  set x [expr {[$box xMin] + ([$box dx] / 2 / $site) * $site}]
  set tap [odb::dbInst_create $block $tap_master TAP_CHANNEL_$added]
  $tap setOrient [$row getOrient]
  $tap setLocation $x $y
  $tap setPlacementStatus LOCKED
  incr added
}

# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------
# Four clusters in each of six bands: one in each channel west of the
# middle and base columns, two in the logic east of them. North and south of
# the base column the second cluster moves east into the wider space there.
# Every register then has a cluster within 17 um (specification, section on
# spare cells).
source flow/common/spares.tcl

set channel_west  [expr {$column_x(1) + $tagged_width + $halo_pins + $channel / 2}]
set channel_east  [expr {$column_x(2) + $tagged_width + $halo_pins + $channel / 2}]
set base_east     [expr {$column_x(3) + $base_width + $halo_pins}]
set base_side     [expr {($channel_east - $channel / 2 + $base_east) / 2}]
set logic_west    [expr {$base_east + ($die_width - $base_east) / 4}]
set logic_east    [expr {$base_east + 3 * ($die_width - $base_east) / 4}]
set spare_band    [expr {$die_height / 6}]
set spare_clusters {}
for {set band 0} {$band < 6} {incr band} {
  set y [expr {($band + 0.5) * $spare_band}]
  set middle [expr {$y > $base_y && $y < $base_y + $macro_height ? $channel_east : $base_side}]
  foreach x [list $channel_west $middle $logic_west $logic_east] {
    lappend spare_clusters [list $x $y $spare_basic]
  }
}
place_spares $spare_clusters

set spare_area 0.0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
set cell_area [expr {$cell_area + $spare_area}]

# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------
set report [open build/bank/floorplan.rpt w]
puts $report [format "die                  %8.3f x %.3f um" $die_width $die_height]
puts $report [format "cell area after scan %8.1f um2" $cell_area]
puts $report [format "of which spares      %8.1f um2" $spare_area]
puts $report [format "macro keep-out       %8.1f um2" $keepout]
puts $report [format "free core            %8.1f um2" $free_area]
puts $report [format "starting utilization %8.1f %%" [expr {100.0 * $cell_area / $free_area}]]
puts $report [format "macros               %8.1f um2" $macro_area]
puts $report [format "over core less macros %7.1f %%" [expr {100.0 * $cell_area / ($die_width * $die_height - $macro_area)}]]
puts $report [format "channel taps added   %8d" $added]
close $report

write_db build/bank/floorplan.odb

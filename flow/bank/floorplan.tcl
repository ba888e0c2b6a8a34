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
# tracks. The halo is eight rows and forty sites.
set macro_height  42.0
set tagged_width  16.72
set base_width    8.36
set halo          2.16
set stack_gap     0.96
set channel       6.48
set site_width    0.054

# Three tagged macros stacked, with a halo above and below the column, in the
# outline of RTL freeze
set column_height [expr {3 * $macro_height + 2 * $stack_gap}]
set die_width     89.424
set die_height    132.300

# Columns from the west edge: T1 to T3, a channel, T4 to T6, a channel, T0
set column_x(1) 0.0
set column_x(2) [expr {$column_x(1) + $tagged_width + 2 * $halo + $channel}]
set column_x(3) [expr {$column_x(2) + $tagged_width + 2 * $halo + $channel}]
set base_y      [expr {$halo + $macro_height + $stack_gap}]

# Keep-out of the macros and their halos, clipped to the die
set keepout [expr {($tagged_width + $halo) * $die_height \
                 + ($tagged_width + 2 * $halo) * $die_height \
                 + ($base_width + 2 * $halo) * ($macro_height + 2 * $halo)}]

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------
# The outline is fixed at the one that 56% starting utilization gave at RTL
# freeze (specification, section on the floorplan), so synthesis settings move
# the utilization and never the outline. Starting utilization is the cell area
# after the scan swap over the core outside the macros and their halos.
set least_width  [expr {$column_x(3) + $base_width + $halo + $channel}]
set least_height [expr {2 * $halo + $column_height}]
if {$die_width < $least_width || $die_height < $least_height} {
  error "floorplan: the macro columns need $least_width x $least_height um"
}
set free_area [expr {$die_width * $die_height - $keepout}]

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
proc place_bank_macro {inst x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient MY
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}

for {set row 0} {$row < 3} {incr row} {
  set y [expr {$halo + (2 - $row) * ($macro_height + $stack_gap)}]
  place_bank_macro [lindex $tagged $row]               $column_x(1) $y
  place_bank_macro [lindex $tagged [expr {$row + 3}]]  $column_x(2) $y
}
place_bank_macro [lindex $base 0] $column_x(3) $base_y

# -----------------------------------------------------------------------------
# Rows and taps
# -----------------------------------------------------------------------------
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master  TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo \
  -halo_width_y $halo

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
set site  [expr {round($site_width * $dbu)}]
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
# Results
# -----------------------------------------------------------------------------
set report [open build/bank/floorplan.rpt w]
puts $report [format "die                  %8.3f x %.3f um" $die_width $die_height]
puts $report [format "cell area after scan %8.1f um2" $cell_area]
puts $report [format "macro keep-out       %8.1f um2" $keepout]
puts $report [format "free core            %8.1f um2" $free_area]
puts $report [format "starting utilization %8.1f %%" [expr {100.0 * $cell_area / $free_area}]]
puts $report [format "channel taps added   %8d" $added]
close $report

write_db build/bank/floorplan.odb

# =============================================================================
# floorplan.tcl
# Top outline, bank placement and spine rows
# =============================================================================

set_thread_count 4
source flow/common/technology.tcl
source flow/common/libraries.tcl
source flow/top/views.tcl
read_liberty $bank_liberty
read_lef     $bank_lef

read_verilog build/top/synth.v
link_design tobago_bpu

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc to_dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

# -----------------------------------------------------------------------------
# Banks
# -----------------------------------------------------------------------------
foreach index {0 1 2 3} {
  set bank($index) [$block findInst u_bank_$index]
  if {$bank($index) eq "NULL"} {
    error "floorplan: no bank instance u_bank_$index"
  }
}
set bank_master [$bank(0) getMaster]
set bank_width  [expr {[$bank_master getWidth]  / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------
# Bank y positions are multiples of 0.192 um, the common pitch of M4 and M6,
# so the bank pins stay on the top's tracks. The spine edges lie on the site
# grid, the die height is a whole number of rows, and the rows keep 1.08 um
# clear of the banks' port edges for pin access.
#
# The outline is that of release 1.3 (specification, section on the
# floorplan). The two banks of a column stand 0.228 um apart, the least gap
# on the 0.192 um grid that keeps their outermost shapes, which reach 0.023 um
# past the outlines, 0.182 um apart, more than the widest spacing rule of
# their layers (0.072 um). The spine is 483 sites (26.082 um), set by its
# busiest band, where the global routes take up to 80% of the free vertical
# tracks. At 24.516 um edges there filled to 100% and the clock tree grew
# 44 ps deeper (run record 22). A bank that no longer fits the outline stops
# the floorplan.
set row_height  0.27
set site_width  0.054
set track_grid  0.192
set spine_sites 483
set bank_gap    1.08
set die_rows    965
set north_y     130.368

set south_y     0.0
set channel     [expr {$north_y - $bank_height}]

set spine_west  [snap_up $bank_width $site_width]
set spine_east  [expr {$spine_west + $spine_sites * $site_width}]
set spine_width [expr {$spine_east - $spine_west}]

set die_width   [expr {$spine_east + $bank_width}]
set die_height  [expr {$die_rows * $row_height}]
if {abs($north_y / $track_grid - round($north_y / $track_grid)) > 1e-6} {
  error "floorplan: north bank row $north_y um is off the $track_grid um grid"
}
if {$channel < 0.2 || $north_y + $bank_height > $die_height + 1e-6} {
  error "floorplan: banks of $bank_width x $bank_height um do not fit the outline $die_width x $die_height um"
}

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]
source $platform_dir/openRoad/make_tracks.tcl

# -----------------------------------------------------------------------------
# Bank placement
# -----------------------------------------------------------------------------
# A bank is drawn with its ports on the east edge. The west column is placed
# as drawn and the east column mirrored (MY), so every port edge faces the
# spine.
place_macro -macro_name u_bank_0 -location [list 0.0 $north_y]         -orientation R0
place_macro -macro_name u_bank_1 -location [list 0.0 $south_y]         -orientation R0
place_macro -macro_name u_bank_2 -location [list $spine_east $north_y] -orientation MY
place_macro -macro_name u_bank_3 -location [list $spine_east $south_y] -orientation MY
foreach index {0 1 2 3} {
  $bank($index) setPlacementStatus FIRM
}

# -----------------------------------------------------------------------------
# Spine rows and taps
# -----------------------------------------------------------------------------
# Standard cells are placed in the spine only. Rows beside the banks and in
# the channels between them are removed, because rows that short get no
# taps and the banks block M1 to M6 there anyway.
set row_west [to_dbu [expr {$spine_west + $bank_gap}]]
set row_east [to_dbu [expr {$spine_east - $bank_gap}]]
set site     [to_dbu $site_width]
foreach row [$block getRows] {
  set box    [$row getBBox]
  set name   [$row getName]
  set orient [$row getOrient]
  set y      [$box yMin]
  set site_master [$row getSite]
  odb::dbRow_destroy $row
  set sites [expr {($row_east - $row_west) / $site}]
  odb::dbRow_create $block $name $site_master $row_west $y $orient HORIZONTAL $sites $site
}

tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master  TAPCELL_ASAP7_75t_R

# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------
# Two columns of clusters at a quarter of the rows' width from each edge. The
# south 52 um, where the update, configuration and status logic lies, holds
# four bands of richer clusters, and nine bands of the basic kind cover the
# rest. Every register then has a cluster within 17 um (specification,
# section on spare cells).
source flow/common/spares.tcl

set rows_west   [expr {$row_west / double($dbu)}]
set rows_width  [expr {($row_east - $row_west) / double($dbu)}]
set columns     [list [expr {$rows_west + $rows_width / 4}] [expr {$rows_west + 3 * $rows_width / 4}]]
set status_band 13.0
set spare_band  [expr {($die_height - 4 * $status_band) / 9}]
set spare_clusters {}
for {set band 0} {$band < 4} {incr band} {
  foreach x $columns {
    lappend spare_clusters [list $x [expr {($band + 0.5) * $status_band}] $spare_status]
  }
}
for {set band 0} {$band < 9} {incr band} {
  foreach x $columns {
    lappend spare_clusters [list $x [expr {4 * $status_band + ($band + 0.5) * $spare_band}] $spare_basic]
  }
}
place_spares $spare_clusters

# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------
set report [open build/top/floorplan.rpt w]
puts $report [format "die             %8.3f x %8.3f um" $die_width $die_height]
puts $report [format "bank            %8.3f x %8.3f um" $bank_width $bank_height]
puts $report [format "spine           %8.3f x %8.3f um" $spine_width $die_height]
puts $report [format "channel         %8.3f um" $channel]
close $report

write_db build/top/floorplan.odb

# =============================================================================
# picture.tcl
# Top layout pictures from the routed DEF
# =============================================================================

source flow/common/technology.tcl
source flow/top/views.tcl
read_lef $bank_lef
read_def build/top/final.def

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Spine and spare clusters
# -----------------------------------------------------------------------------
# The spine spans the gap between the two columns of banks
set die [$block getDieArea]
set die_middle [expr {([$die xMin] + [$die xMax]) / 2.0}]
set spine_x0 [$die xMin]
set spine_x1 [$die xMax]
set clusters [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    if {([$box xMin] + [$box xMax]) / 2.0 < $die_middle} {
      set spine_x0 [expr {max($spine_x0, [$box xMax])}]
    } else {
      set spine_x1 [expr {min($spine_x1, [$box xMin])}]
    }
  } elseif {[regexp {^spare_c(\d+)_} [$inst getName] -> number]} {
    if {![dict exists $clusters $number] || [$box yMax] > [lindex [dict get $clusters $number] 1]} {
      dict set clusters $number [list [$box xMin] [$box yMax]]
    }
  }
}
set spine_area [list [expr {$spine_x0 / double($dbu) - 2.0}] [expr {[$die yMin] / double($dbu)}] \
                     [expr {$spine_x1 / double($dbu) + 2.0}] [expr {[$die yMax] / double($dbu)}]]
puts "spare clusters: [dict size $clusters]"
puts "spine: [format {%.3f to %.3f um} [expr {$spine_x0 / double($dbu)}] [expr {$spine_x1 / double($dbu)}]]"

# -----------------------------------------------------------------------------
# Pictures
# -----------------------------------------------------------------------------
# Highlights and labels need the GUI, which draws the pictures and closes
# again. Routing, the M8 and M9 mesh and the banks' pins and obstructions are
# hidden, because they cover the spine's cells. The spares are filled in
# yellow and each cluster is named above its topmost cell. The whole top is
# followed by the spine alone at a finer scale.
proc draw_pictures {} {
  global clusters dbu spine_area
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/Pins" visible false
  gui::set_display_controls "Misc/Instances/Blockages" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  if {[dict size $clusters] > 0} {
    select -type Inst -name spare_c* -highlight 1
    gui::clear_selections
  }
  dict for {number corner} $clusters {
    lassign $corner x y
    gui::add_label [expr {$x / double($dbu)}] [expr {$y / double($dbu) + 0.3}] "c$number" "bottom left" yellow 14
  }
  save_image -resolution 0.25 build/top/top.png
  save_image -area $spine_area -resolution 0.04 build/top/spine.png
}

gui::show draw_pictures false

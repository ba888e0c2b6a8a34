# =============================================================================
# picture.tcl
# Bank layout pictures from the routed DEF
# =============================================================================

source flow/common/technology.tcl
read_def build/bank/final.def

# -----------------------------------------------------------------------------
# Spare clusters
# -----------------------------------------------------------------------------
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set clusters [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_c(\d+)_} [$inst getName] -> number]} {
    continue
  }
  set box [$inst getBBox]
  if {![dict exists $clusters $number] || [$box yMax] > [lindex [dict get $clusters $number] 1]} {
    dict set clusters $number [list [$box xMin] [$box yMax]]
  }
}
puts "spare clusters: [dict size $clusters]"

# -----------------------------------------------------------------------------
# Pictures
# -----------------------------------------------------------------------------
# Highlights and labels need the GUI, which draws the pictures and closes
# again. The spares are filled in yellow and each cluster is named above its
# topmost cell. The routed picture is followed by one of the placement alone.
proc draw_pictures {} {
  global clusters dbu
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  if {[dict size $clusters] > 0} {
    select -type Inst -name spare_c* -highlight 1
    gui::clear_selections
  }
  dict for {number corner} $clusters {
    lassign $corner x y
    gui::add_label [expr {$x / double($dbu)}] [expr {$y / double($dbu) + 0.3}] "c$number" "bottom left" yellow 16
  }
  save_image -resolution 0.05 build/bank/bank.png

  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  save_image -resolution 0.05 build/bank/bank_spares.png
}

gui::show draw_pictures false

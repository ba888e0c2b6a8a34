# =============================================================================
# picture.tcl
# Spine's south end after the ECO
# =============================================================================

source flow/common/technology.tcl
source flow/top/views.tcl
read_lef $bank_lef
read_def $::env(ECO_OUT)/final.def

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Used spares and the change's nets
# -----------------------------------------------------------------------------
set used {}
set stream [open $::env(ECO_OUT)/eco_spares.rpt]
while {[gets $stream line] >= 0} {
  if {[regexp {^(spare_c\d+_\S+)\s} $line -> name]} {
    lappend used $name
  } elseif {[regexp {^hold buffer (\S+) } $line -> name]} {
    lappend used $name
  }
}
close $stream

set nets {}
set stream [open $::env(ECO_OUT)/eco_nets.rpt]
while {[gets $stream line] >= 0} {
  if {[string trim $line] ne "" && ![string match spare_c*_low $line]} {
    lappend nets [string trim $line]
  }
}
close $stream
puts "used spares: [llength $used], nets drawn: [llength $nets]"

# -----------------------------------------------------------------------------
# Area of the change
# -----------------------------------------------------------------------------
# The picture spans the spine's width and every used spare, with 3 um round.
set die [$block getDieArea]
set die_middle [expr {([$die xMin] + [$die xMax]) / 2.0}]
set spine_x0 [$die xMin]
set spine_x1 [$die xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {([$box xMin] + [$box xMax]) / 2.0 < $die_middle} {
      set spine_x0 [expr {max($spine_x0, [$box xMax])}]
    } else {
      set spine_x1 [expr {min($spine_x1, [$box xMin])}]
    }
  }
}
set y1 [$die yMin]
foreach name $used {
  set y1 [expr {max($y1, [[[$block findInst $name] getBBox] yMax])}]
}
set area [list [expr {$spine_x0 / double($dbu) - 3.0}] [expr {[$die yMin] / double($dbu)}] \
               [expr {$spine_x1 / double($dbu) + 3.0}] [expr {$y1 / double($dbu) + 3.0}]]
puts "area: [format {%.1f %.1f %.1f %.1f} {*}$area] um"

# -----------------------------------------------------------------------------
# Picture
# -----------------------------------------------------------------------------
# Routing is hidden but for the change's nets, which are highlighted in
# green. Used spares are filled in yellow and the free ones in a second colour.
proc draw_picture {} {
  global used nets area
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/Pins" visible false
  gui::set_display_controls "Misc/Instances/Blockages" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[string match spare_c* $name]} {
      select -type Inst -name $name -highlight [expr {$name in $used ? 1 : 4}]
    }
  }
  foreach name $nets {
    select -type Net -name [string map {[ \\[ ] \\]} $name] -highlight 0
  }
  gui::clear_selections
  save_image -area $area -resolution 0.05 $::env(ECO_OUT)/eco_south.png
}

gui::show draw_picture false

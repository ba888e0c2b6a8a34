# =============================================================================
# eco.tcl
# Metal-only ECO on the spare cells of a routed level
# =============================================================================

set level     $::env(ECO_LEVEL)
set base_db   $::env(ECO_BASE_DB)
set patch     $::env(ECO_PATCH_TCL)
set out       $::env(ECO_OUT)

if {$level eq "top"} {
  source flow/top/corners.tcl
  set design    tobago_bpu
  set top_layer M7
} else {
  source flow/common/scenes.tcl
  set design    tobago_bank
  set top_layer M6
}
source flow/common/spares.tcl
read_db $base_db
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set ::clock_tree_built 1
set modes {func bist shift}
define_mode_scenes $design $modes
source $platform_dir/setRC.tcl
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# ECO_TOP_LAYER keeps the change's nets at or below that layer, so that the
# masks above it stay as the base has them. A tapped net that already runs
# above it is swapped for a buffered copy of its signal that does not.
set eco_top_layer $top_layer
if {[info exists ::env(ECO_TOP_LAYER)] && $::env(ECO_TOP_LAYER) ne ""} {
  set eco_top_layer $::env(ECO_TOP_LAYER)
}
set ceiling [string range $eco_top_layer 1 end]

# The layer range of single nets is a setting that only the router has, so it
# stands in a hook of the tool layer
if {[info exists ::env(ECO_HOOK)]} {
  source $::env(ECO_HOOK)
}
if {$eco_top_layer ne $top_layer && [info procs eco_hold_layers] eq ""} {
  error "eco: ECO_TOP_LAYER $eco_top_layer needs eco_hold_layers from the tool layer's hook"
}
set highest {}
if {[info exists ::env(ECO_NET_LAYERS)]} {
  set stream [open $::env(ECO_NET_LAYERS)]
  while {[gets $stream line] >= 0} {
    dict set highest {*}$line
  }
  close $stream
}

# Hold is kept to the margin that the release's repair at global route used,
# because detailed routing took up to 16.5 ps from such estimates. A larger
# ECO_HOLD_MARGIN exercises the spare buffers where no end misses.
set hold_margin 20.0
if {[info exists ::env(ECO_HOLD_MARGIN)]} {
  set hold_margin $::env(ECO_HOLD_MARGIN)
}
set hold_buffers_per_end 4

source $patch

# -----------------------------------------------------------------------------
# Cells before the change
# -----------------------------------------------------------------------------
proc cell_snapshot {block} {
  set cells {}
  foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    lappend cells [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient] [$inst getPlacementStatus]]
  }
  return [lsort -index 0 $cells]
}

set cells_before [cell_snapshot $block]

# -----------------------------------------------------------------------------
# Free spares
# -----------------------------------------------------------------------------
# A spare is free while every input but its clock sits on its cluster's tie.
proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set free {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_c(\d+)_([a-z0-9]+)_\d+$} [$inst getName] -> cluster kind]} {
    continue
  }
  if {![dict exists $spare_kinds $kind]} {
    continue
  }
  set low [$block findNet spare_c${cluster}_low]
  set tied 1
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || ![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "CLK"} {
      continue
    }
    if {[$iterm getNet] ne $low} {
      set tied 0
    }
  }
  if {$tied} {
    dict lappend free $kind [list [$inst getName] $cluster {*}[center $inst]]
  }
}
puts "eco: free spares [dict map {kind list} $free {llength $list}]"

# Drives of one function stand in for each other
set alternates {inv1 inv2 inv2 inv1 buf2 buf4 buf4 buf2}

# -----------------------------------------------------------------------------
# Patch objects and fixed points
# -----------------------------------------------------------------------------
# Every object gets a spare of its kind. Nets that exist in the base are
# anchored at their drivers, and moved sinks at their cells.
set objects {}
foreach cell $eco_cells {
  lassign $cell name kind pins
  dict set objects $name [dict create kind $kind pins $pins]
}
foreach flop $eco_flops {
  lassign $flop key next state
  dict set objects flop:$key [dict create kind flop pins [list D $next QN $state]]
}

proc net_driver_point {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [center [$iterm getInst]]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return {}
}

# A tap on an input port moves behind the port's input buffer, so that the
# port keeps a single load.
proc resolve_tap {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: tapped net $name is not in the database"
  }
  if {[llength [$net getBTerms]] == 0} {
    return $net
  }
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [string match BUF* [$master getName]]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal]} {
          return [$output getNet]
        }
      }
    }
  }
  return $net
}

# An old D net kept by the OR or AND form is tapped where it reaches the D
# pin, so that hold buffers in front of the pin stay on the path and none is
# left without a load.
proc buffered_copy {net iterm} {
  set seen {}
  set current [$iterm getNet]
  while {$current ne "NULL" && $current ne $net && [$current getName] ni $seen} {
    lappend seen [$current getName]
    set driver ""
    foreach candidate [$current getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      return $net
    }
    set current [[$driver findITerm A] getNet]
  }
  return [expr {$current eq $net ? [$iterm getNet] : $net}]
}

set old_d {}
foreach entry $eco_old_d {
  lassign $entry name instance pin
  dict set old_d $name [list $instance $pin]
}

set anchors {}
set existing {}
foreach name $eco_taps {
  set net [resolve_tap $block $name]
  if {[dict exists $old_d $name]} {
    lassign [dict get $old_d $name] instance pin
    set net [buffered_copy $net [[$block findInst $instance] findITerm $pin]]
  }
  dict set existing $name $net
  set point [net_driver_point $net]
  if {$point ne ""} {
    dict lappend anchors $name $point
  }
}
foreach sink $eco_sinks {
  lassign $sink kind name pin net
  if {$kind eq "pin"} {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
      error "eco: sink $name/$pin is not in the database"
    }
    dict lappend anchors $net [center $inst]
  } else {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "eco: port $name is not in the database"
    }
    dict lappend anchors $net [net_driver_point [$bterm getNet]]
  }
}

set members {}
dict for {name object} $objects {
  foreach {pin net} [dict get $object pins] {
    dict lappend members $net $name
  }
}

# -----------------------------------------------------------------------------
# Spare choice
# -----------------------------------------------------------------------------
# Objects are placed one at a time, the one with the most known neighbours
# first, on the free spare of its kind nearest (Manhattan) to the anchors
# of its nets and the spares already chosen for its neighbours. Two passes
# then move each object to a nearer free spare where one exists.
proc known_points {name} {
  global objects members anchors chosen
  set points {}
  foreach {pin net} [dict get $objects $name pins] {
    if {$net in {1'b0 1'b1}} {
      continue
    }
    if {[dict exists $anchors $net]} {
      lappend points {*}[dict get $anchors $net]
    }
    foreach other [dict get $members $net] {
      if {$other ne $name && [dict exists $chosen $other]} {
        lappend points [lrange [dict get $chosen $other] 2 3]
      }
    }
  }
  return $points
}

proc distance_sum {x y points} {
  set sum 0
  foreach point $points {
    lassign $point px py
    incr sum [expr {abs($x - $px) + abs($y - $py)}]
  }
  return $sum
}

proc nearest_free {kind points} {
  global free alternates
  set best {}
  set best_cost {}
  set kinds [list $kind]
  if {[dict exists $alternates $kind]} {
    lappend kinds [dict get $alternates $kind]
  }
  foreach candidate_kind $kinds {
    if {![dict exists $free $candidate_kind]} {
      continue
    }
    foreach spare [dict get $free $candidate_kind] {
      lassign $spare spare_name cluster x y
      set cost [distance_sum $x $y $points]
      # the named drive wins a tie
      if {$candidate_kind ne $kind} {
        incr cost 1
      }
      if {$best_cost eq "" || $cost < $best_cost} {
        set best_cost $cost
        set best [list $candidate_kind $spare]
      }
    }
    if {$best ne ""} {
      break
    }
  }
  return $best
}

proc take_spare {name choice} {
  global free chosen
  lassign $choice kind spare
  set list [dict get $free $kind]
  set index [lsearch -exact $list $spare]
  dict set free $kind [lreplace $list $index $index]
  dict set chosen $name [list [lindex $spare 0] [lindex $spare 1] [lindex $spare 2] [lindex $spare 3] $kind]
}

proc release_spare {name} {
  global free chosen
  lassign [dict get $chosen $name] spare_name cluster x y kind
  dict lappend free $kind [list $spare_name $cluster $x $y]
  dict unset chosen $name
}

set all_anchors {}
dict for {net points} $anchors {
  lappend all_anchors {*}$points
}
if {[llength $all_anchors] == 0} {
  error "eco: the patch has no anchor in the database"
}
set middle [list \
  [expr {[tcl::mathop::+ {*}[lmap point $all_anchors {lindex $point 0}]] / [llength $all_anchors]}] \
  [expr {[tcl::mathop::+ {*}[lmap point $all_anchors {lindex $point 1}]] / [llength $all_anchors]}]]

# -----------------------------------------------------------------------------
# Taps below the ceiling
# -----------------------------------------------------------------------------
proc net_height {net} {
  global highest
  set name [$net getName]
  if {![dict exists $highest $name]} {
    error "eco: net $name has no routing layer on record"
  }
  return [dict get $highest $name]
}

proc buffer_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        return $inst
      }
      return ""
    }
  }
  return ""
}

# Every net of the buffer tree that carries the same signal
proc buffer_tree {net} {
  set root $net
  set seen [list [$root getName]]
  while {[set driver [buffer_driver $root]] ne ""} {
    set root [[$driver findITerm A] getNet]
    if {[$root getName] in $seen} {
      break
    }
    lappend seen [$root getName]
  }
  set tree {}
  set queue [list $root]
  while {[llength $queue] > 0} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$current in $tree} {
      continue
    }
    lappend tree $current
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return $tree
}

set swapped_taps {}
dict for {name net} $existing {
  if {[net_height $net] <= $ceiling} {
    continue
  }
  set best ""
  set best_cost ""
  foreach copy [buffer_tree $net] {
    if {[net_height $copy] > $ceiling || [$copy isSpecial] || [llength [$copy getBTerms]] > 0} {
      continue
    }
    set point [net_driver_point $copy]
    if {$point eq ""} {
      continue
    }
    set cost [distance_sum {*}$point [list $middle]]
    if {$best_cost eq "" || $cost < $best_cost} {
      set best $copy
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    puts "eco: tapped net [$net getName] runs on M[net_height $net] and has no copy at or below $eco_top_layer"
    continue
  }
  puts "eco: tap of $name moves from [$net getName] (M[net_height $net]) to its copy [$best getName] (M[net_height $best])"
  lappend swapped_taps [list $name [$net getName] [$best getName]]
  dict set existing $name $best
  dict set anchors $name [list [net_driver_point $best]]
}

set chosen {}
set waiting [dict keys $objects]
while {[llength $waiting] > 0} {
  set best_name ""
  set best_known -1
  foreach name $waiting {
    set known [llength [known_points $name]]
    if {$known > $best_known} {
      set best_known $known
      set best_name $name
    }
  }
  set points [known_points $best_name]
  if {[llength $points] == 0} {
    set points [list $middle]
  }
  set kind [dict get $objects $best_name kind]
  set choice [nearest_free $kind $points]
  if {$choice eq ""} {
    error "eco: no free spare of kind $kind is left for $best_name"
  }
  take_spare $best_name $choice
  set waiting [lsearch -all -inline -not -exact $waiting $best_name]
}

# Improvement by net length: each object moves to the free spare, or swaps
# with the object of its kind, that shortens the half-perimeter of its nets
# the most, until a pass finds nothing.
proc net_length {net} {
  global anchors members chosen
  set xs {}
  set ys {}
  if {[dict exists $anchors $net]} {
    foreach point [dict get $anchors $net] {
      lappend xs [lindex $point 0]
      lappend ys [lindex $point 1]
    }
  }
  foreach name [dict get $members $net] {
    if {[dict exists $chosen $name]} {
      lappend xs [lindex [dict get $chosen $name] 2]
      lappend ys [lindex [dict get $chosen $name] 3]
    }
  }
  if {[llength $xs] < 2} {
    return 0
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc object_nets {names} {
  global objects
  set nets {}
  foreach name $names {
    foreach {pin net} [dict get $objects $name pins] {
      if {$net ni {1'b0 1'b1}} {
        lappend nets $net
      }
    }
  }
  return [lsort -unique $nets]
}

# Lengths count squared (in um), so that one long net costs more than
# several short ones, and each net is weighted by the number of patch gates
# on the longest path through it: long nets on deep paths miss setup.
proc nets_length {nets} {
  global dbu net_weight
  set sum 0
  foreach net $nets {
    set length [expr {[net_length $net] / $dbu}]
    incr sum [expr {[dict get $net_weight $net] * $length * $length}]
  }
  return $sum
}

proc patch_depths {} {
  global objects
  set driver {}
  set loads {}
  dict for {name object} $objects {
    foreach {pin net} [dict get $object pins] {
      if {$pin in {Y QN}} {
        dict set driver $net $name
      } elseif {$net ni {1'b0 1'b1}} {
        dict lappend loads $net [list $name $pin]
      }
    }
  }
  set depth {}
  set changed 1
  while {$changed} {
    set changed 0
    dict for {name object} $objects {
      if {[dict get $object kind] eq "flop"} {
        continue
      }
      set level 1
      set output ""
      foreach {pin net} [dict get $object pins] {
        if {$pin eq "Y"} {
          set output $net
        } elseif {[dict exists $depth $net]} {
          set level [expr {max($level, [dict get $depth $net] + 1)}]
        }
      }
      if {![dict exists $depth $output] || [dict get $depth $output] < $level} {
        dict set depth $output $level
        set changed 1
      }
    }
  }
  set required {}
  set changed 1
  while {$changed} {
    set changed 0
    dict for {net list} $loads {
      set level 0
      foreach load $list {
        lassign $load name pin
        if {[dict get $objects $name kind] eq "flop"} {
          continue
        }
        foreach {other_pin other_net} [dict get $objects $name pins] {
          if {$other_pin eq "Y" && [dict exists $required $other_net]} {
            set level [expr {max($level, [dict get $required $other_net] + 1)}]
          } elseif {$other_pin eq "Y"} {
            set level [expr {max($level, 1)}]
          }
        }
      }
      if {![dict exists $required $net] || [dict get $required $net] < $level} {
        dict set required $net $level
        set changed 1
      }
    }
  }
  set weights {}
  foreach net [dict keys [dict merge $driver $loads]] {
    set forward  [expr {[dict exists $depth $net] ? [dict get $depth $net] : 0}]
    set backward [expr {[dict exists $required $net] ? [dict get $required $net] : 0}]
    dict set weights $net [expr {$forward + $backward + 1}]
  }
  return $weights
}

set net_weight [patch_depths]

proc kind_group {kind} {
  return [dict get {inv1 inv inv2 inv buf2 buf buf4 buf} $kind]
}

proc improve_once {} {
  global objects chosen free alternates
  set gained 0
  foreach name [dict keys $objects] {
    set kind  [dict get $objects $name kind]
    set nets  [object_nets [list $name]]
    set start [nets_length $nets]
    set best  [list 0 {} {}]
    set own   [dict get $chosen $name]

    # moves to free spares of the kind or its other drive
    set kinds [list $kind]
    if {[dict exists $alternates $kind]} {
      lappend kinds [dict get $alternates $kind]
    }
    foreach candidate_kind $kinds {
      if {![dict exists $free $candidate_kind]} {
        continue
      }
      foreach spare [dict get $free $candidate_kind] {
        dict set chosen $name [list {*}$spare $candidate_kind]
        set gain [expr {$start - [nets_length $nets]}]
        if {$gain > [lindex $best 0]} {
          set best [list $gain move [list $candidate_kind $spare]]
        }
      }
    }
    dict set chosen $name $own

    # swaps with objects of the same function
    set group [expr {[dict exists $alternates $kind] ? [kind_group $kind] : $kind}]
    foreach other [dict keys $objects] {
      if {$other eq $name} {
        continue
      }
      set other_kind [dict get $objects $other kind]
      set other_group [expr {[dict exists $alternates $other_kind] ? [kind_group $other_kind] : $other_kind}]
      if {$other_group ne $group} {
        continue
      }
      set pair_nets [object_nets [list $name $other]]
      set before [nets_length $pair_nets]
      set theirs [dict get $chosen $other]
      dict set chosen $name $theirs
      dict set chosen $other $own
      set gain [expr {$before - [nets_length $pair_nets]}]
      dict set chosen $name $own
      dict set chosen $other $theirs
      if {$gain > [lindex $best 0]} {
        set best [list $gain swap $other]
      }
    }

    lassign $best gain action target
    if {$action eq "move"} {
      release_spare $name
      take_spare $name $target
    } elseif {$action eq "swap"} {
      set theirs [dict get $chosen $target]
      dict set chosen $target [dict get $chosen $name]
      dict set chosen $name $theirs
    }
    incr gained $gain
  }
  return $gained
}

proc total_length {} {
  global members dbu
  set sum 0
  foreach net [dict keys $members] {
    incr sum [net_length $net]
  }
  return [expr {$sum / $dbu}]
}

puts "eco: patch net length [total_length] um after the first choice"
for {set pass 0} {$pass < 8} {incr pass} {
  if {[improve_once] == 0} {
    break
  }
}
puts "eco: patch net length [total_length] um after [expr {$pass + 1}] passes"

# -----------------------------------------------------------------------------
# Connections
# -----------------------------------------------------------------------------
# Spare gates, ties and their nets are don't-touch, which also bars a new
# connection, so the flag is lifted for the edit and set again after it.
set touched {}
set touched_all {}
set created {}

proc patch_net {name cluster} {
  global block existing created
  if {$name eq "1'b0"} {
    return [$block findNet spare_c${cluster}_low]
  }
  if {$name eq "1'b1"} {
    return [$block findNet spare_c${cluster}_high]
  }
  if {[dict exists $existing $name]} {
    return [dict get $existing $name]
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    lappend created $name
  }
  dict set existing $name $net
  return $net
}

proc reconnect {iterm net} {
  global touched touched_all
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend touched [$old getName]
    lappend touched_all [$old getName]
    set flag [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $flag
  }
  set flag [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $flag
  lappend touched [$net getName]
  lappend touched_all [$net getName]
}

proc use_spare {inst pins cluster} {
  set flag [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  foreach {pin name} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco: [$inst getName] has no pin $pin"
    }
    reconnect $iterm [patch_net $name $cluster]
  }
  $inst setDoNotTouch $flag
}

global_route -start_incremental

dict for {name object} $objects {
  lassign [dict get $chosen $name] spare_name cluster
  use_spare [$block findInst $spare_name] [dict get $object pins] $cluster
}

set endpoints {}
foreach sink $eco_sinks {
  lassign $sink kind name pin net
  if {$kind eq "pin"} {
    set iterm [[$block findInst $name] findITerm $pin]
  } else {
    # An output port is fed through its output buffer, whose input moves
    set port_net [[$block findBTerm $name] getNet]
    set iterm ""
    foreach candidate [$port_net getITerms] {
      if {[$candidate isOutputSignal] && [string match BUF* [[[$candidate getInst] getMaster] getName]]} {
        set iterm [[$candidate getInst] findITerm A]
      }
    }
    if {$iterm eq ""} {
      error "eco: port $name has no output buffer whose input could move"
    }
  }
  reconnect $iterm [patch_net $net 00]
  lappend endpoints $iterm
}
foreach flop $eco_flops {
  lassign $flop key
  lappend endpoints [[$block findInst [lindex [dict get $chosen flop:$key] 0]] findITerm D]
}

proc destroy_wires {names} {
  global block
  foreach name [lsort -unique $names] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

proc hold_low {names} {
  global block eco_top_layer top_layer
  if {$eco_top_layer eq $top_layer} {
    return
  }
  set nets {}
  foreach name [lsort -unique $names] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend nets $name
    }
  }
  eco_hold_layers [get_nets [lmap name $nets {string map {[ \\[ ] \\]} $name}]] M2-$eco_top_layer
}

hold_low [concat $touched $created]
destroy_wires $touched
global_route -end_incremental

# -----------------------------------------------------------------------------
# Hold at the patch's ends
# -----------------------------------------------------------------------------
# Each end that misses the margin at the fast corner of any mode gets a
# free BUFx2 spare in front of it, nearest to the end, by reconnecting nets
# alone. No repair that adds cells may run.
proc end_slack {iterm delay} {
  global modes
  set corner [dict get {min fast max slow} $delay]
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set worst ""
  foreach mode $modes {
    foreach path [find_timing_paths -to $pin -path_delay $delay -scenes ${mode}_$corner] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

set hold_buffers {}
for {set round 0} {$round < $hold_buffers_per_end} {incr round} {
  estimate_parasitics -global_routing
  read_mode_constraints $design $modes
  set missing {}
  foreach iterm $endpoints {
    set slack [end_slack $iterm min]
    if {$slack ne "" && $slack < $hold_margin} {
      lappend missing $iterm
    }
  }
  if {[llength $missing] == 0} {
    break
  }
  set touched {}
  global_route -start_incremental
  foreach iterm $missing {
    set choice [nearest_free buf2 [list [center [$iterm getInst]]]]
    if {$choice eq "" || [lindex $choice 0] ne "buf2"} {
      puts "eco: no free BUFx2 spare for the hold miss at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      continue
    }
    set buffer_name hold:[llength $hold_buffers]
    take_spare $buffer_name $choice
    lassign [dict get $chosen $buffer_name] spare_name cluster
    set data [[$iterm getNet] getName]
    set delayed eco_hold_[llength $hold_buffers]
    use_spare [$block findInst $spare_name] [list A $data Y $delayed] $cluster
    reconnect $iterm [patch_net $delayed $cluster]
    lappend hold_buffers [list $spare_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
  hold_low $touched
  destroy_wires $touched
  global_route -end_incremental
}

estimate_parasitics -global_routing
read_mode_constraints $design $modes
set end_report [open $out/eco_ends.rpt w]
puts $end_report [format "%-56s %10s %10s" "end" "setup ps" "hold ps"]
foreach iterm $endpoints {
  set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  puts $end_report [format "%-56s %10.1f %10.1f" $name [end_slack $iterm max] [end_slack $iterm min]]
}
close $end_report

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------
detailed_route \
  -bottom_routing_layer M2 \
  -top_routing_layer    $top_layer \
  -output_drc           [file normalize $out/route_drc.rpt]

set antenna_count [check_antennas -report_file [file normalize $out/antenna.rpt]]
if {$antenna_count > 0} {
  error "eco: $antenna_count antenna violations after detailed routing"
}
detailed_route -check_only -output_drc [file normalize $out/route_drc_final.rpt]

# -----------------------------------------------------------------------------
# Cells after the change
# -----------------------------------------------------------------------------
# A metal-only change adds, removes, resizes and moves no cell. ECO_FAULT
# (moved or resized) plants one such change first, to show that the check
# fails.
if {[info exists ::env(ECO_FAULT)]} {
  set victim [lindex [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] FILLER*] 0]
  set victim [$block findInst $victim]
  switch $::env(ECO_FAULT) {
    moved {
      lassign [$victim getLocation] x y
      $victim setLocation [expr {$x + 54}] $y
    }
    resized {
      $victim swapMaster [[ord::get_db] findMaster TAPCELL_ASAP7_75t_R]
    }
  }
}
set cells_after [cell_snapshot $block]
if {$cells_after ne $cells_before} {
  set before [lmap cell $cells_before {join $cell " "}]
  set after  [lmap cell $cells_after {join $cell " "}]
  set differ [lrange [lmap cell $after {expr {$cell in $before ? [continue] : $cell}}] 0 4]
  error "eco: cells changed ([llength $cells_before] before, [llength $cells_after] after), such as $differ"
}

# -----------------------------------------------------------------------------
# Record
# -----------------------------------------------------------------------------
set record [open $out/eco_spares.rpt w]
set used {}
dict for {name entry} $chosen {
  lassign $entry spare_name cluster x y kind
  if {![dict exists $used $cluster $kind]} {
    dict set used $cluster $kind 0
  }
  dict set used $cluster $kind [expr {[dict get $used $cluster $kind] + 1}]
}
puts $record [format "%-8s %s" cluster "spares used by kind"]
foreach cluster [lsort [dict keys $used]] {
  puts $record [format "%-8s %s" $cluster [lsort -stride 2 [dict get $used $cluster]]]
}
puts $record ""
puts $record [format "%-28s %-8s %-8s %s" spare kind cluster object]
dict for {name entry} $chosen {
  lassign $entry spare_name cluster x y kind
  puts $record [format "%-28s %-8s %-8s %s" $spare_name $kind $cluster $name]
}
foreach buffer $hold_buffers {
  lassign $buffer spare_name end
  puts $record "hold buffer $spare_name before $end"
}
close $record

set rerouted [open $out/eco_nets.rpt w]
foreach name [lsort -unique [concat $touched_all $created]] {
  puts $rerouted $name
}
close $rerouted

write_db $out/final.odb
write_def $out/final.def

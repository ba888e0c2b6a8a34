# =============================================================================
# tree.tcl
# Bank clock tree of the 1 GHz grade, in SLVT buffers
# =============================================================================

source flow/common/scenes.tcl
read_db build/bank/repair.odb

# The tree is built for the slow corner alone, where its slew is largest
define_mode_scenes tobago_bank func slow
source $platform_dir/setRC.tcl
set_routing_layers -signal M2-M6 -clock M4-M6

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Macro clock pins
# -----------------------------------------------------------------------------
# The tree builder would give the macros a tree of their own, clocked well
# ahead of the registers, which costs hold buffers on every macro input. The
# macro clock pins are taken off the clock net here and joined to the
# register tree below.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set clock_pin [$inst findITerm clk]
    lappend macro_clocks $clock_pin
    $clock_pin disconnect
  }
}

# -----------------------------------------------------------------------------
# Tree
# -----------------------------------------------------------------------------
# The tree is routed on M4 to M6, so it is estimated with M5, not with the
# platform's mean clock wire. Leaves aim at 40 ps and hold at most 24
# registers within 25 um, which keeps the routed clock edges well inside the
# sign-off limit of 60 ps at the typical corner.
source flow/common/spares.tcl
detach_spare_clocks

set_wire_rc -clock -layer M5
estimate_parasitics -placement
# The grade's tree is built of SLVT buffers of BUFx4 and up. The top balances
# its spine against the banks' internal latency, so this latency sets the
# top's insertion delay too, and with it the reset input's path, which is
# input delay plus insertion (the grade's run record of the measured start).
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL
                   BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
clock_tree_synthesis -max_skew 40 -max_slew 40 -buf_list $clock_buffers \
  -sink_clustering_size 24 \
  -sink_clustering_max_diameter 25

# -----------------------------------------------------------------------------
# Macros on the register tree
# -----------------------------------------------------------------------------
# Each macro gets a clock buffer of its own beside the leaf buffer that
# stands nearest its clock pin, on the same net, so that it is clocked with
# the collar registers next to its pins. Only leaves that drive registers
# without a clock gate are taken. The macro clock pin is 25 fF, and hung on a
# register leaf it slowed the clock edges of that leaf's registers to 140 ps
# at the slow corner.
proc gated {net} {
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return 1
    }
    set net [[$inst findITerm A] getNet]
  }
  return 0
}

set leaves {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && ![dict exists $leaves $net] && ![gated $net]} {
    dict set leaves $net [$driver getInst]
  }
}

set dbu           [$block getDbUnitsPerMicron]
set macro_buffer  [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set index         0
foreach clock_pin $macro_clocks {
  lassign [$clock_pin getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 0
  dict for {net leaf_buffer} $leaves {
    lassign [$leaf_buffer getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf_buffer
      set best_distance $distance
    }
  }
  set parent [[$best findITerm A] getNet]

  set buffer [odb::dbInst_create $block $macro_buffer macro_clock_$index]
  set net    [odb::dbNet_create $block macro_clock_net_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $clock_pin connect $net
  $buffer setLocation {*}[$best getLocation]
  $buffer setPlacementStatus PLACED
  puts [format "tree: %s/clk by %s from %s, %.1f um away" [[$clock_pin getInst] getName] \
    [$buffer getName] [$parent getName] [expr {$best_distance / double($dbu)}]]
  incr index
}

attach_spare_clocks

# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------
detailed_placement
check_placement
write_db build/bank/tree.odb

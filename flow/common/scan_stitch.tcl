# =============================================================================
# scan_stitch.tcl
# Stitches the block's scan flops into chains by location
# =============================================================================
#
# The chains start at the scan_in bits that drive nothing yet and end at the
# scan_out bits that the RTL ties low, so that at the top the bits wired to the
# banks are left alone. Chains are balanced, and each takes a band of rows,
# with the bands matched to the ports from south to north.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set max_chain_length 180

# No chain may end on a synchronizer flop, which would then drive a port
# straight from a metastable stage.
if {![info exists scan_not_last]} {
  set scan_not_last {*reset_sync*}
}

proc port_index {name} {
  regexp {\[(\d+)\]$} $name -> index
  return $index
}

proc driven_by_tie {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      return $iterm
    }
  }
  return ""
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net   [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [$inst getBlock] [$inst getName]_$pin]
    $iterm connect $net
  }
  return $net
}

# -----------------------------------------------------------------------------
# Free scan ports
# -----------------------------------------------------------------------------
set chain_ports {}
foreach bterm [$block getBTerms] {
  if {![string match {scan_in\[*\]} [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] > 0} {
    continue
  }
  set index [port_index [$bterm getName]]
  set scan_out [$block findBTerm scan_out\[$index\]]
  set out_net  [$scan_out getNet]
  if {$out_net ne "NULL" && [driven_by_tie $out_net] eq ""} {
    continue
  }
  lappend chain_ports [list $bterm $scan_out [[$bterm getBBox] yMin]]
}
set chain_ports [lsort -integer -index 2 $chain_ports]
set chains [llength $chain_ports]
if {$chains == 0} {
  error "scan stitch: no free scan_in and scan_out pair"
}

# -----------------------------------------------------------------------------
# Flops by location
# -----------------------------------------------------------------------------
# Spare flops stay off the chains, with their scan pins tied
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set flop_count [llength $flops]
set length [expr {($flop_count + $chains - 1) / $chains}]
if {$length > $max_chain_length} {
  error "scan stitch: $flop_count flops in $chains chains need $length per chain, over $max_chain_length"
}
set flops [lsort -integer -index 2 [lsort -integer -index 1 $flops]]

# -----------------------------------------------------------------------------
# Stitch
# -----------------------------------------------------------------------------
# Within its band a chain runs in strips of five rows, east to west and back,
# from the east edge where its ports are.
set strip [expr {round(5 * 0.27 * $dbu)}]
set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set size  [expr {$flop_count / $chains + ($chain < $flop_count % $chains ? 1 : 0)}]
  set band  [lrange $flops $start [expr {$start + $size - 1}]]
  incr start $size

  set ordered {}
  foreach flop $band {
    set row [expr {[lindex $flop 2] / $strip}]
    set key [expr {$row % 2 ? [lindex $flop 1] : -[lindex $flop 1]}]
    lappend ordered [list [lindex $flop 0] $row $key]
  }
  set ordered [lsort -integer -index 1 [lsort -integer -index 2 $ordered]]
  set ordered [lmap entry $ordered {lindex $entry 0}]

  # The last flop that is no synchronizer stage moves to the end
  set position [expr {[llength $ordered] - 1}]
  while {$position > 0 && [matches_any [[lindex $ordered $position] getName] $scan_not_last]} {
    incr position -1
  }
  set ordered [concat [lreplace $ordered $position $position] [list [lindex $ordered $position]]]

  lassign [lindex $chain_ports $chain] scan_in scan_out
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block [$scan_in getName]]
    $scan_in connect $previous
  }
  foreach inst $ordered {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [output_net $inst QN]
  }

  # The tie cell that held the scan output low goes
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  if {$tie_net ne "NULL"} {
    set tie [driven_by_tie $tie_net]
    if {$tie ne "" && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
      odb::dbInst_destroy [$tie getInst]
      odb::dbNet_destroy $tie_net
    }
  }
  $scan_out connect $previous
}

# -----------------------------------------------------------------------------
# Check
# -----------------------------------------------------------------------------
# Each chain is traced from its scan input through SI and QN, and must reach
# its own scan output through flops of this block alone.
set report {}
set stitched 0
foreach port $chain_ports {
  lassign $port scan_in scan_out
  set net  [$scan_in getNet]
  set seen 0
  while {1} {
    if {[$scan_out getNet] eq $net} {
      break
    }
    set next ""
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
        set next [$iterm getInst]
      }
    }
    if {$next eq "" || [incr seen] > $max_chain_length} {
      error "scan stitch: [$scan_in getName] does not reach [$scan_out getName] within $max_chain_length flops"
    }
    set net [[$next findITerm QN] getNet]
  }
  incr stitched $seen
  lappend report [format "%-14s %-14s %4d" [$scan_in getName] [$scan_out getName] $seen]
}
if {$stitched != $flop_count} {
  error "scan stitch: $stitched of $flop_count flops are on a chain"
}
puts "scan stitch: $flop_count flops in $chains chains"

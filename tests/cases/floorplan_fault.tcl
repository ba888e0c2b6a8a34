# =============================================================================
# floorplan_fault.tcl
# Writes a placed DEF with one floorplan fault
# =============================================================================

set fault $::env(FLOORPLAN_FAULT)

foreach lef $::env(FLOORPLAN_LEFS) {
  read_lef $lef
}
read_def $::env(FLOORPLAN_DEF)

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# -----------------------------------------------------------------------------
# Helpers
# -----------------------------------------------------------------------------
proc find_bterm {pattern} {
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      return $bterm
    }
  }
  error "no port matches $pattern"
}

proc find_macro {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      return $inst
    }
  }
  error "no macro matches $pattern"
}

proc standard_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] eq "CORE"} {
      lappend cells $inst
    }
  }
  return $cells
}

# Replaces every shape of a port by one rectangle
proc move_pin {bterm layer_name rectangle} {
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  $bpin setPlacementStatus PLACED
  odb::dbBox_create $bpin $layer {*}$rectangle
}

proc pin_rectangle {bterm} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Leads the end of chain "from" into the start of chain "to". The scan output
# of "from" then takes the emptied scan input of "to".
proc splice_chains {from to} {
  set block    [ord::get_db_block]
  set scan_in  [$block findBTerm "scan_in\[$to\]"]
  set scan_out [$block findBTerm "scan_out\[$from\]"]
  set head_net [$scan_in getNet]
  set tail_net [$scan_out getNet]
  foreach iterm [$head_net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $tail_net
    }
  }
  $scan_out disconnect
  $scan_out connect $head_net
}

proc scan_port_count {} {
  set count 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      incr count
    }
  }
  return $count
}

# -----------------------------------------------------------------------------
# Faults
# -----------------------------------------------------------------------------
switch $fault {
  flop_off_chain {
    # The first scan flop that drives another's scan input leaves its chain:
    # the next flop takes its scan input instead.
    foreach inst [$block getInsts] {
      if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
        continue
      }
      set scan_input [[$inst findITerm SI] getNet]
      set output     [[$inst findITerm QN] getNet]
      set next {}
      foreach iterm [$output getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
          lappend next $iterm
        }
      }
      if {$scan_input ne "NULL" && [llength $next] > 0} {
        foreach iterm $next {
          $iterm disconnect
          $iterm connect $scan_input
        }
        [$inst findITerm SI] disconnect
        break
      }
    }
  }
  macro_orientation {
    if {[$block findInst u_bank_2] ne "NULL"} {
      set macro [$block findInst u_bank_2]
    } else {
      set macro [find_macro *]
    }
    set status [$macro getPlacementStatus]
    $macro setPlacementStatus PLACED
    $macro setOrient R0
    $macro setPlacementStatus $status
  }
  pin_west_edge {
    set bterm [find_bterm lookup_valid*]
    lassign [pin_rectangle $bterm] x0 y0 x1 y1
    move_pin $bterm M4 [list [$die xMin] $y0 [expr {[$die xMin] + $x1 - $x0}] $y1]
  }
  pin_wrong_half {
    set bterm [find_bterm update_valid*]
    lassign [pin_rectangle $bterm] x0 y0 x1 y1
    set shift [expr {[$die yMax] - 2000 - $y1}]
    move_pin $bterm M4 [list $x0 [expr {$y0 + $shift}] $x1 [expr {$y1 + $shift}]]
  }
  pin_layer {
    set bterm [find_bterm update_valid*]
    move_pin $bterm M7 [pin_rectangle $bterm]
  }
  pin_outside_spine {
    set bterm [find_bterm req_valid*]
    lassign [pin_rectangle $bterm] x0 y0 x1 y1
    set shift [expr {[$die xMin] + 2000 - $x0}]
    move_pin $bterm M5 [list [expr {$x0 + $shift}] $y0 [expr {$x1 + $shift}] $y1]
  }
  scan_pin_wrong_edge {
    # scan_in[0] starts a chain of u_bank_0, north; it is moved to the south edge
    set bterm [$block findBTerm {scan_in[0]}]
    lassign [pin_rectangle $bterm] x0 y0 x1 y1
    set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
    move_pin $bterm $layer [list $x0 [$die yMin] $x1 [expr {[$die yMin] + $y1 - $y0}]]
  }
  halo_intrusion {
    set macro [find_macro *]
    set box   [$macro getBBox]
    set cell  [lindex [standard_cells] 0]
    $cell setLocation [expr {[$box xMax] + 100}] [$box yMin]
  }
  chain_too_long {
    splice_chains 0 1
  }
  chain_across_partition {
    # The spine's last chain is led into the first chain of u_bank_0
    splice_chains [expr {[scan_port_count] - 1}] 0
  }
  utilization {
    set cells [standard_cells]
    foreach cell [lrange $cells 0 [expr {[llength $cells] / 8}]] {
      odb::dbInst_destroy $cell
    }
  }
  slvt_share {
    set count 0
    foreach cell [standard_cells] {
      set name [[$cell getMaster] getName]
      set slvt [$db findMaster [regsub {_R$|_L$} $name _SL]]
      if {$slvt ne "NULL" && $slvt ne [$cell getMaster] && $count % 3 != 2} {
        $cell swapMaster $slvt
      }
      incr count
    }
  }
  channel {
    set bank [find_macro *u_bank_1*]
    set status [$bank getPlacementStatus]
    set location [$bank getLocation]
    $bank setPlacementStatus PLACED
    # Twelve microns down opens the channel past the 10 um that the
    # requirements allow
    $bank setLocation [lindex $location 0] [expr {[lindex $location 1] - 12 * $dbu}]
    $bank setPlacementStatus $status
  }
  default {
    error "unknown fault $fault"
  }
}

write_def $::env(FLOORPLAN_FAULT_DEF)

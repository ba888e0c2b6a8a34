# =============================================================================
# netlist_fault.tcl
# Writes a bank netlist with one scan or reset fault
# =============================================================================

set fault $::env(NETLIST_FAULT)

read_db $::env(DATABASE)

set db    [ord::get_db]
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Helpers
# -----------------------------------------------------------------------------
proc is_flop {inst} {
  string match SDFH* [[$inst getMaster] getName]
}

proc is_buffer {inst} {
  string match BUF* [[$inst getMaster] getName]
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "no connected port $name"
  }
  return [$bterm getNet]
}

# The scan input pin fed by a net, looking through buffers
proc next_scan_input {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
    if {[is_buffer $inst]} {
      set found [next_scan_input [[$inst findITerm Y] getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

# Scan input pin of flop number position (from 1) on chain index
proc chain_scan_input {index position} {
  set scan_input [next_scan_input [port_net scan_in\[$index\]]]
  for {set n 1} {$n < $position} {incr n} {
    set scan_input [next_scan_input [[[$scan_input getInst] findITerm QN] getNet]]
    if {$scan_input eq ""} {
      error "chain $index has fewer than $position flops"
    }
  }
  return $scan_input
}

# Flop behind a port, looking back through buffers and inverters
proc driving_flop {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "[$net getName] has no driver"
    }
    if {[is_flop $driver]} {
      return $driver
    }
    set master [[$driver getMaster] getName]
    if {![string match BUF* $master] && ![string match INV* $master]} {
      error "[$net getName] is driven by $master, not through buffers by a flop"
    }
    set net [[$driver findITerm A] getNet]
  }
}

# -----------------------------------------------------------------------------
# Faults
# -----------------------------------------------------------------------------
switch $fault {
  scan_broken {
    # Flop 50 of chain 3 loses its scan input
    [chain_scan_input 3 50] disconnect
  }
  scan_joined {
    # Chain 1 starts at the end of chain 0, so it holds both
    set head [chain_scan_input 1 1]
    $head disconnect
    $head connect [port_net scan_out\[0\]]
  }
  scan_inverter {
    # An inverter before flop 40 of chain 2
    set scan_input [chain_scan_input 2 40]
    set net        [$scan_input getNet]
    set inverter   [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_R] scan_fault_inverter]
    set inverted   [odb::dbNet_create $block scan_fault_inverted]
    [$inverter findITerm A] connect $net
    [$inverter findITerm Y] connect $inverted
    $scan_input disconnect
    $scan_input connect $inverted
  }
  reset_unreset {
    # The response_valid register holds its own output, so it never takes the reset
    set flop [driving_flop [port_net response_valid]]
    set data [$flop findITerm D]
    $data disconnect
    $data connect [[$flop findITerm QN] getNet]
  }
  compactor_stuck {
    # Bit 3 of T1's compactor takes its own inverted output in place of the observe word
    set flop ""
    foreach inst [$block getInsts] {
      set name [string map {\\ {}} [$inst getName]]
      if {[is_flop $inst] && [string match {g_macro\[1\].u_collar.compactor\[3\]*} $name]} {
        set flop $inst
      }
    }
    if {$flop eq ""} {
      error "no flop of T1's compactor bit 3"
    }
    set data [$flop findITerm D]
    $data disconnect
    $data connect [[$flop findITerm QN] getNet]
  }
  default {
    error "unknown netlist fault $fault"
  }
}

write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST)

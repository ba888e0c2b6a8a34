# =============================================================================
# hold_classes.tcl
# Hold buffer chains with their drivers and loads
# =============================================================================

set output $::env(HOLD_DUMP)
file delete -force $output

source flow/common/technology.tcl
if {[info exists ::env(HOLD_BANK_LEF)]} {
  read_lef $::env(HOLD_BANK_LEF)
}
read_db $::env(HOLD_DB)
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Cell counts
# -----------------------------------------------------------------------------
# Fillers and blocks (macros, banks) are left out of the standard cells.
# Taps and decaps are counted in, and also on their own.
array set count {standard 0 taps 0 decaps 0 fillers 0 blocks 0 hold 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {[$master isBlock]} {
    incr count(blocks)
    continue
  }
  if {[string match FILLER* $name]} {
    incr count(fillers)
    continue
  }
  incr count(standard)
  if {[string match TAPCELL* $name]} {
    incr count(taps)
  }
  if {[string match DECAP* $name]} {
    incr count(decaps)
  }
  if {[string match hold* [$inst getName]]} {
    incr count(hold)
  }
}

# -----------------------------------------------------------------------------
# Chains
# -----------------------------------------------------------------------------
proc is_hold {inst} {
  return [string match hold* [$inst getName]]
}

proc signal_net {inst direction} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {($direction eq "input" && [$iterm isInputSignal]) ||
        ($direction eq "output" && [$iterm isOutputSignal])} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

# Kind and name of what drives a net, through plain buffers: port, bank,
# macro, hold, cell or none. Port buffers sit between most ports and their
# hold chains.
proc net_driver {net} {
  set passed 0
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName] $passed]
      }
    }
    set source NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set source $iterm
        break
      }
    }
    if {$source eq "NULL"} {
      break
    }
    set inst   [$source getInst]
    set master [$inst getMaster]
    set pin    [$inst getName]/[[$source getMTerm] getName]
    if {[is_hold $inst]} {
      return [list hold $pin $passed]
    }
    if {[$master getName] eq "tobago_bank"} {
      return [list bank $pin $passed]
    }
    if {[$master isBlock]} {
      return [list macro $pin $passed]
    }
    if {![is_buffer $inst]} {
      return [list cell $pin $passed]
    }
    incr passed
    set net [signal_net $inst input]
  }
  return [list none - $passed]
}

# Sorts the loads of a net, through plain buffers, into output_port,
# bank_pin, scan_in and other_pin
proc count_loads {net} {
  global loads
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      dict incr loads output_port
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load   [$iterm getInst]
    set master [$load getMaster]
    if {[is_hold $load]} {
      walk_chain $load
    } elseif {[$master getName] eq "tobago_bank"} {
      dict incr loads bank_pin
    } elseif {[string match SDFH* [$master getName]] && [[$iterm getMTerm] getName] eq "SI"} {
      dict incr loads scan_in
    } elseif {[is_buffer $load] && [signal_net $load output] ne "NULL"} {
      dict incr loads buffers
      count_loads [signal_net $load output]
    } else {
      dict incr loads other_pin
    }
  }
}

# Walks the hold buffers below one cell and counts its cells and loads
proc walk_chain {inst} {
  global cells
  incr cells
  set net [signal_net $inst output]
  if {$net ne "NULL"} {
    count_loads $net
  }
}

set dump [open $output.new w]
puts $dump "# database $::env(HOLD_DB)"
puts $dump "cells standard $count(standard) taps $count(taps) decaps $count(decaps) fillers $count(fillers) blocks $count(blocks) hold $count(hold)"
set chains 0
set chained 0
foreach inst [$block getInsts] {
  if {![is_hold $inst]} {
    continue
  }
  lassign [net_driver [signal_net $inst input]] kind driver passed
  if {$kind eq "hold"} {
    continue
  }
  set cells 0
  set loads [dict create output_port 0 bank_pin 0 scan_in 0 other_pin 0 buffers 0]
  walk_chain $inst
  puts $dump [format "chain %s cells %d driver %s %s through %d loads %s" \
    [$inst getName] $cells $kind $driver $passed $loads]
  incr chains
  incr chained $cells
}
puts $dump "end $chains chains of $chained cells"
close $dump
file rename -force $output.new $output
puts "hold classes: $chains chains of $chained cells, $count(hold) hold cells"

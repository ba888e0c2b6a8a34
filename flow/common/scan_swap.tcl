# =============================================================================
# scan_swap.tcl
# Replaces every flop of the block with its scan flop
# =============================================================================
#
# DFFHQNxN becomes SDFHxN of the same threshold voltage. Both store the data
# and drive its complement on QN, so the function is unchanged. SDFH has no Q,
# so every stage of a chain inverts the shifted bit. Clock gates take scan_en
# on their test enable, so that shift clocks every flop.

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# -----------------------------------------------------------------------------
# Flops
# -----------------------------------------------------------------------------
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_${vt}]

  # The scan flop has two more pins, so the instance is made again under its
  # own name, which keeps register names for equivalence checking.
  set name        [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

# -----------------------------------------------------------------------------
# Clock gates
# -----------------------------------------------------------------------------
# A test enable that the RTL left open or tied off is joined to scan_en. One
# that the RTL drives is left as written.
proc tied_off {net} {
  if {$net eq "NULL"} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

set gates  0
set joined 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  incr gates
  set test_enable [$inst findITerm SE]
  if {[tied_off [$test_enable getNet]]} {
    $test_enable disconnect
    $test_enable connect $scan_enable
    incr joined
  }
}

puts "scan swap: $swapped flops, $gates clock gates, $joined test enables joined to scan_en"

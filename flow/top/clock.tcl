# =============================================================================
# clock.tcl
# Top repair behind the clock tree at both corners
# =============================================================================

source flow/top/corners.tcl
source flow/top/balance.tcl
source flow/top/area.tcl
read_db build/top/tree.odb

# The port budgets count from the mean clock arrival at the registers, which
# the constraints take once the tree is built. Every sign-off mode is read,
# so that hold is repaired in shift too.
set ::clock_tree_built 1
set modes {func bist shift}
define_mode_scenes tobago_bpu $modes
source $platform_dir/setRC.tcl

# Settings that only the router has stand in a hook of the tool layer
set hold_repair_options {}
if {[info exists ::env(TOP_HOOK)]} {
  source $::env(TOP_HOOK)
}
set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layer M5

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
estimate_parasitics -placement
read_mode_constraints tobago_bpu $modes
repair_design
# Setup is repaired to the margin that release 1.3 kept. At 15 ps the spares'
# new placement left the update inputs 9 ps under it (run record 25).
repair_timing -setup -setup_margin 70
repair_timing -hold -hold_margin 10 {*}$hold_repair_options

# -----------------------------------------------------------------------------
# Legal placement
# -----------------------------------------------------------------------------
detailed_placement
optimize_mirroring
check_placement

# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------
estimate_parasitics -placement
report_scenes build/top/timing_clock.rpt $modes
report_clock_skew -setup -digits 1 >> build/top/timing_clock.rpt
report_clock_skew -hold -digits 1 >> build/top/timing_clock.rpt

file delete build/top/balance_clock.rpt
report_bank_balance build/top/balance_clock.rpt func_slow $bank_liberty
report_bank_balance build/top/balance_clock.rpt func_fast $bank_liberty_fast
report_spine_area build/top/cells_clock.rpt

# -----------------------------------------------------------------------------
# Scan enable tree
# -----------------------------------------------------------------------------
# scan_en reaches every spine flop, every clock gate and the four banks, so
# its buffer tree is counted here: buffers, sinks, largest fanout and depth.
proc buffer_tree {net depth} {
  global tree
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    incr loads
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      dict incr tree buffers
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          buffer_tree [$output getNet] [expr {$depth + 1}]
        }
      }
    } else {
      dict incr tree sinks
    }
  }
  dict set tree fanout [expr {max([dict get $tree fanout], $loads)}]
  dict set tree depth  [expr {max([dict get $tree depth], $depth)}]
}

set tree [dict create buffers 0 sinks 0 fanout 0 depth 0]
buffer_tree [[[ord::get_db_block] findBTerm scan_en] getNet] 0
set report [open build/top/scan_enable.rpt w]
dict for {key value} $tree {
  puts $report [format "scan_en %-8s %6d" $key $value]
}
close $report

write_db build/top/clock.odb

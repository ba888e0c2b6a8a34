# =============================================================================
# spare_clock.tcl
# Clock arrival and power of the spare cells
# =============================================================================

set level  $::env(SPARE_LEVEL)
set report $::env(SPARE_CLOCK_REPORT)
set corner slow
source flow/common/libraries.tcl

# -----------------------------------------------------------------------------
# Design at the slow corner in func
# -----------------------------------------------------------------------------
if {$level eq "top"} {
  source flow/top/views.tcl
  read_liberty $bank_liberty
  read_db build/top/final.odb
  define_scene func_slow -liberty [lmap library [get_libs *] {get_name $library}]
  read_spef build/top/tobago_bpu_slow.spef
} else {
  read_db build/bank/final.odb
  define_scene func_slow -liberty [lmap library [get_libs *] {get_name $library}]
  read_spef build/bank/final.spef
}
set level_name [dict get {top tobago_bpu bank tobago_bank} $level]
set ::clock_tree_built 1
read_sdc constraints/${level_name}_func.sdc

# -----------------------------------------------------------------------------
# Spare flops against the other registers of their leaf
# -----------------------------------------------------------------------------
proc arrival {name} {
  return [get_property [get_pins $name/CLK] arrival_max_rise]
}

set block [ord::get_db_block]
set lines {}
set differences {}
foreach inst [$block getInsts] {
  if {![string match spare_*_flop_* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    error "spare clock: [$inst getName] has no clock"
  }
  set others {}
  foreach iterm [$net getITerms] {
    set other [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "CLK" && ![string match spare_* [$other getName]]} {
      lappend others [arrival [$other getName]]
    }
  }
  if {[llength $others] == 0} {
    error "spare clock: [$inst getName] is alone on [$net getName]"
  }
  set mean [expr {[tcl::mathop::+ {*}$others] / [llength $others]}]
  set own  [arrival [$inst getName]]
  lappend differences [expr {$own - $mean}]
  lappend lines [format "%-24s %-28s %9.1f %9.1f %7.1f" [$inst getName] [$net getName] $own $mean [expr {$own - $mean}]]
}
if {[llength $differences] == 0} {
  error "spare clock: no spare flop"
}

set file [open $report w]
puts $file "Spare flops of $level_name at SS in func: clock arrival in ps against the other registers of their leaf"
puts $file ""
puts $file [format "%-24s %-28s %9s %9s %7s" flop leaf arrival "leaf mean" diff]
puts $file [join [lsort $lines] \n]
puts $file ""
puts $file [format "flops %d, difference from the leaf's mean %.1f to %.1f ps, mean %.1f ps" \
  [llength $differences] [tcl::mathfunc::min {*}$differences] [tcl::mathfunc::max {*}$differences] \
  [expr {[tcl::mathop::+ {*}$differences] / [llength $differences]}]]
close $file

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------
# The spares' power with the default activity, summed from the report of
# each instance, then the whole level's
set instances $report.instances
report_power -instances [get_cells spare_*] -digits 9 > $instances
set total 0.0
set flops 0.0
set counted 0
set file [open $instances]
foreach line [split [read $file] \n] {
  if {[llength $line] == 5 && [string match spare_* [lindex $line 4]]} {
    set total [expr {$total + [lindex $line 3]}]
    if {[string match *_flop_* [lindex $line 4]]} {
      set flops [expr {$flops + [lindex $line 3]}]
    }
    incr counted
  }
}
close $file
if {$counted != [llength [get_cells spare_*]]} {
  error "spare clock: power of $counted spares read, of [llength [get_cells spare_*]]"
}
set file [open $report a]
puts $file ""
puts $file [format "spares %d, power %.1f uW, of which flops %.1f uW" $counted [expr {$total * 1e6}] [expr {$flops * 1e6}]]
puts $file ""
close $file
report_power >> $report

# =============================================================================
# clock_figures.tcl
# Clock arrival at port registers, and SLVT share
# =============================================================================

proc fail {message} {
  puts "clock figures: FAIL $message"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    fail "$name is not set"
  }
  return $default
}

proc readable {file_name} {
  if {![file readable $file_name]} {
    fail "cannot read $file_name"
  }
  return $file_name
}

set corner       [setting CLOCK_CORNER]
set modes        [setting CLOCK_MODES "func bist shift"]
set top_netlist  [readable [setting CLOCK_TOP_NETLIST]]
set bank_netlist [readable [setting CLOCK_BANK_NETLIST]]
set top_spef     [readable [setting CLOCK_TOP_SPEF]]
set bank_spef    [readable [setting CLOCK_BANK_SPEF]]
set report_file  [setting CLOCK_REPORT]

if {$corner ni {slow fast}} {
  fail "CLOCK_CORNER is $corner, not slow or fast"
}

# -----------------------------------------------------------------------------
# Libraries and netlists
# -----------------------------------------------------------------------------
set_thread_count 4
source flow/common/libraries.tcl
read_verilog $bank_netlist
read_verilog $top_netlist

set banks {u_bank_0 u_bank_1 u_bank_2 u_bank_3}

# Linking again clears the constraints of the previous mode
proc load_mode {mode} {
  if {![link_design -hier -no_black_boxes tobago_bpu]} {
    fail "tobago_bpu does not link: a cell is in no library"
  }
  read_spef $::top_spef
  foreach bank $::banks {
    if {[llength [get_cells -quiet $bank]] != 1} {
      fail "no instance $bank in $::top_netlist"
    }
    read_spef -path $bank $::bank_spef
  }

  set ::clock_tree_built 1
  read_sdc [readable constraints/tobago_bpu_${mode}.sdc]
  set_propagated_clock [all_clocks]

  # The figures are nominal, so that skew is not widened by the derates
  unset_timing_derate
}

# -----------------------------------------------------------------------------
# Port registers
# -----------------------------------------------------------------------------
# Traced in functional mode, where scan_en is 0 and scan inputs reach no data
# pin. Clock, scan and test pins are left out.
load_mode func

proc is_test_pin {name} {
  regexp {(^|/)(clk|scan_clk|scan_en|scan_in|scan_out|test_mode)(\[|$)} $name
}

proc functional_pins {pins direction} {
  set kept {}
  foreach pin $pins {
    if {[get_property $pin direction] eq $direction && ![is_test_pin [get_full_name $pin]]} {
      lappend kept $pin
    }
  }
  return $kept
}

proc owner {cell_name} {
  foreach bank $::banks {
    if {[string match $bank/* $cell_name]} {
      return $bank
    }
  }
  return spine
}

# Flops that the inputs reach first and that drive the outputs, inside owner
proc first_flops {inputs outputs owner} {
  set cells {}
  if {[llength $inputs]} {
    lappend cells {*}[get_fanout -from $inputs -endpoints_only -only_cells -flat]
  }
  if {[llength $outputs]} {
    lappend cells {*}[get_fanin -to $outputs -startpoints_only -only_cells -flat]
  }
  set names {}
  foreach cell $cells {
    set name [get_full_name $cell]
    set reference [get_property $cell ref_name]
    if {$name ne "" && [owner $name] eq $owner &&
        ([string match *DFF* $reference] || [string match SDF* $reference])} {
      lappend names $name
    }
  }
  return [lsort -unique $names]
}

set groups {}
set bank_inputs  {}
set bank_outputs {}
foreach bank $banks {
  set pins [get_pins $bank/*]
  set inputs  [functional_pins $pins input]
  set outputs [functional_pins $pins output]
  lappend bank_inputs  {*}$inputs
  lappend bank_outputs {*}$outputs
  lappend groups $bank "$bank pins" [first_flops $inputs $outputs $bank]
}

set ports [get_ports *]
lappend groups spine "top ports" \
  [first_flops [functional_pins $ports input] [functional_pins $ports output] spine]

# Spine side of the bank boundaries, read against the banks' own port registers
lappend groups "spine to banks" "bank pins" [first_flops $bank_outputs $bank_inputs spine]

foreach {group traced flops} $groups {
  if {[llength $flops] == 0} {
    fail "no port register found for $group"
  }
}

# -----------------------------------------------------------------------------
# Standard cells by threshold voltage
# -----------------------------------------------------------------------------
# The bank is counted once, at u_bank_0, and the top with its four banks
foreach level {bank spine top} {
  foreach vt {R L SL} {
    set count($level,$vt) 0
    set area($level,$vt)  0.0
  }
}

foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical] || [string match fakeram* [get_property $cell ref_name]]} {
    continue
  }
  if {![regexp {_ASAP7_75t_(R|L|SL)$} [get_property $cell ref_name] -> vt]} {
    fail "[get_full_name $cell] is of [get_property $cell ref_name], of no known threshold voltage"
  }
  set owner_name [owner [get_full_name $cell]]
  set levels top
  if {$owner_name eq "spine"} {
    lappend levels spine
  } elseif {$owner_name eq "u_bank_0"} {
    lappend levels bank
  }
  foreach level $levels {
    incr count($level,$vt)
    set area($level,$vt) [expr {$area($level,$vt) + [get_property $cell area]}]
  }
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
set report [open $report_file w]
puts $report "corner      $corner"
puts $report "top         $top_netlist"
puts $report "bank        $bank_netlist"
puts $report "parasitics  $top_spef, $bank_spef"
puts $report "arrival     rise at the clock pin, propagated, without derates"
puts $report ""
puts $report [format "%-16s %-14s %9s" group "traced from" registers]
foreach {group traced flops} $groups {
  puts $report [format "%-16s %-14s %9d" $group $traced [llength $flops]]
}
puts $report ""
puts $report [format "%-6s %-6s %-8s %-16s %9s %9s %9s %9s" \
  mode corner clock group registers "min ps" "max ps" "skew ps"]
close $report

# -----------------------------------------------------------------------------
# Clock arrival by mode
# -----------------------------------------------------------------------------
foreach mode $modes {
  if {$mode ne "func"} {
    load_mode $mode
  }
  set clock_name [get_full_name [lindex [all_clocks] 0]]

  set report [open $report_file a]
  set every {}
  foreach {group traced flops} $groups {
    set arrivals {}
    foreach flop $flops {
      set arrival [get_property [get_pins $flop/CLK] arrival_max_rise]
      if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        fail "$flop/CLK has no clock arrival in $mode"
      }
      lappend arrivals $arrival
    }
    lappend every {*}$arrivals
    set low  [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    puts $report [format "%-6s %-6s %-8s %-16s %9d %9.1f %9.1f %9.1f" \
      $mode $corner $clock_name $group [llength $arrivals] $low $high [expr {$high - $low}]]
  }
  set low  [tcl::mathfunc::min {*}$every]
  set high [tcl::mathfunc::max {*}$every]
  puts $report [format "%-6s %-6s %-8s %-16s %9d %9.1f %9.1f %9.1f" \
    $mode $corner $clock_name "every group" [llength $every] $low $high [expr {$high - $low}]]
  close $report
}

set report [open $report_file a]
puts $report ""
puts $report "The bank is u_bank_0 alone, and the top holds the spine and four banks."
puts $report [format "%-6s %7s %7s %7s %12s %12s %7s" \
  level cells SLVT share "area um2" "SLVT um2" share]
foreach level {bank spine top} {
  set cells       [expr {$count($level,R) + $count($level,L) + $count($level,SL)}]
  set total_area  [expr {$area($level,R) + $area($level,L) + $area($level,SL)}]
  puts $report [format "%-6s %7d %7d %6.1f%% %12.1f %12.1f %6.1f%%" \
    $level $cells $count($level,SL) [expr {100.0 * $count($level,SL) / $cells}] \
    $total_area $area($level,SL) [expr {100.0 * $area($level,SL) / $total_area}]]
}
close $report

puts "clock figures: $corner corner, modes $modes, port registers of [expr {[llength $groups] / 3}] groups (see $report_file)"

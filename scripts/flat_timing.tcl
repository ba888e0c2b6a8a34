# =============================================================================
# flat_timing.tcl
# Timing of the top and its banks linked flat
# =============================================================================
#
# The banks are linked from their own netlist, so every path across a bank
# boundary is timed through both levels with the parasitics of both.

proc fail {message} {
  puts "flat timing: FAIL $message"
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

set corner       [setting FLAT_CORNER]
set modes        [setting FLAT_MODES "func bist shift"]
set top_netlist  [readable [setting FLAT_TOP_NETLIST]]
set bank_netlist [readable [setting FLAT_BANK_NETLIST]]
set top_spef     [setting FLAT_TOP_SPEF]
set bank_spef    [setting FLAT_BANK_SPEF]
set clocks       [setting FLAT_CLOCKS propagated]
set report_file  [setting FLAT_REPORT]

if {$corner ni {slow fast}} {
  fail "FLAT_CORNER is $corner, not slow or fast"
}
if {$clocks ni {propagated ideal}} {
  fail "FLAT_CLOCKS is $clocks, not propagated or ideal"
}

# Parasitics are left out only when both files are given as none, and the
# report's header then says so.
if {$top_spef eq "none" && $bank_spef eq "none"} {
  set parasitics "none"
} elseif {$top_spef eq "none" || $bank_spef eq "none"} {
  fail "one level has parasitics and the other none"
} else {
  readable $top_spef
  readable $bank_spef
  set parasitics "$top_spef, $bank_spef"
}

# One SDC in place of the mode's own serves a single mode only
set sdc_override [setting FLAT_SDC none]
if {$sdc_override ne "none" && [llength $modes] != 1} {
  fail "FLAT_SDC replaces the constraints of one mode, not of $modes"
}

# -----------------------------------------------------------------------------
# Libraries and netlists
# -----------------------------------------------------------------------------
set_thread_count 4
source flow/common/libraries.tcl
read_verilog $bank_netlist
read_verilog $top_netlist

set report [open $report_file w]
puts $report "corner      $corner"
puts $report "top         $top_netlist"
puts $report "bank        $bank_netlist"
puts $report "parasitics  $parasitics"
puts $report "clocks      $clocks"
puts $report ""
puts $report [format "%-6s %-6s %11s %13s %11s %13s %9s" \
  mode corner "setup WNS" "setup TNS" "hold WNS" "hold TNS" endpoints]
close $report

set failures {}
set annotation_file [file rootname $report_file].annotation
set paths_file      [file rootname $report_file].paths
file delete $paths_file $annotation_file

foreach mode $modes {

  # ---------------------------------------------------------------------------
  # Link and parasitics
  # ---------------------------------------------------------------------------
  # Linking again clears the constraints of the previous mode
  if {![link_design -hier -no_black_boxes tobago_bpu]} {
    fail "tobago_bpu does not link: a cell is in no library"
  }

  set banks {}
  foreach cell [get_cells *] {
    if {[get_property $cell ref_name] eq "tobago_bank"} {
      lappend banks [get_full_name $cell]
    }
  }
  if {[llength $banks] == 0} {
    fail "no instance of tobago_bank in $top_netlist"
  }

  if {$parasitics ne "none"} {
    read_spef $top_spef
    foreach bank $banks {
      read_spef -path $bank $bank_spef
    }
  }
  if {$mode eq [lindex $modes 0] && $parasitics ne "none"} {
    report_parasitic_annotation >> $annotation_file
  }

  # ---------------------------------------------------------------------------
  # Constraints
  # ---------------------------------------------------------------------------
  if {$sdc_override ne "none"} {
    set sdc $sdc_override
  } else {
    set sdc constraints/tobago_bpu_${mode}.sdc
  }
  # Behind a built tree the constraints count the port delays from the mean
  # arrival of the registers, as sign-off does; before it, from the ideal edge.
  set ::clock_tree_built [expr {$clocks eq "propagated"}]
  read_sdc [readable $sdc]
  if {$clocks eq "propagated"} {
    set_propagated_clock [all_clocks]
  }

  # ---------------------------------------------------------------------------
  # Slack
  # ---------------------------------------------------------------------------
  set setup_worst [sta::worst_slack -max]
  set setup_total [sta::total_negative_slack -max]
  set hold_worst  [sta::worst_slack -min]
  set hold_total  [sta::total_negative_slack -min]
  set endpoints   [llength [sta::endpoints]]

  # A slack this large means that no path was timed at all
  if {abs($setup_worst) > 1e6 || abs($hold_worst) > 1e6} {
    fail "$mode at $corner times no path: check $sdc"
  }

  set report [open $report_file a]
  puts $report [format "%-6s %-6s %8.1f ps %10.1f ps %8.1f ps %10.1f ps %9d" \
    $mode $corner $setup_worst $setup_total $hold_worst $hold_total $endpoints]
  close $report

  if {$setup_worst < 0} {
    lappend failures [format "%s setup %.1f ps" $mode $setup_worst]
  }
  if {$hold_worst < 0} {
    lappend failures [format "%s hold %.1f ps" $mode $hold_worst]
  }

  # ---------------------------------------------------------------------------
  # Worst paths
  # ---------------------------------------------------------------------------
  set paths [open $paths_file a]
  puts $paths "\n# $mode at $corner: worst setup paths"
  close $paths
  report_checks -path_delay max -group_path_count 5 -fields {slew cap} -digits 1 >> $paths_file

  set paths [open $paths_file a]
  puts $paths "\n# $mode at $corner: worst hold paths"
  close $paths
  report_checks -path_delay min -group_path_count 5 -fields {slew cap} -digits 1 >> $paths_file

  # Worst path through each bank's pins, which crosses its boundary, at the
  # corner's own check: setup at the slow corner, hold at the fast
  set boundary_delay [dict get {slow max fast min} $corner]
  set boundary_check [dict get {max setup min hold} $boundary_delay]
  set paths [open $paths_file a]
  puts $paths "\n# $mode at $corner: worst $boundary_check path through each bank's pins"
  close $paths
  foreach bank $banks {
    # Scan pins count in shift mode only, where they carry the chains
    set boundary_pins {}
    foreach pin [get_pins $bank/*] {
      if {$mode eq "shift" || ![string match "$bank/scan_*" [get_full_name $pin]]} {
        lappend boundary_pins $pin
      }
    }
    set worst [find_timing_paths -path_delay $boundary_delay -through $boundary_pins]
    if {[llength $worst] == 0} {
      fail "$mode at $corner: no $boundary_check path through the pins of $bank"
    }
    set path [lindex $worst 0]
    lappend boundary($mode) [format "%-6s %-6s %-10s %-5s %8.1f ps  %s -> %s" $mode $corner $bank \
      $boundary_check [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    report_checks -path_delay $boundary_delay -through $boundary_pins -digits 1 >> $paths_file
  }

  # Worst path from the block's inputs, whose delays count from the mean
  # clock arrival of every register, the banks' too
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni {clk scan_clk}} {
      lappend inputs $port
    }
  }
  set worst [find_timing_paths -path_delay $boundary_delay -from $inputs]
  if {[llength $worst] == 0} {
    fail "$mode at $corner: no $boundary_check path from the inputs"
  }
  set path [lindex $worst 0]
  set inputs_worst($mode) [format "%-6s %-6s %-10s %-5s %8.1f ps  %s -> %s" $mode $corner inputs \
    $boundary_check [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  set paths [open $paths_file a]
  puts $paths "\n# $mode at $corner: worst $boundary_check path from the inputs"
  close $paths
  report_checks -path_delay $boundary_delay -from $inputs -digits 1 >> $paths_file
}

# Worst boundary path of each bank instance in every mode
set report [open $report_file a]
puts $report "\nWorst path across each bank boundary"
foreach mode $modes {
  foreach line $boundary($mode) {
    puts $report $line
  }
}
puts $report "\nWorst path from the block's inputs"
foreach mode $modes {
  puts $report $inputs_worst($mode)
}
close $report

# The table of every mode comes first, then the paths
set paths  [open $paths_file r]
set report [open $report_file a]
puts -nonewline $report [read $paths]
close $report
close $paths
file delete $paths_file $annotation_file

# -----------------------------------------------------------------------------
# Result
# -----------------------------------------------------------------------------
if {[llength $failures] != 0} {
  fail "negative slack at $corner: [join $failures {, }] (see $report_file)"
}
puts "flat timing: $corner corner, modes $modes, no negative slack (see $report_file)"

# =============================================================================
# path_classes.tcl
# Slack by path class of a routed level, or of both levels linked flat
# =============================================================================
#
# Settings (environment):
#   CLASS_LEVEL         bank, top or flat
#   CLASS_CORNER        slow (setup) or fast (hold)
#   CLASS_MODES         modes to time, default "func bist"
#   CLASS_SDC_DIR       folder of the modes' constraints
#   CLASS_BANK_NETLIST  the bank's final netlist (bank, flat)
#   CLASS_BANK_SPEF     the bank's parasitics at the corner (bank, flat)
#   CLASS_TOP_NETLIST   the top's final netlist (top, flat)
#   CLASS_TOP_SPEF      the top's parasitics at the corner (top, flat)
#   CLASS_BANK_LIBERTY  the bank's timing view at the corner (top)
#   CLASS_REPORT        report to write; the worst path of each class goes to
#                       the same name with .paths
#   CLASS_STAGE         routed (default) or placed
#   CLASS_DB            placed: the level's database after placement repair
#   CLASS_STANDIN       placed: "LATENCY OCV", the tree's expected insertion
#                       at SS and the cost of its OCV and skew, in ps
#
# A routed level is timed with propagated clocks. A placed level has ideal
# clocks, so the tree is stood in for: its insertion as source latency, its
# OCV and skew as setup uncertainty on top of the constraints' own, and for
# the reset input, whose maximum delay ignores clock latency, the late
# arrival of the port-delay reference register (insertion plus 5%) is added
# to the arrival. An endpoint falls in the
# class of the first rule below that its start and end points meet, and each
# class gives its worst slack, its count of failing endpoints and what its
# worst path spends its time on. Exits 1 when a setting, file or path is
# missing, so that no class reads as empty by mistake.

proc fail {message} {
  puts "path classes: FAIL $message"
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

set level       [setting CLASS_LEVEL]
set corner      [setting CLASS_CORNER]
set modes       [setting CLASS_MODES "func bist"]
set sdc_dir     [setting CLASS_SDC_DIR]
set report_file [setting CLASS_REPORT]
if {$level ni {bank top flat}} {
  fail "CLASS_LEVEL is $level, not bank, top or flat"
}
if {$corner ni {slow fast}} {
  fail "CLASS_CORNER is $corner, not slow or fast"
}
set stage [setting CLASS_STAGE routed]
if {$stage ni {routed placed}} {
  fail "CLASS_STAGE is $stage, not routed or placed"
}
if {$stage eq "placed"} {
  if {$level eq "flat"} {
    fail "a placed level is timed alone, not flat"
  }
  lassign [setting CLASS_STANDIN] standin_latency standin_ocv
  if {![string is double -strict $standin_latency] || ![string is double -strict $standin_ocv]} {
    fail "CLASS_STANDIN is not two numbers in ps"
  }
}
set delay [dict get {slow max fast min} $corner]
set check [dict get {max setup min hold} $delay]

# -----------------------------------------------------------------------------
# Classes
# -----------------------------------------------------------------------------
# Names are those of the final netlists; in the flat link a bank's cells
# carry the prefix of their instance.
set classes {
  "rst_n"
  "update inputs"
  "request inputs"
  "prediction outputs, req_ready"
  "status outputs, upd_ready"
  "other ports"
  "bank, P3 match into held_word"
  "bank, SRAM read"
  "bank, into SRAM pins"
  "bank, boundary in"
  "bank, boundary out"
  "bank, other"
  "spine to bank"
  "bank to spine"
  "spine, crossbars"
  "spine, hash"
  "spine, history"
  "spine, selection"
  "spine, update"
  "spine, configuration and BIST"
  "spine, other"
}

proc point_name {pin} {
  return [get_full_name $pin]
}

# Instance of a pin's cell, without the pin
proc owner {name} {
  return [join [lrange [split $name /] 0 end-1] /]
}

proc is_macro_pin {pin} {
  if {[get_property $pin is_port]} {
    return 0
  }
  set cell [get_cells -of_objects $pin]
  return [string match fakeram* [get_property $cell ref_name]]
}

proc is_bank_pin {pin} {
  if {[get_property $pin is_port]} {
    return 0
  }
  set cell [get_cells -of_objects $pin]
  return [expr {[get_property $cell ref_name] eq "tobago_bank"}]
}

proc in_bank {name} {
  global level
  if {$level eq "bank"} {
    return 1
  }
  return [regexp {^u_bank_[0-3]/} $name]
}

proc spine_class {name} {
  switch -regexp -- $name {
    {^u_request_xbar|^u_return_xbar} { return "spine, crossbars" }
    {^u_hash}                        { return "spine, hash" }
    {^u_history}                     { return "spine, history" }
    {^u_select}                      { return "spine, selection" }
    {^u_update}                      { return "spine, update" }
    {^u_config|^u_bist}              { return "spine, configuration and BIST" }
    default                          { return "spine, other" }
  }
}

proc classify {start end} {
  global level
  set from [point_name $start]
  set to   [point_name $end]
  set from_port [get_property $start is_port]
  set to_port   [get_property $end is_port]

  if {$level ne "bank"} {
    if {$from_port} {
      switch -glob -- $from {
        rst_n  { return "rst_n" }
        upd_*  { return "update inputs" }
        req_*  { return "request inputs" }
        default { return "other ports" }
      }
    }
    if {$to_port} {
      switch -glob -- $to {
        pred_*  - req_ready { return "prediction outputs, req_ready" }
        status_* - upd_ready { return "status outputs, upd_ready" }
        default { return "other ports" }
      }
    }
  }

  if {$level eq "bank" && $from_port} {
    return "bank, boundary in"
  }
  if {$level eq "bank" && $to_port} {
    return "bank, boundary out"
  }

  # At the top alone a bank is a timing view: its pins are the boundary
  if {$level eq "top"} {
    if {[is_bank_pin $end]} {
      return "spine to bank"
    }
    if {[is_bank_pin $start]} {
      return "bank to spine"
    }
    return [spine_class $to]
  }

  set start_bank [in_bank $from]
  set end_bank   [in_bank $to]
  if {$level eq "flat" && !$start_bank && $end_bank} {
    return "spine to bank"
  }
  if {$level eq "flat" && $start_bank && !$end_bank} {
    return "bank to spine"
  }
  if {!$start_bank} {
    return [spine_class $to]
  }
  if {[string match *held_word* $to]} {
    return "bank, P3 match into held_word"
  }
  if {[is_macro_pin $start]} {
    return "bank, SRAM read"
  }
  if {[is_macro_pin $end]} {
    return "bank, into SRAM pins"
  }
  return "bank, other"
}

# -----------------------------------------------------------------------------
# Breakdown of a path: clocks, start, logic and wire
# -----------------------------------------------------------------------------
proc breakdown {path_end} {
  global delay
  with_output_to_variable text [list report_checks -path_delay $delay \
    -from [get_property $path_end startpoint] -to [get_property $path_end endpoint] \
    -format full -fields {input_pin} -digits 1]
  set clocks {}
  set crpr 0.0
  set margin 0.0
  set external 0.0
  set pins {}
  set in_data 1
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock network delay} $line -> value]} {
      lappend clocks $value
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism} $line -> value]} {
      set crpr $value
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+library (setup|hold) time} $line -> value]} {
      set margin $value
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+(?:[\^v]\s+)?(input|output) external delay} $line -> value]} {
      set external $value
    } elseif {[regexp {data arrival time} $line]} {
      set in_data 0
    } elseif {$in_data && [regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+[\^v]\s+(\S+)\s+\((\S+)\)} $line -> step pin cell]} {
      lappend pins [list $step $pin $cell]
    }
  }
  if {[llength $pins] < 2} {
    return "no data path in the report"
  }
  set launch  [expr {[llength $clocks] > 0 ? [lindex $clocks 0] : 0.0}]
  set capture [expr {[llength $clocks] > 1 ? [lindex $clocks 1] : 0.0}]
  # A register or macro starts at its clock pin, whose output follows; a port
  # starts at itself
  lassign [lindex $pins 0] step first cell
  if {$cell eq "in"} {
    set source "input delay"
    set launched $external
    set rest [lrange $pins 1 end]
  } else {
    lassign [lindex $pins 1] launched out cell
    set source [expr {[string match fakeram* $cell] ? "SRAM clock to output" : "clock to output"}]
    set rest [lrange $pins 2 end]
  }
  set cells 0.0
  set wires 0.0
  set levels 0
  foreach item $rest {
    lassign $item step pin cell
    set object [get_pins -quiet $pin]
    if {$cell eq "out" || ($object ne "" && [get_property $object direction] eq "input")} {
      set wires [expr {$wires + $step}]
    } else {
      set cells [expr {$cells + $step}]
      incr levels
    }
  }
  set text [format "launch clock %.1f, capture clock %.1f (skew %+.1f, CRPR %.1f), %s %.1f, %d cells %.1f, wire %.1f, library %s %.1f" \
    $launch $capture [expr {$capture - $launch}] $crpr $source $launched $levels $cells $wires \
    [dict get {max setup min hold} $delay] $margin]
  if {$cell eq "out"} {
    append text [format ", output delay %.1f" $external]
  }
  return $text
}

# -----------------------------------------------------------------------------
# Libraries, netlists and parasitics
# -----------------------------------------------------------------------------
set_thread_count 4
source flow/common/libraries.tcl
if {$stage eq "placed"} {
  if {$level eq "top"} {
    read_liberty [readable [setting CLASS_BANK_LIBERTY]]
  }
  read_db [readable [setting CLASS_DB]]
  set design [expr {$level eq "top" ? "tobago_bpu" : "tobago_bank"}]
} else {
switch -- $level {
  bank {
    read_verilog [readable [setting CLASS_BANK_NETLIST]]
    set design tobago_bank
  }
  top {
    read_liberty [readable [setting CLASS_BANK_LIBERTY]]
    read_verilog [readable [setting CLASS_TOP_NETLIST]]
    set design tobago_bpu
  }
  flat {
    read_verilog [readable [setting CLASS_BANK_NETLIST]]
    read_verilog [readable [setting CLASS_TOP_NETLIST]]
    set design tobago_bpu
  }
}
}

set report [open $report_file w]
puts $report "path classes: level $level, stage $stage, corner $corner, $check, modes $modes, constraints $sdc_dir"
if {$stage eq "placed"} {
  puts $report "stand-in for the tree: insertion $standin_latency ps, OCV and skew $standin_ocv ps"
}
close $report
set paths_file [file rootname $report_file].paths
file delete $paths_file

foreach mode $modes {
  if {$stage eq "placed"} {
    source $platform_dir/setRC.tcl
    set top_layer [expr {$level eq "top" ? "M7" : "M6"}]
    set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
    estimate_parasitics -placement
    set ::clock_tree_built 0
    read_sdc [readable $sdc_dir/${design}_${mode}.sdc]
    set_clock_latency -source $standin_latency [get_clocks clk]
    set_clock_uncertainty -setup [expr {35.0 + $standin_ocv}] [get_clocks clk]
  } else {
  # Linking again clears the previous mode's constraints
  if {$level eq "flat"} {
    set linked [link_design -hier -no_black_boxes $design]
  } else {
    set linked [link_design $design]
  }
  if {!$linked} {
    fail "$design does not link"
  }
  switch -- $level {
    bank {
      read_spef [readable [setting CLASS_BANK_SPEF]]
    }
    top {
      read_spef [readable [setting CLASS_TOP_SPEF]]
    }
    flat {
      read_spef [readable [setting CLASS_TOP_SPEF]]
      foreach bank {u_bank_0 u_bank_1 u_bank_2 u_bank_3} {
        read_spef -path $bank [readable [setting CLASS_BANK_SPEF]]
      }
    }
  }
  set ::clock_tree_built 1
  read_sdc [readable $sdc_dir/${design}_${mode}.sdc]
  set_propagated_clock [all_clocks]
  }

  set path_ends [find_timing_paths -path_delay $delay -group_path_count 10000000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 1e30]
  if {[llength $path_ends] == 0} {
    fail "$mode at $corner: no $check path"
  }
  foreach class $classes {
    set worst($class) ""
    set failing($class) 0
    set total($class) 0
  }
  foreach path_end $path_ends {
    set slack [get_property $path_end slack]
    if {abs($slack) > 1e6} {
      continue
    }
    set class [classify [get_property $path_end startpoint] [get_property $path_end endpoint]]
    if {$stage eq "placed" && $class eq "rst_n" && $delay eq "max"} {
      set slack [expr {$slack - 1.05 * $standin_latency}]
      set standin_slack($path_end) $slack
    }
    incr total($class)
    if {$slack < 0} {
      incr failing($class)
    }
    if {$worst($class) eq "" || $slack < $worst_slack($class)} {
      set worst($class) $path_end
      set worst_slack($class) $slack
    }
  }

  set report [open $report_file a]
  puts $report ""
  puts $report [format "%-32s %-5s %-6s %10s %8s %10s  %s" class mode corner "worst ps" failing endpoints "worst path"]
  foreach class $classes {
    if {$worst($class) eq ""} {
      puts $report [format "%-32s %-5s %-6s %10s %8d %10d  -" $class $mode $corner - 0 0]
      continue
    }
    set path_end $worst($class)
    set from [get_full_name [get_property $path_end startpoint]]
    set to   [get_full_name [get_property $path_end endpoint]]
    puts $report [format "%-32s %-5s %-6s %10.1f %8d %10d  %s -> %s" $class $mode $corner \
      $worst_slack($class) $failing($class) $total($class) $from $to]
    puts $report [format "%-32s %s" "" [breakdown $path_end]]
    set paths [open $paths_file a]
    puts $paths "\n# $mode at $corner, $class: worst $check path"
    close $paths
    report_checks -path_delay $delay -from [get_property $path_end startpoint] \
      -to [get_property $path_end endpoint] -format full_clock_expanded -digits 1 >> $paths_file
  }
  close $report
}
puts "path classes: $level $corner written to $report_file"

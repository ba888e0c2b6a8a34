# =============================================================================
# balance.tcl
# Clock arrival at the banks' registers against the spine's
# =============================================================================

# The clock tree path of the bank's clk pin, from its timing view, as a dict
# of min and max, each a list of slews and latencies for a rising clock.
proc bank_clock_tree_path {liberty} {
  set file [open $liberty]
  set text [read $file]
  close $file
  set start [string first {pin("clk")} $text]
  if {$start < 0} {
    error "balance: no clk pin in $liberty"
  }
  set pin_text [string range $text $start end]
  set tables {}
  foreach side {min max} {
    set pattern "timing_type : ${side}_clock_tree_path;\\s*cell_rise\\((\\w+)\\)\\s*\\x7b\\s*values\\(\"(\[^\"\]*)\"\\)"
    if {![regexp $pattern $pin_text -> template values]} {
      error "balance: no ${side}_clock_tree_path on clk in $liberty"
    }
    if {$template eq "scalar"} {
      set slews {0}
    } elseif {![regexp "lu_table_template\\($template\\)\\s*\\x7b\[^\\x7d\]*index_1\\(\"(\[^\"\]*)\"\\)" $text -> slews]} {
      error "balance: no template $template in $liberty"
    }
    dict set tables $side [list [split $slews ,] [split $values ,]]
  }
  return $tables
}

proc table_value {table slew} {
  lassign $table slews values
  if {[llength $slews] == 1 || $slew <= [lindex $slews 0]} {
    return [lindex $values 0]
  }
  for {set i 1} {$i < [llength $slews]} {incr i} {
    set upper [lindex $slews $i]
    if {$slew <= $upper || $i == [llength $slews] - 1} {
      set lower [lindex $slews $i-1]
      set share [expr {double($slew - $lower) / ($upper - $lower)}]
      return [expr {[lindex $values $i-1] + $share * ([lindex $values $i] - [lindex $values $i-1])}]
    }
  }
}

# Midway between the early and late rising arrival of clk at a pin
proc rising_clock_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "balance: no rising clk arrival at [get_full_name $pin] in $scene"
  }
  return [expr {($early + $late) / 2.0}]
}

# One line a bank: clk pin arrival, the view's latency behind it and the
# difference between the bank's registers and the mean of the spine's.
proc report_bank_balance {file scene liberty} {
  set tree_path [bank_clock_tree_path $liberty]
  set spine     [mean_clock_arrival clk $scene]
  set report [open $file a]
  puts $report [format "%-10s spine registers, mean clock arrival %7.1f ps" $scene $spine]
  puts $report [format "%-10s %8s %8s %9s %9s %11s" bank "clk pin" "slew" "internal" "registers" "difference"]
  foreach pin [get_pins u_bank_*/clk] {
    set arrival  [rising_clock_arrival $pin $scene]
    set slew     [get_property $pin slew_max_rise]
    set internal [expr {([table_value [dict get $tree_path min] $slew] + [table_value [dict get $tree_path max] $slew]) / 2.0}]
    set banked   [expr {$arrival + $internal}]
    puts $report [format "%-10s %8.1f %8.1f %9.1f %9.1f %11.1f" [get_full_name [$pin instance]] \
      $arrival $slew $internal $banked [expr {$banked - $spine}]]
  }
  close $report
}

# =============================================================================
# chain_lengths.tcl
# Expected chain lengths from the stitch reports
# =============================================================================
#
# At the top, chain b * N + j is chain j of bank b (N chains per bank), and the
# spine's chains follow with the indices of the top's own report.

proc fail {message} {
  puts stderr "chain lengths: $message"
  exit 1
}

proc read_report {file_name} {
  if {![file readable $file_name]} {
    fail "no stitch report $file_name"
  }
  set channel [open $file_name r]
  set lines [split [string trimright [read $channel]] \n]
  close $channel

  if {[lindex $lines 0] ne "scan input     scan output    flops"} {
    fail "$file_name does not start with the stitch report header"
  }
  set chains {}
  foreach line [lrange $lines 1 end] {
    if {![regexp {^scan_in\[(\d+)\]\s+scan_out\[(\d+)\]\s+(\d+)$} [string trim $line] -> in out length]} {
      fail "$file_name: cannot read the line '$line'"
    }
    if {$in != $out} {
      fail "$file_name: scan_in\[$in\] ends at scan_out\[$out\]"
    }
    if {[dict exists $chains $in]} {
      fail "$file_name: chain $in is listed twice"
    }
    dict set chains $in $length
  }
  if {[dict size $chains] == 0} {
    fail "$file_name lists no chain"
  }
  return $chains
}

# Width of the scan_in port of the netlist's last module
proc netlist_chains {file_name} {
  if {![file readable $file_name]} {
    fail "no netlist $file_name"
  }
  set channel [open $file_name r]
  set width ""
  while {[gets $channel line] >= 0} {
    regexp {^\s*input\s+\[(\d+):0\]\s+scan_in\s*;} $line -> width
  }
  close $channel
  if {$width eq ""} {
    fail "$file_name declares no scan_in bus"
  }
  return [expr {$width + 1}]
}

lassign $argv output netlist bank_report top_report banks
if {$output eq "" || $netlist eq "" || $bank_report eq ""} {
  fail "usage: chain_lengths.tcl OUTPUT NETLIST BANK_REPORT ?TOP_REPORT BANKS?"
}

# -----------------------------------------------------------------------------
# Bank chains
# -----------------------------------------------------------------------------
set bank_chains [read_report $bank_report]
set per_bank    [dict size $bank_chains]
for {set j 0} {$j < $per_bank} {incr j} {
  if {![dict exists $bank_chains $j]} {
    fail "$bank_report has no chain $j of 0 to [expr {$per_bank - 1}]"
  }
}

set lengths {}
if {$top_report eq ""} {
  set lengths $bank_chains
} else {
  if {![string is integer -strict $banks] || $banks < 1} {
    fail "the bank count '$banks' is not a positive integer"
  }
  for {set b 0} {$b < $banks} {incr b} {
    dict for {j length} $bank_chains {
      dict set lengths [expr {$b * $per_bank + $j}] $length
    }
  }

  # ---------------------------------------------------------------------------
  # Spine chains
  # ---------------------------------------------------------------------------
  dict for {index length} [read_report $top_report] {
    if {[dict exists $lengths $index]} {
      fail "$top_report: spine chain $index overlaps the chains of the banks (0 to [expr {$banks * $per_bank - 1}])"
    }
    dict set lengths $index $length
  }
}

# -----------------------------------------------------------------------------
# Output
# -----------------------------------------------------------------------------
set total [dict size $lengths]
set ports [netlist_chains $netlist]
if {$ports != $total} {
  fail "$netlist has $ports scan chains, the stitch reports list $total"
}
set channel [open $output w]
for {set index 0} {$index < $total} {incr index} {
  if {![dict exists $lengths $index]} {
    close $channel
    file delete $output
    fail "chain $index is missing, the chains are not numbered 0 to [expr {$total - 1}]"
  }
  puts $channel "$index [dict get $lengths $index]"
}
close $channel
puts $total

# =============================================================================
# detail.tcl
# Bank port buffers, electrical repair and detailed placement
# =============================================================================

source flow/common/libraries.tcl
read_db build/bank/global.odb
read_sdc constraints/tobago_bank_flow.sdc
source $platform_dir/setRC.tcl

# -----------------------------------------------------------------------------
# Buffers and repair
# -----------------------------------------------------------------------------
# scan_en reaches every flop and clock gate, and gets its buffer tree here
estimate_parasitics -placement
buffer_ports
repair_design

# -----------------------------------------------------------------------------
# Legal placement
# -----------------------------------------------------------------------------
detailed_placement
optimize_mirroring
check_placement

# -----------------------------------------------------------------------------
# Cell counts
# -----------------------------------------------------------------------------
set counts [dict create flops 0 {clock gates} 0 {buffers and inverters} 0 logic 0 taps 0 macros 0]
set slvt  0
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  switch -glob -- $master {
    SDFH*    { set kind flops }
    ICG*     { set kind {clock gates} }
    BUF* -
    INV* -
    HB*      { set kind {buffers and inverters} }
    TAPCELL* { set kind taps }
    fakeram* { set kind macros }
    default  { set kind logic }
  }
  dict incr counts $kind
  if {$kind ni {taps macros}} {
    incr cells
    if {[string match *_SL $master]} {
      incr slvt
    }
  }
}
set report [open build/bank/cells.rpt w]
dict for {kind count} $counts {
  puts $report [format "%-22s %7d" $kind $count]
}
puts $report [format "%-22s %7.1f %%" "SLVT share" [expr {100.0 * $slvt / $cells}]]
close $report

# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------
write_db build/bank/detail.odb
write_def build/bank/detail.def
write_verilog -remove_cells {TAPCELL*} build/bank/detail.v

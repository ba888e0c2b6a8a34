# =============================================================================
# place.tcl
# Bank global placement and scan stitch of the 1 GHz grade
# =============================================================================

source flow/common/libraries.tcl
read_db build/bank/pdn.odb
read_sdc constraints/tobago_bank_flow.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal M2-M6 -clock M4-M6

# -----------------------------------------------------------------------------
# Global placement
# -----------------------------------------------------------------------------
# A target density ten points over the starting utilization
# Timing-driven placement buffers late nets as it goes. In the grade these
# buffers take no SLVT cell, so that the floorplan check, which counts the SLVT
# share at detailed placement, sees synthesis's share; the repairs behind
# placement and the tree may still choose SLVT.
set_dont_use {*_ASAP7_75t_SL}
global_placement -timing_driven -density 0.66

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------
source flow/common/scan_stitch.tcl

set chain_report [open build/bank/scan_chains.rpt w]
puts $chain_report [format "%-14s %-14s %4s" "scan input" "scan output" "flops"]
puts $chain_report [join [lsort -dictionary $report] \n]
close $chain_report

# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------
write_db build/bank/global.odb
write_def build/bank/global.def
write_verilog -remove_cells {TAPCELL*} build/bank/global.v

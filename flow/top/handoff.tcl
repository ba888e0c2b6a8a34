# =============================================================================
# handoff.tcl
# Top netlist, abstract and parasitics of one corner
# =============================================================================
#
# CORNER is slow or fast. Each corner gets a session of its own.

set corner $::env(CORNER)

source flow/common/libraries.tcl
source flow/top/views.tcl
read_liberty [dict get [list slow $bank_liberty fast $bank_liberty_fast] $corner]
read_db build/top/final.odb

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------
# The platform has one set of extraction rules, which serves both corners.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef build/top/tobago_bpu_${corner}.spef

# -----------------------------------------------------------------------------
# Netlist and abstract
# -----------------------------------------------------------------------------
if {$corner eq "slow"} {
  write_verilog -remove_cells {TAPCELL* FILLER*} build/top/tobago_bpu_final.v
  write_abstract_lef -bloat_occupied_layers build/top/tobago_bpu.lef
}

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
source flow/common/cells.tcl
report_cells build/bank/cells.rpt

# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------
write_db build/bank/detail.odb
write_def build/bank/detail.def
write_verilog -remove_cells {TAPCELL*} build/bank/detail.v

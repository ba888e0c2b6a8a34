# =============================================================================
# detail.tcl
# Bank port buffers and repair of the 1 GHz grade, in LVT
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

# The port buffers and this repair take no SLVT cell, as in placement. The
# floorplan check counts the SLVT share at this stage, where port and
# placement buffers had taken the grade's bank from 11% out of synthesis to
# 19%. The repairs behind placement and the tree may still choose SLVT.
set_dont_use {*_ASAP7_75t_SL}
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

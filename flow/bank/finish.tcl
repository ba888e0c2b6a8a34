# =============================================================================
# finish.tcl
# Bank fill, supply connections and final database
# =============================================================================

source flow/common/libraries.tcl
source flow/common/cells.tcl
read_db build/bank/route.odb

# -----------------------------------------------------------------------------
# Fill
# -----------------------------------------------------------------------------
# Plain fillers of all three threshold voltages close every gap in the rows,
# because a gap takes the implant of its neighbours, and the taps stay.
# Decap cells are left out, since they can break spacing to wires that
# already stand.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement

# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------
detailed_route -check_only -output_drc [file normalize build/bank/route_drc_final.rpt]
report_cells build/bank/cells_route.rpt

write_db build/bank/final.odb
write_def build/bank/final.def
write_verilog -remove_cells {TAPCELL* FILLER*} build/bank/final.v

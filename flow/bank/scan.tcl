# =============================================================================
# scan.tcl
# Bank scan flop swap
# =============================================================================

source flow/common/libraries.tcl
read_db build/bank/floorplan.odb

source flow/common/scan_swap.tcl

write_db build/bank/scan.odb

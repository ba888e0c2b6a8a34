# =============================================================================
# scan.tcl
# Spine scan flop swap
# =============================================================================

set_thread_count 4
source flow/common/libraries.tcl
source flow/top/views.tcl
read_liberty $bank_liberty
read_db build/top/floorplan.odb

# Only the spine's own flops are swapped. The banks are hardened with their
# own chains, which the RTL already wires to the top's scan ports.
source flow/common/scan_swap.tcl

write_db build/top/scan.odb

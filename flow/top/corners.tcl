# =============================================================================
# corners.tcl
# Slow and fast corners with the bank's own views
# =============================================================================

source flow/common/scenes.tcl
source flow/top/views.tcl

# Each corner's scenes time the bank by the view of that corner
read_liberty $bank_liberty
read_liberty $bank_liberty_fast
lappend corner_libraries(slow) $bank_liberty
lappend corner_libraries(fast) $bank_liberty_fast

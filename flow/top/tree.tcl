# =============================================================================
# tree.tcl
# Spine clock tree balanced against the banks' latency
# =============================================================================

source flow/top/corners.tcl
read_db build/top/detail.odb

# The tree is built for the slow corner alone, where its slew is largest
define_mode_scenes tobago_bpu func slow
source $platform_dir/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# -----------------------------------------------------------------------------
# Tree
# -----------------------------------------------------------------------------
# The tree is routed on M4 to M7, so it is estimated with M5, not with the
# platform's mean clock wire. Each bank's clk pin carries the bank's own
# clock latency in its timing view, and the builder counts that latency as
# part of the branch, so the banks' pins are reached early by that much.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
clock_tree_synthesis -max_skew 30 -max_slew 60

# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------
detailed_placement
check_placement
write_db build/top/tree.odb

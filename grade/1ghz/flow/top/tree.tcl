# =============================================================================
# tree.tcl
# Spine clock tree of the 1 GHz grade, in SLVT buffers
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
#
# The tree takes no buffer weaker than BUFx4. With the spares in place the
# builder put a BUFx2 on the second level, driving 40 um, and every register
# was clocked 30 ps later (run record 25).
source flow/common/spares.tcl
detach_spare_clocks

# The grade builds the tree of SLVT buffers, which take about a third less
# delay a level at SS. The reset input's path is input delay plus the
# spine's insertion, so the insertion alone closes it.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL
                   BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set_wire_rc -clock -layer M5
estimate_parasitics -placement
clock_tree_synthesis -max_skew 30 -max_slew 60 -buf_list $clock_buffers
attach_spare_clocks

# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------
detailed_placement
check_placement
write_db build/top/tree.odb

# =============================================================================
# route.tcl
# Top detailed route, antenna check, fill and final database
# =============================================================================

source flow/top/corners.tcl
source flow/top/area.tcl
read_db build/top/global_route.odb

set ::clock_tree_built 1
set modes {func bist shift}
define_mode_scenes tobago_bpu $modes
source $platform_dir/setRC.tcl

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route \
  -bottom_routing_layer M2 \
  -top_routing_layer    M7 \
  -output_drc           build/top/route_drc.rpt

# -----------------------------------------------------------------------------
# Antennas
# -----------------------------------------------------------------------------
# The router cures antenna violations itself, with bridges on higher metal,
# because the library has no diode cell. Anything left after it stops the
# flow. The technology LEF states no antenna rules, so none is expected.
set antenna_count [check_antennas -report_file build/top/antenna.rpt]
if {$antenna_count > 0} {
  error "route: $antenna_count antenna violations left after detailed routing"
}

# -----------------------------------------------------------------------------
# Fill
# -----------------------------------------------------------------------------
# Plain fillers close every gap in the spine's rows and the taps stay. Each
# threshold voltage needs its own filler, because the spine mixes all three.
# Decap cells are left out because they can break spacing to wires that stand.
filler_placement {FILLER*_ASAP7_75t_R FILLER*_ASAP7_75t_L FILLER*_ASAP7_75t_SL}
global_connect
check_placement

# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------
# The database and DEF are written before any extraction, which would drop
# the router's patches.
detailed_route -check_only -output_drc build/top/route_drc_final.rpt
report_spine_area build/top/cells_route.rpt

write_db build/top/final.odb
write_def build/top/final.def

# =============================================================================
# route.tcl
# Bank detailed route and antenna check
# =============================================================================

source flow/common/scenes.tcl
read_db build/bank/global_route.odb

set ::clock_tree_built 1
set modes {func bist shift}
define_mode_scenes tobago_bank $modes
source $platform_dir/setRC.tcl

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------
# Report paths are resolved, because build/ can be a symbolic link
set_routing_layers -signal M2-M6 -clock M4-M6
detailed_route \
  -bottom_routing_layer M2 \
  -top_routing_layer    M6 \
  -output_drc           [file normalize build/bank/route_drc.rpt]

# -----------------------------------------------------------------------------
# Antennas
# -----------------------------------------------------------------------------
# The technology LEF states no antenna rules and the library has no diode,
# so the check is kept as a record and nothing is repaired.
set antenna_count [check_antennas -report_file build/bank/antenna.rpt]
puts "route: $antenna_count antenna violations"

write_db build/bank/route.odb

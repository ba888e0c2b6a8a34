# =============================================================================
# estimate_parasitics.tcl
# SPEF estimated from a placed database
# =============================================================================
#
# Stands in for extracted parasitics until a level is routed, so that flat
# timing can run on placed netlists.

source flow/common/libraries.tcl
if {[info exists ::env(EXTRA_LIBERTY)]} {
  read_liberty $::env(EXTRA_LIBERTY)
}
read_db $::env(DATABASE)

source $platform_dir/setRC.tcl
if {[info exists ::env(SIGNAL_LAYERS)]} {
  set_routing_layers -signal $::env(SIGNAL_LAYERS)
}
estimate_parasitics -placement -spef_file $::env(SPEF)

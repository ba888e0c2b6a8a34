# =============================================================================
# eco_hook.tcl
# laypnr layer range of an ECO's nets
# =============================================================================

# laypnr keeps a net to the layers that set_net_routing gives it, in the
# global and the detailed route, which the ECO uses to leave the upper masks
# as the base has them.
proc eco_hold_layers {nets range} {
  set_net_routing -layers $range $nets
}

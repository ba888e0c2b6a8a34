# =============================================================================
# hold_slack.tcl
# Hold slack of every near endpoint, one mode
# =============================================================================

set level  $::env(HOLD_LEVEL)
set stage  $::env(HOLD_STAGE)
set mode   $::env(HOLD_MODE)
set output $::env(HOLD_DUMP)
set limit  $::env(HOLD_SLACK_LIMIT)
set design [dict get {bank tobago_bank top tobago_bpu} $level]
file delete -force $output

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------
set corner fast
source flow/common/libraries.tcl
if {$level eq "top"} {
  read_liberty $::env(HOLD_BANK_LIBERTY)
}
read_db $::env(HOLD_DB)
define_scene ${mode}_fast -liberty [lmap library [get_libs *] {get_name $library}]
set ::clock_tree_built 1

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------
# The database after repair at global route keeps no routes, so they are
# made again with the flow's layers and settings. The estimate prices clock
# nets apart only when the clocks are defined, so the constraints are read
# before it too. Without them a leaf buffer of the bank read 90 ps for 39 ps,
# and hold slack about 40 ps worse.
set constraints constraints/${design}_${mode}.sdc
if {$stage eq "routed"} {
  read_spef $::env(HOLD_SPEF)
} else {
  read_sdc $constraints
  source $platform_dir/setRC.tcl
  if {$level eq "top"} {
    source $::env(TOP_HOOK)
    set_routing_layers -signal M2-M7 -clock M4-M7
  } else {
    set_routing_layers -signal M2-M6 -clock M4-M6
    set_global_routing_layer_adjustment M2-M6 0.25
  }
  global_route
  estimate_parasitics -global_routing
}

# The port delays count from the mean clock arrival of the registers, so
# the constraints are read, or read again, once the wires are in place.
read_sdc $constraints

# -----------------------------------------------------------------------------
# Endpoints
# -----------------------------------------------------------------------------
proc point_text {pin} {
  set kind [expr {[get_property $pin is_port] ? "port" : "pin"}]
  return "$kind [get_full_name $pin]"
}

set paths [find_timing_paths -path_delay min -group_path_count 1000000 \
  -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max $limit]
set dump [open $output.new w]
puts $dump "# level $level stage $stage mode $mode corner fast limit $limit"
set count 0
foreach path $paths {
  puts $dump [format "endpoint %s startpoint %s slack %.2f" \
    [point_text [get_property $path endpoint]] \
    [point_text [get_property $path startpoint]] \
    [get_property $path slack]]
  incr count
}
puts $dump "end $count endpoints worst [format %.2f [sta::worst_slack -min]]"
close $dump
file rename -force $output.new $output
puts "hold slack: $level $stage $mode $count endpoints under $limit ps"

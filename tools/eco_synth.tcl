# =============================================================================
# eco_synth.tcl
# gatesyn script mapping an ECO patch onto spare kinds
# =============================================================================
#
# gatesyn tools/eco_synth.tcl PATCH_LOGIC.v OUTPUT.v SPARES.tcl BARRED
#   The patch module eco_patch is mapped for area onto the combinational
#   masters of the spare table alone, less the kinds in BARRED (comma
#   separated, or none). Its registers stay outside it.

lassign $argv patch_logic output spare_table barred

# spare_kinds (kind and master pairs) is the floorplan's own table
source $spare_table
set masters {}
foreach {kind master} $spare_kinds {
  if {$kind ne "flop" && $kind ni [split $barred ,]} {
    lappend masters $master
  }
}

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------
set library_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach family {SIMPLE INVBUF AO OA} {
  set date [expr {$family eq "INVBUF" ? "220122" : "211120"}]
  read_liberty $library_dir/asap7sc7p5t_${family}_RVT_SS_nldm_${date}.lib.gz
}

# Every cell but the spare masters is barred. A constant stays a constant net,
# which the layout takes from a cluster's tie nets.
set_dont_use *
unset_dont_use $masters
set_port_buffer -none
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -shared

# -----------------------------------------------------------------------------
# Build
# -----------------------------------------------------------------------------
read_rtl -top eco_patch $patch_logic
link_design eco_patch
synthesize -goal area -effort high

write_netlist -noattr $output
report_cell_usage -flat

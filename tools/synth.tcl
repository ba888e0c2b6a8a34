# =============================================================================
# synth.tcl
# gatesyn script for the bank and the top level
# =============================================================================
#
# gatesyn tools/synth.tcl LEVEL OUTPUT_DIR SOURCES..
#   LEVEL is bank or top. Sources are given package first.

lassign $argv level output_dir
set sources [lrange $argv 2 end]

switch -- $level {
  bank    { set top tobago_bank }
  top     { set top tobago_bpu }
  default { error "synth.tcl: LEVEL must be bank or top, not '$level'" }
}
file mkdir $output_dir

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------
# The RVT libraries come first: they set the units (ps, fF) and supply the
# flops and clock gates. The macro views go last.
set library_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
  read_liberty $library_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  foreach family {AO INVBUF OA SIMPLE} {
    set date [expr {$family eq "INVBUF" ? "220122" : "211120"}]
    read_liberty $library_dir/asap7sc7p5t_${family}_${vt}_SS_nldm_${date}.lib.gz
  }
}
read_liberty $library_dir/fakeram_256x64.lib
read_liberty $library_dir/fakeram7_256x32.lib

# -----------------------------------------------------------------------------
# Cell choice
# -----------------------------------------------------------------------------
# The platform's list bars the fractional-drive cells, which crowd the pins.
# DFFHQx4 has no scan twin, so every flop maps to DFFHQN and the scan swap
# turns it into SDFH. Flops stay RVT, and scan flops come only from the swap.
set barred {
  *x1p*_ASAP7* *xp*_ASAP7*
  SDF*
  DFFHQx4* DFFLQx4* DFFASRHQN* DFFLQN*
  DFF*_ASAP7_75t_L DFF*_ASAP7_75t_SL
  DHL* DLL*
}

# Cells that steer the SLVT share below the specification's 25 %
set slvt_barred {}
set_dont_use [concat $barred $slvt_barred]

set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

if {$level eq "top"} {
  read_rtl -top $top -blackbox tobago_bank $sources
} else {
  read_rtl -top $top $sources
}
link_design $top

read_sdc -read_dir /opt/signoff constraints/${top}_flow.sdc

# -----------------------------------------------------------------------------
# Build
# -----------------------------------------------------------------------------
set_thread_count 4
file delete -force $output_dir/stages
synthesize -stages $output_dir/stages

write_netlist $output_dir/synth.v

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
report_results > $output_dir/synth_results.rpt
report_cell_usage -flat > $output_dir/synth_cells.rpt
report_checks -path_count 10 > $output_dir/synth_paths.rpt

# Share of SLVT cells among the standard cells
set total 0
set slvt 0
foreach cell [get_cells -hierarchical *] {
  set lib_cell [get_lib_cells -quiet -of_objects $cell]
  if {[llength $lib_cell] != 1} { continue }
  set master [get_property $lib_cell name]
  if {![string match *_ASAP7_75t_* $master]} { continue }
  incr total
  if {[string match *_ASAP7_75t_SL $master]} { incr slvt }
}
set share [expr {$total ? 100.0 * $slvt / $total : 0.0}]
set report [open $output_dir/synth_vt.rpt w]
puts $report [format "standard cells  %7d" $total]
puts $report [format "SLVT cells      %7d" $slvt]
puts $report [format "SLVT share      %7.1f %%" $share]
close $report
if {$share > 25.0} {
  error "synth.tcl: SLVT share [format %.1f $share] % is over 25 %; extend slvt_barred"
}

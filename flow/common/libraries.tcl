# =============================================================================
# libraries.tcl
# ASAP7 Liberty views of one corner
# =============================================================================
#
# The caller sets corner to slow, fast or typical (slow by default).

if {![info exists corner]} {
  set corner slow
}
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set library_dir  $platform_dir/lib/NLDM
set corner_code  [dict get {slow SS fast FF typical TT} $corner]

# RVT first: it gives the units and the flops
foreach vt {RVT LVT SLVT} {
  read_liberty $library_dir/asap7sc7p5t_SEQ_${vt}_${corner_code}_nldm_220123.lib
  read_liberty $library_dir/asap7sc7p5t_AO_${vt}_${corner_code}_nldm_211120.lib.gz
  read_liberty $library_dir/asap7sc7p5t_INVBUF_${vt}_${corner_code}_nldm_220122.lib.gz
  read_liberty $library_dir/asap7sc7p5t_OA_${vt}_${corner_code}_nldm_211120.lib.gz
  read_liberty $library_dir/asap7sc7p5t_SIMPLE_${vt}_${corner_code}_nldm_211120.lib.gz
}

# The macros have one typical view, which serves every corner
read_liberty $library_dir/fakeram_256x64.lib
read_liberty $library_dir/fakeram7_256x32.lib

# Cells that layout steps may not add
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}

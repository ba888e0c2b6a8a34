# =============================================================================
# views.tcl
# Abstract and timing views of the bank
# =============================================================================

set bank_lef          build/bank/tobago_bank.lef
set bank_liberty      build/bank/tobago_bank_slow.lib
set bank_liberty_fast build/bank/tobago_bank_fast.lib
set bank_liberty_typical build/bank/tobago_bank_typical.lib
set bank_gds          build/bank/tobago_bank.gds
if {[info exists ::env(BANK_LEF)]} {
  set bank_lef $::env(BANK_LEF)
}
if {[info exists ::env(BANK_LIBERTY)]} {
  set bank_liberty $::env(BANK_LIBERTY)
}
if {[info exists ::env(BANK_LIBERTY_FAST)]} {
  set bank_liberty_fast $::env(BANK_LIBERTY_FAST)
}
if {[info exists ::env(BANK_LIBERTY_TYPICAL)]} {
  set bank_liberty_typical $::env(BANK_LIBERTY_TYPICAL)
}
if {[info exists ::env(BANK_GDS)]} {
  set bank_gds $::env(BANK_GDS)
}

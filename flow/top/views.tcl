# =============================================================================
# views.tcl
# Abstract and timing views of the bank
# =============================================================================

set bank_lef     build/bank/tobago_bank.lef
set bank_liberty build/bank/tobago_bank_slow.lib
if {[info exists ::env(BANK_LEF)]} {
  set bank_lef $::env(BANK_LEF)
}
if {[info exists ::env(BANK_LIBERTY)]} {
  set bank_liberty $::env(BANK_LIBERTY)
}

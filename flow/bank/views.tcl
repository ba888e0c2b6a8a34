# =============================================================================
# views.tcl
# Bank abstract LEF and Liberty model of one corner
# =============================================================================
#
# CORNER is slow or fast. Each corner gets a session of its own, because with
# several corners loaded the model takes the slow clock-to-output throughout.

set corner $::env(CORNER)

source flow/common/libraries.tcl
read_db build/bank/detail.odb

# The model is written without the port drivers, which would otherwise be
# counted into every arc of the model.
set source [open constraints/tobago_bank_flow.sdc]
set lines  [split [read $source] \n]
close $source
set model_sdc [open build/bank/views_${corner}.sdc w]
puts $model_sdc [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell}] \n]
close $model_sdc

read_sdc build/bank/views_${corner}.sdc
source $platform_dir/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name tobago_bank_${corner} -cell_name tobago_bank build/bank/tobago_bank_${corner}.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers build/bank/tobago_bank.lef
}

# =============================================================================
# views.tcl
# Bank abstract, timing model, netlist and parasitics of one corner
# =============================================================================
#
# CORNER is slow, typical or fast. Each corner gets a session of its own, because with
# several corners loaded the model takes the slow clock-to-output throughout.

set corner $::env(CORNER)

source flow/common/libraries.tcl
read_db build/bank/final.odb

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef build/bank/tobago_bank_${corner}.spef
read_spef build/bank/tobago_bank_${corner}.spef

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------
# The model is written without the port drivers, which would otherwise be
# counted into every arc of the model. Port delays count from the mean
# arrival of the built tree.
set source [open constraints/tobago_bank_flow.sdc]
set lines  [split [read $source] \n]
close $source
set model_sdc [open build/bank/views_${corner}.sdc w]
puts $model_sdc [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell}] \n]
close $model_sdc

set ::clock_tree_built 1
read_sdc build/bank/views_${corner}.sdc

# Every at-speed mode holds test_mode at 0. With it free, the model took the
# test-mode read bypass into its minimum period (1,413 ps) although only shift
# mode, at 10 ns, runs with test_mode at 1.
set_case_analysis 0 [get_ports test_mode]

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------
write_timing_model -library_name tobago_bank_${corner} -cell_name tobago_bank build/bank/tobago_bank_${corner}.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers build/bank/tobago_bank.lef
  write_verilog -remove_cells {TAPCELL* FILLER*} build/bank/tobago_bank_final.v
}

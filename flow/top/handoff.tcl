# =============================================================================
# handoff.tcl
# Top netlist, abstract, timing model and parasitics of one corner
# =============================================================================
#
# CORNER is slow, typical or fast. Each corner gets a session of its own,
# because with several corners loaded the model takes the slow clock-to-output
# throughout.

set corner $::env(CORNER)

source flow/common/libraries.tcl
source flow/top/views.tcl
read_liberty [dict get [list slow $bank_liberty typical $bank_liberty_typical fast $bank_liberty_fast] $corner]
read_db build/top/final.odb

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------
# The platform has one set of extraction rules, which serves every corner.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef build/top/tobago_bpu_${corner}.spef
read_spef build/top/tobago_bpu_${corner}.spef

# -----------------------------------------------------------------------------
# Timing model
# -----------------------------------------------------------------------------
# The model is written from the functional constraints without the port
# drivers, which would otherwise be counted into every arc.
set source [open constraints/tobago_bpu_func.sdc]
set lines  [split [read $source] \n]
close $source
set model_sdc [open build/top/handoff_${corner}.sdc w]
puts $model_sdc [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell}] \n]
close $model_sdc

set ::clock_tree_built 1
read_sdc build/top/handoff_${corner}.sdc
write_timing_model -library_name tobago_bpu_${corner} -cell_name tobago_bpu build/top/tobago_bpu_${corner}.lib

# -----------------------------------------------------------------------------
# Netlist and abstract
# -----------------------------------------------------------------------------
if {$corner eq "slow"} {
  write_verilog -remove_cells {TAPCELL* FILLER*} build/top/tobago_bpu_final.v
  write_abstract_lef -bloat_occupied_layers build/top/tobago_bpu.lef
}

# =============================================================================
# tobago_bank.toml
# Sign-off configuration of the bank partition
# =============================================================================

include  = "signoff/tobago_bank.limits.toml"
design   = "designs/tobago_bank.json"
patience = 3

[vars]
layout = "build/bank/final.def"

# -----------------------------------------------------------------------------
# Built files
# -----------------------------------------------------------------------------
[files]
synth = "build/bank/synth.v"
def   = "$layout"
gds   = "build/bank/tobago_bank.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/tobago_bank_func.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/tobago_bank_bist.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tobago_bank_shift.sdc"]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------
# Every bank port meets a port register, so inputs from the spine may arrive
# at 55% of the period and outputs must leave by 40% of it, in both mirrored
# orientations.
[[timing.port]]
name       = ["*"]
modes      = ["func", "bist"]
input_pct  = [0.0, 55.0]
output_pct = [0.0, 60.0]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x64"
model = ["tb/macros/tobago_macro_fault_pkg.sv", "tb/macros/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/macros/tobago_macro_fault_pkg.sv", "tb/macros/fakeram7_256x32.sv"]

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------
[power]
workload = "test=workload"

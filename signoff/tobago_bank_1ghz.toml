# =============================================================================
# tobago_bank_1ghz.toml
# Sign-off configuration of the bank partition, 1 GHz speed grade
# =============================================================================

# The grade's build writes its own design description, whose RTL, bench and
# model are the grade's copy of the sources (release 1.4's RTL with status
# page 2 applied, and the grade's own patches), with clk at 1,000 ps.
include  = "signoff/tobago_bank_1ghz.limits.toml"
design   = "build/1ghz/designs/tobago_bank.json"
patience = 3

[vars]
out    = "build/1ghz/out"
layout = "build/1ghz/out/bank/final.def"

# -----------------------------------------------------------------------------
# Built files
# -----------------------------------------------------------------------------
[files]
synth = "$out/bank/synth.v"
def   = "$layout"
gds   = "$out/bank/tobago_bank.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["grade/1ghz/constraints/tobago_bank_func.sdc"]

[[mode]]
name = "bist"
sdc  = ["grade/1ghz/constraints/tobago_bank_bist.sdc"]

[[mode]]
name = "shift"
sdc  = ["grade/1ghz/constraints/tobago_bank_shift.sdc"]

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
workload = "test=workload,period_ns=1.000"

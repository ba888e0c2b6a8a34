# =============================================================================
# tobago_bpu_eco.toml
# Sign-off configuration of a metal-only ECO at the top level
# =============================================================================

include  = "signoff/tobago_bpu.limits.toml"
design   = "$eco/tobago_bpu.json"
patience = 4

# The ECO stage writes its own design description, whose RTL, bench and model
# are the patched copy in $eco/source. base is the stage's link to the routed
# base that the change starts from.
[vars]
eco  = "build/eco_top"
bank = "build/eco_top/base/bank"

# -----------------------------------------------------------------------------
# Built files
# -----------------------------------------------------------------------------
[files]
synth = "$eco/synth.v"
def   = "$eco/out/final.def"
gds   = "$eco/out/tobago_bpu.gds"

# -----------------------------------------------------------------------------
# Frozen base
# -----------------------------------------------------------------------------
# Every cell stays where the base placed it, fill and spares included, so
# the change lies in wires and vias alone. The change's nets are held at or
# below M5, and a tapped net that runs higher is tapped on a buffered copy
# that does not, so every mask from V5 up stays as the base has it. M1 to M5
# and V1 to V4 are left out: the router rewires the tapped nets, the moved D
# pins and the spare pins on them from the pin-access vias on M1 up to M5.
[frozen]
start  = "$eco/start.def"
keep   = ["base_layers", "pins", "outline", "ports", "clock_tree"]
layers = [
  "V5",   # the change's nets stop at M5
  "M6",
  "V6",
  "M7",   # top signal layer of the base
  "V7",   # only the power mesh's vias lie above the top signal layer
  "M8",   # power straps
  "V8",   # power vias between the straps
  "M9",   # power straps
]

# A metal-only change adds, removes, resizes and moves no cell.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# Page 2 takes 123 spares, each with a new output net, and touches about 40
# nets of the base (29 taps, 16 moved D pins, the clusters' tie nets). The
# bound leaves room for a hold buffer at each of the 32 patch ends and no
# more, so that a change that spreads beyond the patch fails.
[[goal]]
figure = "nets_rerouted"
max = 200

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/tobago_bpu_func.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/tobago_bpu_bist.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tobago_bpu_shift.sdc"]

# -----------------------------------------------------------------------------
# Macros and the hardened bank
# -----------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x64"
model = ["tb/macros/tobago_macro_fault_pkg.sv", "tb/macros/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/macros/tobago_macro_fault_pkg.sv", "tb/macros/fakeram7_256x32.sv"]

# Views are keyed by corner name, because the file names carry the role and
# not the corner.
[[macro]]
name = "tobago_bank"
lef  = "$bank/tobago_bank.lef"
gds  = "$bank/tobago_bank.gds"
lib  = { SS = "$bank/tobago_bank_slow.lib", TT = "$bank/tobago_bank_typical.lib", FF = "$bank/tobago_bank_fast.lib" }

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
# The spare flops that the ECO takes keep SI and SE on their cluster's tie,
# so they stay out of the chains, as every spare flop does.
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# -----------------------------------------------------------------------------
# Crossings
# -----------------------------------------------------------------------------
# Shift mode is not searched, and test_mode holds the clock mux in every mode,
# so scan_clk and clk never clock registers together and need no entry.
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func", "bist"]
reason = "asynchronous reset input, taken by the two-stage reset synchronizer"

# -----------------------------------------------------------------------------
# Structure
# -----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = [
  "req_addr_0[0]", "req_addr_0[1]", "req_addr_0[28]", "req_addr_0[29]", "req_addr_0[30]", "req_addr_0[31]",
  "req_addr_0[32]", "req_addr_0[33]", "req_addr_0[34]", "req_addr_0[35]", "req_addr_0[36]", "req_addr_0[37]",
  "req_addr_0[38]", "req_addr_0[39]", "req_addr_0[40]", "req_addr_0[41]", "req_addr_0[42]", "req_addr_0[43]",
  "req_addr_0[44]", "req_addr_0[45]", "req_addr_0[46]", "req_addr_0[47]", "req_addr_1[0]", "req_addr_1[1]",
  "req_addr_1[2]", "req_addr_1[3]", "req_addr_1[28]", "req_addr_1[29]", "req_addr_1[30]", "req_addr_1[31]",
  "req_addr_1[32]", "req_addr_1[33]", "req_addr_1[34]", "req_addr_1[35]", "req_addr_1[36]", "req_addr_1[37]",
  "req_addr_1[38]", "req_addr_1[39]", "req_addr_1[40]", "req_addr_1[41]", "req_addr_1[42]", "req_addr_1[43]",
  "req_addr_1[44]", "req_addr_1[45]", "req_addr_1[46]", "req_addr_1[47]",
]
reason = "the hashes read address bits 27:2 of block 0 and 27:4 of block 1, and the other bits take no part in steering, indexing or tagging"

[[allow]]
what   = "unread_input"
names  = [
  "upd_data[24]", "upd_data[25]", "upd_data[26]", "upd_data[27]", "upd_data[28]", "upd_data[29]",
  "upd_data[30]", "upd_data[31]", "upd_data[32]", "upd_data[33]", "upd_data[34]", "upd_data[35]",
  "upd_data[36]", "upd_data[37]", "upd_data[38]", "upd_data[39]", "upd_data[40]", "upd_data[41]",
  "upd_data[42]", "upd_data[43]", "upd_data[44]", "upd_data[45]", "upd_data[46]", "upd_data[47]",
  "upd_data[48]", "upd_data[49]", "upd_data[140]", "upd_data[141]", "upd_data[142]", "upd_data[143]",
  "upd_data[144]", "upd_data[145]", "upd_data[156]", "upd_data[157]", "upd_data[158]", "upd_data[159]",
]
reason = "an update reads no block address bit above 21 (upd_data[49:24]), and the metadata's reserved bits (upd_data[145:140]) and the reserved field (upd_data[159:156]) are ignored"

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------
[power]
workload = "test=workload"

# =============================================================================
# tobago_bpu_1ghz.toml
# Sign-off configuration of the top level, 1 GHz speed grade
# =============================================================================

# The grade's build writes its own design description, whose RTL, bench and
# model are the grade's copy of the sources (release 1.4's RTL with status
# page 2 applied, and the grade's own patches), with clk at 1,000 ps. The
# banks are the grade's own, built in the grade's folder and signed off as
# tobago_bank_1ghz, whose verdict the levels check reads.
include  = "signoff/tobago_bpu_1ghz.limits.toml"
design   = "build/1ghz/designs/tobago_bpu.json"
patience = 4

[vars]
out    = "build/1ghz/out"
layout = "build/1ghz/out/top/final.def"
bank   = "build/1ghz/out/bank"

# -----------------------------------------------------------------------------
# Built files
# -----------------------------------------------------------------------------
[files]
synth = "$out/top/synth.v"
def   = "$layout"
gds   = "$out/top/tobago_bpu.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["grade/1ghz/constraints/tobago_bpu_func.sdc"]

[[mode]]
name = "bist"
sdc  = ["grade/1ghz/constraints/tobago_bpu_bist.sdc"]

[[mode]]
name = "shift"
sdc  = ["grade/1ghz/constraints/tobago_bpu_shift.sdc"]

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
report = "build/signoff/tobago_bank_1ghz/report.json"

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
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
workload = "test=workload,period_ns=1.000"

# =============================================================================
# detail.tcl
# Spine port buffers and repair of the 1 GHz grade, in LVT
# =============================================================================

set_thread_count 4
source flow/common/libraries.tcl
source flow/top/views.tcl
read_liberty $bank_liberty
read_db build/top/global.odb
read_sdc constraints/tobago_bpu_flow.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# -----------------------------------------------------------------------------
# Buffers and repair
# -----------------------------------------------------------------------------
# Every switching port gets its own buffer at the pin. scan_en reaches every
# spine flop and clock gate and gets its buffer tree from repair_design.
estimate_parasitics -placement

# The port buffers and this repair take no SLVT cell, as in placement,
# because the floorplan check counts the SLVT share at this stage. The
# repairs behind the tree may still choose SLVT.
set_dont_use {*_ASAP7_75t_SL}
buffer_ports

# Clock inputs are left out by buffer_ports, and each would meet the clock
# mux's gate directly. They get a buffer of their own at the pin, kept from
# later repairs.
foreach port {clk scan_clk} {
  set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net $port \
    -buffer_name ${port}_port -net_name ${port}_port]
  set_dont_touch $buffer
}
repair_design

# -----------------------------------------------------------------------------
# Legal placement
# -----------------------------------------------------------------------------
detailed_placement
optimize_mirroring
check_placement

# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------
write_db build/top/detail.odb
write_def build/top/detail.def
write_verilog -remove_cells {TAPCELL*} build/top/detail.v

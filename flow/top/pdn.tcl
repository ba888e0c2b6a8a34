# =============================================================================
# pdn.tcl
# Top power grid over the spine and banks
# =============================================================================

set_thread_count 4
source flow/common/libraries.tcl
source flow/top/views.tcl
read_liberty $bank_liberty
read_db build/top/scan.odb

# -----------------------------------------------------------------------------
# Supply nets
# -----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Core grid
# -----------------------------------------------------------------------------
# M1 and M2 rails and the M5 and M6 straps feed the spine cells, and the banks
# cut them off elsewhere. M7 runs over the whole die, because it is the only
# layer that crosses a bank's M6 supply straps. M8 and M9 form the mesh that
# carries the power, and M9 holds the pins.
define_pdn_grid -name top -voltage_domains CORE -pins M9

add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.288 -spacing 5.112 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid top -layer M8 -width 1.6   -spacing 1.6   -pitch 6.4  -offset 1.6
add_pdn_stripe -grid top -layer M9 -width 1.6   -spacing 1.6   -pitch 6.4  -offset 1.6

# The cuts between M6 and M7 stand 0.34 by 0.08 um apart, and those between
# M8 and M9 0.114 um, because the default via arrays there break the cut
# spacing of the layout rules.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# -----------------------------------------------------------------------------
# Bank grids
# -----------------------------------------------------------------------------
# A bank's own grid ends in M6 straps, which are its supply pins. The core
# grid's M7 straps land on them.
define_pdn_grid -name bank -macro -cells tobago_bank -voltage_domains CORE -halo 0
add_pdn_connect -grid bank -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen

write_db build/top/pdn.odb

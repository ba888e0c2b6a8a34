# =============================================================================
# pdn.tcl
# Bank power grid to M6, then the ports
# =============================================================================

source flow/common/libraries.tcl
read_db build/bank/scan.odb

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Supply nets
# -----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Standard-cell grid
# -----------------------------------------------------------------------------
# Rails on M1 and M2, vertical M5 straps and horizontal M6 straps. The M6
# straps run over the macros to the edges and are the bank's power pins,
# which the top joins from above.
define_pdn_grid -name bank -voltage_domains CORE -pins M6
add_pdn_stripe -grid bank -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid bank -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid bank -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid bank -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid bank -layers {M1 M2}
add_pdn_connect -grid bank -layers {M2 M5}
add_pdn_connect -grid bank -layers {M5 M6}

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
# The macros' supply pins are M4 bars across their width. The M5 straps that
# cross a macro take them with V4 cuts. The rows already end at the halos,
# so the macro grid needs no halo of its own.
define_pdn_grid -name macros -macro -voltage_domains CORE \
  -cells {fakeram_256x64 fakeram7_256x32} -halo {0 0 0 0}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# -----------------------------------------------------------------------------
# Ports
# -----------------------------------------------------------------------------
# Every port is on the east edge, which faces the spine. Lookups and responses
# take the north half, toward the fetch unit, and the rest the south half.
# They are placed after the grid so that they keep clear of the M6 straps.
set die_height [expr {[[$block getDieArea] dy] / double([$block getDbUnitsPerMicron])}]
set middle     [expr {$die_height / 2}]
set north_ports {}
set south_ports {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[string match lookup_* $name] || [string match response_* $name]} {
    lappend north_ports $name
  } else {
    lappend south_ports $name
  }
}
set_io_pin_constraint -pin_names $north_ports -region right:${middle}-${die_height}
set_io_pin_constraint -pin_names $south_ports -region right:0-${middle}
place_pins -hor_layers {M4 M6} -ver_layers {M5} \
  -exclude top:* -exclude bottom:* -exclude left:*

write_db build/bank/pdn.odb
write_def build/bank/pdn.def

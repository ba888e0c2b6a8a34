# =============================================================================
# picture.tcl
# Top layout picture from the routed DEF
# =============================================================================

source flow/common/technology.tcl
source flow/top/views.tcl
read_lef $bank_lef
read_def build/top/final.def

# The display controls need the GUI, so the grid's wires are dropped from this
# session instead, to keep the placement visible under the M8 and M9 mesh.
foreach net [[ord::get_db_block] getNets] {
  foreach wire [$net getSWires] {
    odb::dbSWire_destroy $wire
  }
}
save_image -resolution 0.25 build/top/top.png

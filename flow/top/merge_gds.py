# =============================================================================
# merge_gds.py
# Bank layout merged into the top level's GDS
# =============================================================================

import sys

import klayout.db as db

top_file, bank_file, out_file = sys.argv[1:4]
bank_name = "tobago_bank"
pin_datatypes = (16, 251)

top = db.Layout()
top.read(top_file)
bank = db.Layout()
bank.read(bank_file)

target = top.cell(bank_name)
source = bank.cell(bank_name)
if target is None or not target.is_empty():
    sys.exit(f"merge: the top has no empty {bank_name} cell to fill")
if source is None or source.is_empty():
    sys.exit(f"merge: {bank_file} has no {bank_name} layout")

# -----------------------------------------------------------------------------
# Bank pins on drawn metal
# -----------------------------------------------------------------------------
# The top's wires end on the bank's pins, which the stream writes on a pin
# datatype. Every pin shape must lie on drawn metal of its layer, or those
# wires would stop short of the bank's own.
pin_shapes = 0
for layer in list(bank.layer_indexes()):
    info = bank.get_info(layer)
    if info.datatype not in pin_datatypes or source.shapes(layer).is_empty():
        continue
    pins = db.Region(source.shapes(layer))
    drawn = db.Region(source.begin_shapes_rec(bank.layer(info.layer, 0)))
    uncovered = pins - drawn
    if not uncovered.is_empty():
        sys.exit(f"merge: {uncovered.count()} bank pins on {info} lie off drawn metal")
    pin_shapes += pins.count()

# -----------------------------------------------------------------------------
# Cells
# -----------------------------------------------------------------------------
# Cells of the bank that the top already holds are the same platform layouts
# and are shared. The cells that the top lacks are created together with
# their instances, and then the bank cell and these new cells get their shapes
# and their instances of the shared cells.
names = db.CellMapping()
created = set(names.from_names_full(top, target.cell_index(), bank, source.cell_index()))
filled = {source.cell_index(): target.cell_index()}
for cell in bank.each_cell():
    index = cell.cell_index()
    if names.has_mapping(index) and names.cell_mapping(index) in created:
        filled[index] = names.cell_mapping(index)

layers = db.LayerMapping()
layers.create_full(top, bank)

for bank_index, top_index in filled.items():
    to_cell = top.cell(top_index)
    from_cell = bank.cell(bank_index)
    for bank_layer, top_layer in layers.table().items():
        to_cell.shapes(top_layer).insert(from_cell.shapes(bank_layer))
    for instance in from_cell.each_inst():
        array = instance.cell_inst.dup()
        array.cell_index = names.cell_mapping(array.cell_index)
        if array.cell_index not in created:
            to_cell.insert(array)

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
empty = sorted(cell.name for cell in top.each_cell()
               if cell.is_empty() and not cell.name.startswith("fakeram"))
orphans = sorted(cell.name for cell in top.top_cells() if cell.name != "tobago_bpu")
if empty or orphans:
    sys.exit(f"merge: empty cells {empty}, cells outside the top {orphans}")

top.write(out_file)
print(f"merge: {bank_name} with {len(filled) - 1} cells added to the top, "
      f"{pin_shapes} pin shapes on drawn metal, written to {out_file}")

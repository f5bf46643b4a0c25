# GDS merge of a routed block
#
# Run with klayout -zz -r merge_gds.py and these -rd variables:
#   tech         the kit's KLayout technology file, for its DEF layer map
#   def          the routed DEF
#   lefs         the technology, cell and macro LEF files, separated by spaces
#   cells        GDS files of the standard cells, separated by spaces
#   blocks       GDS files of hardened blocks, each with its own cell hierarchy (may be empty)
#   black_boxes  masters that have no GDS and stay empty (may be empty)
#   out          the merged GDS

import sys

import pya


def words(name):
    return [word for word in globals().get(name, "").split() if word]


technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = words("lefs")
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 1

# Read the routed DEF, then empty every cell but the top and the vias
layout = pya.Layout()
layout.read(globals()["def"], options)
top = layout.top_cell()
print(f"merge: {top.name} read from the DEF")
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()

# Fill the standard cells from the kit
for path in words("cells"):
    layout.read(path)
    print(f"merge: cells from {path}")


def copy_block(path):
    """Copy a block's own cells under its name, keeping the standard cells already read."""
    block = pya.Layout()
    block.read(path)
    source = block.top_cell()
    target = layout.cell(source.name)
    if target is None:
        raise SystemExit(f"merge: {source.name} of {path} is not in the DEF")
    targets = {source.cell_index(): target}
    filled = [source.cell_index()]
    for index in source.called_cells():
        cell = block.cell(index)
        if cell.name.startswith("VIA"):
            # Give the block's vias names of their own, since the top's vias of the same name can differ
            targets[index] = layout.create_cell(f"{source.name}_{cell.name}")
            filled.append(index)
            continue
        existing = layout.cell(cell.name)
        if existing is None:
            existing = layout.create_cell(cell.name)
            filled.append(index)
        elif existing.is_empty():
            filled.append(index)
        targets[index] = existing
    for index in filled:
        original = block.cell(index)
        cell = targets[index]
        for layer in block.layer_indexes():
            cell.shapes(layout.layer(block.get_info(layer))).insert(original.shapes(layer))
        for instance in original.each_inst():
            array = instance.cell_inst.dup()
            array.cell_index = targets[instance.cell_index].cell_index()
            cell.insert(array)
    print(f"merge: {source.name} copied from {path}, {len(filled)} cells filled")


for path in words("blocks"):
    copy_block(path)

# Keep the top's tree alone, and refuse empty cells other than the black boxes
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top.name).copy_tree(top)
allowed = set(words("black_boxes"))
empty = [cell.name for cell in result.each_cell() if cell.is_empty() and cell.name not in allowed]
if empty:
    print(f"merge: {len(empty)} cells have no layout, first {empty[:5]}")
    sys.exit(1)
# Write no time stamps, so that the same layout always gives the same bytes
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
result.write(out, options)
print(f"merge: {out} written with {result.cells()} cells")

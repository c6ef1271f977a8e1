"""Stream a routed DEF to GDS with the cells' and blocks' own layouts.

Run as klayout -zz -r flow/gds.py with -rd for tech, lefs, def_file, design,
cells, blocks, allow_empty and out_file.
"""

import re
import sys

import pya

tech_file = globals()["tech"]
lef_files = globals()["lefs"].split()
def_file = globals()["def_file"]
design = globals()["design"]
cell_files = globals()["cells"].split()
block_files = globals().get("blocks", "").split()
allow_empty = re.compile(globals().get("allow_empty", "^$"))
out_file = globals()["out_file"]
pin_metal = globals().get("pin_metal", "0") == "1"

# DEF AND LEF
# The technology's own LEF path counts from the DEF's folder, so every LEF is
# named here in full, or the vias are lost.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)

# CELL LAYOUTS
# The cells that the DEF made from LEF are emptied and filled from the
# libraries. Vias made from the LEF and DEF stay.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for file_name in cell_files:
    layout.read(file_name)

# BLOCKS
# A block's abstract is renamed, its layout read beside it, and the instances
# moved over. Cells that the block shares with the design keep their first
# layout.
skip = pya.LoadLayoutOptions()
skip.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.SkipNewCell
for file_name in block_files:
    block_layout = pya.Layout()
    block_layout.read(file_name)
    block_name = block_layout.top_cell().name
    abstract = layout.cell(block_name)
    if abstract is not None:
        abstract.name = block_name + "$abstract"
    layout.read(file_name, skip)
    block = layout.cell(block_name)
    if abstract is not None:
        for parent_index in list(abstract.each_parent_cell()):
            parent = layout.cell(parent_index)
            for instance in list(parent.each_inst()):
                if instance.cell_index == abstract.cell_index():
                    instance.cell_index = block.cell_index()
        abstract.delete()
    print(f"GDS block {block_name} from {file_name}")

# PIN METAL
# A block's pins are drawn on the metal layer too, so that a parent's wire
# that ends anywhere on a pin touches the block's own wire.
if pin_metal:
    for info in list(layout.layer_infos()):
        if info.datatype == 251:
            pin_layer = layout.layer(info)
            metal_layer = layout.layer(pya.LayerInfo(info.layer, 0))
            top.shapes(metal_layer).insert(top.shapes(pin_layer))

# CHECKS
errors = 0
written = pya.Layout()
written.dbu = layout.dbu
written.create_cell(design).copy_tree(top)
for cell in written.each_cell():
    if cell.is_empty() and not cell.name.startswith("VIA"):
        if allow_empty.match(cell.name):
            print(f"GDS {cell.name} has no layout and stays empty")
        else:
            print(f"GDS error: {cell.name} has no layout")
            errors += 1
# No time stamps, so that the same layout always gives the same file, which
# the sign-off's level check pairs with the run that judged it.
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
written.write(out_file, options)
print(f"GDS wrote {out_file}, {written.cells()} cells, {errors} errors")
sys.exit(1 if errors else 0)

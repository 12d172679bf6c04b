import pya

# INPUTS
# Given by the make rule with -rd: the KLayout technology, the LEF files, the cell layouts, the
# routed DEF, the top cell and the output.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = lefs.split()
lefdef.macro_layout_files = cell_layouts.split()
lefdef.read_lef_with_def = True
# The SRAM's LEF names no FOREIGN cell, so without this the reader would draw its abstract.
lefdef.macro_resolution_mode = 2
options.lefdef_config = lefdef

# MERGE
# The DEF names each cell by its LEF macro, and the reader takes the macro's drawn layout from the
# GDS files where the LEF gives it a FOREIGN name.
layout = pya.Layout()
layout.read(design, options)
top_cell = layout.cell(top)
if top_cell is None:
    raise SystemExit(f"gds_merge: no top cell {top} in {design}")

missing = []
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and cell.is_empty() and not cell.name.startswith("VIA"):
        if cell.parent_cells() > 0:
            missing.append(cell.name)
if missing:
    raise SystemExit(f"gds_merge: cells without a layout: {' '.join(sorted(set(missing))[:20])}")

# PIN SHAPES
# The reader draws the top's pins on datatype 16 only. A copy on the drawing datatype lets the wires
# of the level above connect to them.
copied = 0
for number in range(67, 73):
    pin_layer = layout.find_layer(number, 16)
    if pin_layer is None:
        continue
    drawing_layer = layout.layer(number, 20)
    shapes = top_cell.shapes(pin_layer)
    for shape in shapes.each():
        if shape.is_box() or shape.is_polygon() or shape.is_path():
            top_cell.shapes(drawing_layer).insert(shape)
            copied += 1
print(f"gds_merge: {copied} pin shapes copied to datatype 20")

# OUTPUT
for cell in list(layout.top_cells()):
    if cell.cell_index() != top_cell.cell_index():
        cell.delete()
layout.write(output)
print(f"gds_merge: wrote {output}")

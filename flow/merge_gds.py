import os

import pya

tech = pya.Technology()
tech.load(lyt)
options = tech.load_layout_options
lefdef = options.lefdef_config

# LEF paths are absolute, since the technology file would count them from the DEF's folder
# and a DEF read from elsewhere then loses its vias with only a warning.
lefdef.lef_files = [os.path.abspath(path) for path in lefs.split()]
lefdef.read_lef_with_def = False

# cell and macro layouts take the place of their LEF views
libraries = []
for path in cells.split():
    library = pya.Layout()
    library.read(path)
    libraries.append(library)
lefdef.macro_layouts = libraries
lefdef.macro_resolution_mode = 2
options.lefdef_config = lefdef

layout = pya.Layout()
layout.read(layout_def, options)
top = layout.top_cell()

# Top-level pin shapes are copied from the pin datatype (16) to the drawing one (20), so that the
# checks see metal under every port.
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != 16:
        continue
    drawing = layout.layer(info.layer, 20)
    top.shapes(drawing).insert(top.shapes(index))

missing = [cell.name for cell in layout.each_cell() if cell.is_empty() and cell.cell_index() != top.cell_index()]
if missing:
    raise RuntimeError("cells without layout: " + " ".join(sorted(missing)[:10]))

layout.write(out)
print(f"wrote {out}: top {top.name}, {layout.cells()} cells")

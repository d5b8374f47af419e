# =============================================================================
# gds.py
# KLayout stream-out of the final DEF with the cell layouts
# =============================================================================

# klayout -zz -r flow/gds.py -rd def_file=DEF -rd gds_file=OUT
#   -rd tech_file=LYT -rd lef_files="LEF ..." -rd cell_gds="GDS ..."
#   -rd black_boxes="MACRO ..."

import pya

technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

library = pya.Layout()
for name in cell_gds.split():
    library.read(name)

# Library layouts replace the LEF views of the cells. Macros without a
# layout are kept as empty cells of their own name.
boxes = set(black_boxes.split())
replaced = 0
emptied = 0
for cell in list(layout.each_cell()):
    if cell.cell_index() == top.cell_index():
        continue
    if cell.name in boxes:
        cell.clear()
        emptied += 1
        continue
    source = library.cell(cell.name)
    if source is None:
        continue
    cell.clear()
    cell.copy_tree(source)
    replaced += 1

layout.write(gds_file)
print("gds: %d cells from the library, %d black boxes" % (replaced, emptied))

import re

import pya

# technology, lefs, def_file, libraries, top, allow_empty and gds come from klayout's -rd options.
lef_files = lefs.split()
library_files = libraries.split()

# DEF WITH THE LEF CELLS
# The technology's LEF list counts from the DEF's folder, so the LEFs are named here in full, or the
# GDS would lose its vias with no more than a warning.
kit = pya.Technology()
kit.load(technology)
options = kit.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)
if not layout.has_cell(top):
    raise RuntimeError(f"merge: {def_file} has no cell {top}")

# CELL LAYOUTS
# The LEF views of the cells are emptied and filled from the libraries' GDS, cell by cell.
masters = set()
for path in lef_files:
    with open(path) as lef:
        masters.update(re.findall(r"^\s*MACRO\s+(\S+)", lef.read(), re.M))
for cell in layout.each_cell():
    if cell.name in masters:
        cell.clear()
for path in library_files:
    layout.read(path)

# TOP ONLY
# Library cells that the design does not place are left behind.
final = pya.Layout()
final.dbu = layout.dbu
final.create_cell(top).copy_tree(layout.cell(top))
faults = []
allowed = re.compile(allow_empty)
for cell in final.each_cell():
    if cell.name != top and cell.is_empty() and not allowed.fullmatch(cell.name):
        faults.append(f"cell {cell.name} has no layout in the libraries")
if faults:
    raise RuntimeError("merge: " + "; ".join(faults))

final.write(gds)
print(f"merge: {gds} with {sum(1 for _ in final.each_cell()) - 1} cells under {top}")

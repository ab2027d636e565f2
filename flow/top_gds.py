import re
import sys

import pya

# the asap7 fakerams come with an abstract and a timing model only, so their cells stay empty
ALLOWED_EMPTY = re.compile(r"fakeram")

technology = pya.Technology()
technology.load(tech_file)
layout = pya.Layout()
layout.read(in_def, technology.load_layout_options)
top = layout.cell(design_name)

# the DEF reader fills each master with its LEF shapes, which the layouts replace
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

# the tile's layout holds its own copies of the cells; those already read are kept as they are
options = pya.LoadLayoutOptions()
options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for path in in_files.split():
    print(f"reading {path}")
    layout.read(path, options)

merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(design_name).copy_tree(top)

errors = 0
for cell in merged.each_cell():
    if cell.is_empty():
        if ALLOWED_EMPTY.search(cell.name):
            print(f"empty by design: {cell.name}")
        else:
            print(f"ERROR: no layout for {cell.name}")
            errors += 1
    elif cell.name != design_name and cell.parent_cells() == 0:
        print(f"ERROR: orphan cell {cell.name}")
        errors += 1

merged.write(out_file)
print(f"wrote {out_file}, {errors} errors")
sys.exit(1 if errors else 0)

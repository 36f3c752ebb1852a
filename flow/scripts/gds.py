# GDS merge

import fnmatch
import sys

import pya

# Read the DEF with the kit's layer map and the LEFs given by absolute path
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False
# Take each macro's geometry from its LEF even where the LEF names a FOREIGN cell. By default
# such a macro is read as an empty cell that waits for a layout, and the fakeram SRAMs have none,
# so their kept views came out empty and the merge stopped.
options.lefdef_config.macro_resolution_mode = 1
layout = pya.Layout()
layout.read(design_def, options)
print(f"gds: read {design_def}")

# Empty the LEF views of the cells, keeping the vias, so that the kit's layouts replace them
# A macro without a layout of its own (the fakeram SRAMs) keeps its LEF view.
keep_names = globals().get("keep", "").split()
top_index = layout.cell(top).cell_index()
for cell in layout.each_cell():
    if cell.cell_index() == top_index or cell.name.startswith("VIA_"):
        continue
    if any(fnmatch.fnmatch(cell.name, pattern) for pattern in keep_names):
        print(f"gds: kept the LEF view of {cell.name}")
        continue
    cell.clear()

# Read the hardened blocks, then the kit's cells, each replacing a cell of the same name
merge_options = pya.LoadLayoutOptions()
merge_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in globals().get("blocks", "").split():
    layout.read(path, merge_options)
    print(f"gds: merged block {path}")
for path in cells.split():
    layout.read(path, merge_options)
    print(f"gds: merged {path}")

# Copy the design's tree alone into the output
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(layout.cell(top))

# Stop on a cell without layout or a cell outside the tree
errors = 0
for cell in result.each_cell():
    if cell.is_empty():
        print(f"gds: error: cell {cell.name} has no layout")
        errors += 1
    elif cell.name != top and cell.parent_cells() == 0:
        print(f"gds: error: cell {cell.name} is not placed under {top}")
        errors += 1
if errors:
    sys.exit(1)

result.write(out)
print(f"gds: wrote {out} with {result.cells()} cells")

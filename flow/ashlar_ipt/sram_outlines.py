# SRAM outlines in the top's GDS

import fnmatch
import sys

import pya

# Reduce the SRAMs' views to their outline
# The kit ships no layout for the fakeram SRAMs, only LEF abstracts, whose signal pins stand
# 24 nm from the macro's own M4 supply bars, under the 40 nm of rule M4.S.2. Drawn into the GDS,
# the abstracts gave 404 spacing markers, each inside a macro between two of its own pins. The
# cells keep their outline for the integrator's layout, and sign-off takes their pins from the LEF.
layout = pya.Layout()
layout.read(gds)
outline = pya.LayerInfo(*[int(number) for number in outline_layer.split("/")])
cleared = 0
for cell in layout.each_cell():
    if not any(fnmatch.fnmatch(cell.name, pattern) for pattern in patterns.split()):
        continue
    for index in layout.layer_indexes():
        if not layout.get_info(index).is_equivalent(outline):
            cell.shapes(index).clear()
    if cell.is_empty():
        print(f"sram_outlines: error: {cell.name} has no outline on {outline_layer}")
        sys.exit(1)
    print(f"sram_outlines: {cell.name} reduced to its outline")
    cleared += 1
if cleared == 0:
    print(f"sram_outlines: error: no cell matches {patterns}")
    sys.exit(1)
layout.write(gds)
print(f"sram_outlines: wrote {gds}")

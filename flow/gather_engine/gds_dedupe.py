# Second copies out of the merged GDS of gather_engine:
#   klayout -b -r gds_dedupe.py -rd gds=TOP.gds -rd slice_gds=SLICE.gds
# The merge reads the standard cells and vias from the kit's GDS and again from the slice's GDS, which
# holds its own copies under the same names, so those cells come out with every shape drawn twice and
# the slice no longer matches its own layout. Each cell that the slice's GDS holds and that the merge
# doubled exactly gets the slice's single copy back. A second run finds nothing doubled.

import pya


def layer_counts(layout, cell):
    counts = {}
    for index in layout.layer_indexes():
        size = cell.shapes(index).size()
        if size:
            info = layout.get_info(index)
            counts[(info.layer, info.datatype)] = size
    return counts


merged = pya.Layout()
merged.read(gds)  # noqa: F821, set by klayout -rd
source = pya.Layout()
source.read(slice_gds)  # noqa: F821

restored = 0
for source_cell in source.each_cell():
    cell = merged.cell(source_cell.name)
    if cell is None:
        continue
    single = layer_counts(source, source_cell)
    if not single or layer_counts(merged, cell) != {key: 2 * size for key, size in single.items()}:
        continue
    for index in merged.layer_indexes():
        cell.shapes(index).clear()
    for index in source.layer_indexes():
        target = merged.layer(source.get_info(index))
        for shape in source_cell.shapes(index).each():
            cell.shapes(target).insert(shape)
    restored += 1

merged.write(gds)  # noqa: F821
print(f"gds_dedupe: {restored} doubled cells restored to a single copy in {gds}")  # noqa: F821

import pya

# The merge of the partitions' GDS into the top's adds each partition's copy
# of a standard cell or a via cell to the top's cell of the same name, so such
# cells came out two or three times over and a partition no longer matched
# its own GDS. Every cell that a source GDS holds is drawn again from it.
layout = pya.Layout()
layout.read(gds)
redrawn = set()
for source_file in sources.split():
    source = pya.Layout()
    source.read(source_file)
    mapping = pya.LayerMapping()
    mapping.create_full(layout, source)
    for cell in source.each_cell():
        target = layout.cell(cell.name)
        if target is None:
            continue
        target.clear_shapes()
        target.copy_shapes(cell, mapping)
        redrawn.add(cell.name)
layout.write(gds)
print("cells drawn again from their sources: %d" % len(redrawn))

import pya

# Each named cell is drawn anew from its source, shapes and instances both,
# since a change in metal also adds and removes via cells. The cells that it
# places keep the target's copy, which must match the source's: a via cell of
# the same name but another enclosure would otherwise change silently.
layout = pya.Layout()
layout.read(gds)


def drawing(owner, cell):
    shapes = []
    for index in owner.layer_indexes():
        info = owner.get_info(index)
        for shape in cell.shapes(index).each():
            shapes.append((info.layer, info.datatype, str(shape)))
    return sorted(shapes)


def copy_cell(source, mapping, source_cell, target_cell, checked):
    target_cell.copy_shapes(source_cell, mapping)
    for instance in source_cell.each_inst():
        child = source.cell(instance.cell_index)
        target_child = layout.cell(child.name)
        if target_child is None:
            target_child = layout.create_cell(child.name)
            copy_cell(source, mapping, child, target_child, checked)
            print("new cell %s" % child.name)
        elif child.name not in checked:
            if drawing(source, child) != drawing(layout, target_child):
                raise RuntimeError("cell %s differs between %s and its source" % (child.name, gds))
        checked.add(child.name)
        array = instance.cell_inst.dup()
        array.cell_index = target_child.cell_index()
        if instance.prop_id:
            properties = layout.properties_id(source.properties_array(instance.prop_id))
            target_cell.insert(array, properties)
        else:
            target_cell.insert(array)


for entry in cells.split():
    name, source_file = entry.split("=", 1)
    target = layout.cell(name)
    if target is None:
        raise RuntimeError("no cell %s in %s" % (name, gds))
    source = pya.Layout()
    source.read(source_file)
    source_cell = source.cell(name)
    if source_cell is None:
        raise RuntimeError("no cell %s in %s" % (name, source_file))
    if source.dbu != layout.dbu:
        raise RuntimeError("%s has another database unit" % source_file)
    mapping = pya.LayerMapping()
    mapping.create_full(layout, source)
    target.clear()
    copy_cell(source, mapping, source_cell, target, set())
    print("%s drawn from %s: %d instances" % (name, source_file, target.child_instances()))
layout.write(gds)

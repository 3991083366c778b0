import pya


def counts(layout):
    cells = list(layout.each_cell())
    instances = sum(cell.child_instances() for cell in cells)
    shapes = sum(cell.shapes(index).size() for cell in cells for index in layout.layer_indexes())
    return len(cells), instances, shapes


# NAME ORDER
# The writer follows the order in which cells and layers were created. They are created here sorted by name and
# number before the merged file is read into them, so that the order no longer depends on the merge. Cells that are
# referenced but have no layout (the SRAMs) are kept as ghost cells, so that they stay undefined in the file.
merged = pya.Layout()
merged.read(in_file)

layout = pya.Layout()
layout.dbu = merged.dbu
for cell in sorted(merged.each_cell(), key=lambda cell: cell.name):
    layout.create_cell(cell.name).ghost_cell = cell.ghost_cell
for layer, datatype in sorted((info.layer, info.datatype) for info in merged.layer_infos()):
    layout.insert_layer(pya.LayerInfo(layer, datatype))

reading = pya.LoadLayoutOptions()
reading.cell_conflict_resolution = pya.LoadLayoutOptions.AddToCell
layout.read(in_file, reading)

# CONTENT CHECK
if counts(layout) != counts(merged):
    raise RuntimeError(f"cells, instances and shapes {counts(layout)} differ from the merged {counts(merged)}")

# WRITE
writing = pya.SaveLayoutOptions()
writing.format = "GDS2"
writing.gds2_write_timestamps = False
layout.write(out_file, writing)
print(f"[INFO] {out_file}: cells, instances and shapes {counts(layout)}, written without time stamps")

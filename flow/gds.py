# GDS of a level: the routed DEF with the kit's and the lane's layouts merged in
#
# Run as klayout -b -r flow/gds.py -rd design=DEF -rd lefs="..." -rd layouts="..."
#   -rd layer_map=MAP -rd output=GDS

import pya

lefdef = pya.LEFDEFReaderConfiguration()
lefdef.map_file = layer_map
lefdef.lef_files = lefs.split()
lefdef.read_lef_with_def = False
# Cells come as empty shells, to be filled from their own GDS below.
lefdef.macro_resolution_mode = 2
lefdef.produce_lef_pins = False

options = pya.LoadLayoutOptions()
options.lefdef_config = lefdef
layout = pya.Layout()
layout.read(design, options)
top = layout.top_cell()

# Cell layouts
# Each file adds its cells, and the shells of the same name take them over.
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.AddToCell
for path in layouts.split():
    layout.read(path, merge)

# Cells of the libraries that the design does not use
used = set(top.called_cells()) | {top.cell_index()}
for index in [cell.cell_index() for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]:
    layout.delete_cell_rec(index)

# Every cell that the design places must have found its layout.
empty = [layout.cell(index).name for index in top.each_child_cell() if layout.cell(index).is_empty()]
if empty:
    raise RuntimeError("cells without a layout: " + " ".join(sorted(empty)))

# Without timestamps the same layout streams to the same bytes, so that a
# level rebuilt unchanged keeps the GDS that its sign-off run read.
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(output, save)
print(f"wrote {output}: top cell {top.name}, {len(used) - 1} cells below it")

# Hand-off GDS against the routed DEFs: every block and SRAM that a DEF
# places is in the layout at its place, and holds shapes
#
# klayout -b -r scripts/checks/handoff_gds.py -rd gds=GDS -rd defs="TOP.def BLOCK.def ..."

import re
import sys
import pya


def fail(message):
    print(f"FAIL {message}")
    print("handoff_gds: FAIL")
    sys.exit(1)


# Blocks and macros of a DEF: every component whose master is not a kit cell
def macros_of(path):
    with open(path) as source:
        text = source.read()
    design = re.search(r"^DESIGN (\S+) ;", text, re.M)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not design or not units or not section:
        fail(f"{path} has no design name, units or components")
    placed = []
    for name, master, x, y in re.findall(
            r"^\s*- (\S+) (\S+)[^;]*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", section.group(1), re.M):
        if not master.startswith("sg13g2_"):
            placed.append((name, master, int(x), int(y)))
    return design.group(1), int(units.group(1)), placed


layout = pya.Layout()
try:
    layout.read(gds)
except RuntimeError as error:
    fail(f"cannot read {gds}: {error}")
tops = layout.top_cells()
if len(tops) != 1:
    fail(f"{gds} has {len(tops)} top cells")
top = tops[0]

# Each cell's outline, the LEF box that a DEF places, is on prBoundary.
boundary = layout.find_layer(189, 4)
if boundary is None:
    fail(f"{gds} has no layer 189/4")

# Each DEF's macros, at their places in the cell of that DEF's design
masters = {}
for path in defs.split():
    design, units, placed = macros_of(path)
    cell = layout.cell(design)
    if cell is None:
        fail(f"{gds} has no cell {design}")
    scale = round(units * layout.dbu)
    if scale != 1:
        fail(f"{path} counts {units} units a micron, the GDS {round(1 / layout.dbu)}")
    wanted = {master for name, master, x, y in placed}
    instances = {}
    for instance in cell.each_inst():
        if instance.cell.name not in wanted:
            continue
        outline = pya.Region(instance.cell.shapes(boundary)).bbox()
        if outline.empty():
            fail(f"{instance.cell.name} has no outline on layer 189/4")
        box = outline.transformed(instance.cplx_trans)
        instances.setdefault(instance.cell.name, set()).add((box.left, box.bottom))
    for name, master, x, y in placed:
        masters[master] = 0
        if (x, y) not in instances.get(master, set()):
            fail(f"{design}: {name} ({master}) is not at ({x / units}, {y / units}) in the GDS")
    print(f"{design}: {len(placed)} blocks and SRAMs at their places")

    # Every cell that the design places holds shapes, its own or below it.
    # The kit's SRAMs have empty cells of their own deeper down.
    empty = set()
    for index in cell.each_child_cell():
        child = layout.cell(index)
        if not any(not child.begin_shapes_rec(layer).at_end() for layer in layout.layer_indexes()):
            empty.add(child.name)
    if empty:
        fail(f"{design}: cells without shapes: {' '.join(sorted(empty))}")

iterator = top.begin_instances_rec()
while not iterator.at_end():
    name = iterator.inst_cell().name
    if name in masters:
        masters[name] += 1
    iterator.next()
for master, count in sorted(masters.items()):
    print(f"FIGURE handoff_gds_{master} {count}")
print(f"FIGURE handoff_gds_macros {sum(count for master, count in masters.items() if master.startswith('RM_'))}")
print("handoff_gds: PASS")

"""Copy the routed DEF with the GDS's metal fill added as VSS wiring.

python3 fill_def.py ROUTED.gds FILLED.gds ROUTED.def OUT.def
"""
import re
import sys

import klayout.db as db

routed_path, filled_path, def_path, out_path = sys.argv[1:5]

# Fill layers, as flow/fill.py draws them
# Activ fill is left out, because the extraction knows no Activ.
FILL_DATATYPE = 22
METAL_FILL = {8: "Metal1", 10: "Metal2", 30: "Metal3", 50: "Metal4", 67: "Metal5",
              126: "TopMetal1"}
OTHER_FILL = {1: "Activ"}


def read(path):
    layout = db.Layout()
    layout.read(path)
    if len(layout.top_cells()) != 1:
        sys.exit(f"{path}: expected one top cell, found {len(layout.top_cells())}")
    return layout


def shape_counts(layout):
    counts = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        count = sum(cell.shapes(index).size() for cell in layout.each_cell())
        if count:
            counts[(info.layer, info.datatype)] = count
    return counts


routed = read(routed_path)
filled = read(filled_path)
routed_counts = shape_counts(routed)
filled_counts = shape_counts(filled)

# The filled GDS must be the routed one plus fill
if routed.dbu != filled.dbu or routed.top_cell().bbox() != filled.top_cell().bbox():
    sys.exit("the filled GDS has another grid or outline than the routed one")
if routed.cells() != filled.cells():
    sys.exit(f"the filled GDS has {filled.cells()} cells, the routed one {routed.cells()}")
for key in sorted(set(routed_counts) | set(filled_counts)):
    if key[1] == FILL_DATATYPE:
        if key in routed_counts:
            sys.exit(f"the routed GDS already has shapes on fill layer {key[0]}/{key[1]}")
        if key[0] not in METAL_FILL and key[0] not in OTHER_FILL:
            sys.exit(f"fill on layer {key[0]}/{key[1]}, which this script does not know")
    elif routed_counts.get(key) != filled_counts.get(key):
        sys.exit(f"layer {key[0]}/{key[1]} differs: {routed_counts.get(key)} shapes routed, "
                 f"{filled_counts.get(key)} filled")

# Fill boxes, all of them in the top cell
top = filled.top_cell()
fill = {}
for number, name in METAL_FILL.items():
    index = filled.find_layer(number, FILL_DATATYPE)
    if index is None:
        sys.exit(f"no {name} fill ({number}/{FILL_DATATYPE}) in {filled_path}")
    if filled_counts[(number, FILL_DATATYPE)] != top.shapes(index).size():
        sys.exit(f"{name} fill lies partly below the top cell")
    boxes = []
    for shape in top.shapes(index).each():
        if not shape.is_box():
            sys.exit(f"{name} fill shape is not a box: {shape}")
        boxes.append(shape.box)
    if not boxes:
        sys.exit(f"{name} has no fill shapes")
    fill[name] = boxes

# DEF units and outline must match the GDS
with open(def_path) as source:
    lines = source.readlines()
text_head = "".join(lines[:400])
units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text_head, re.M)
die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text_head, re.M)
if not units or not die:
    sys.exit(f"{def_path}: no UNITS or DIEAREA line")
if abs(int(units.group(1)) * filled.dbu - 1.0) > 1e-9:
    sys.exit(f"{def_path}: {units.group(1)} units per um against a GDS grid of {filled.dbu} um")
if db.Box(*map(int, die.groups())) != top.bbox():
    sys.exit(f"{def_path}: die area {die.groups()} is not the GDS outline {top.bbox()}")


# Each box becomes a flush-ended special wire along its longer side
def wire(name, box):
    if box.width() >= box.height():
        width, start, end = box.height(), (box.left, box.center().y), (box.right, box.center().y)
    else:
        width, start, end = box.width(), (box.center().x, box.bottom), (box.center().x, box.top)
    if width % 2:
        sys.exit(f"{name} fill box {box} has an odd width")
    return f"{name} {width} + SHAPE FILLWIRE ( {start[0]} {start[1]} ) ( {end[0]} {end[1]} )"


wiring = []
for name, boxes in fill.items():
    for number, box in enumerate(boxes):
        prefix = "      + ROUTED " if number == 0 else "      NEW "
        wiring.append(prefix + wire(name, box) + "\n")

# Splice the wiring into VSS, before the semicolon that ends the net
try:
    start = next(number for number, line in enumerate(lines) if line.startswith("SPECIALNETS "))
    finish = lines.index("END SPECIALNETS\n", start)
    vss = next(number for number in range(start, finish)
               if re.match(r"\s*- VSS\s", lines[number]))
    end = next(number for number in range(vss, finish) if lines[number].rstrip().endswith(";"))
except (StopIteration, ValueError):
    sys.exit(f"{def_path}: no VSS special net")
closing = lines[end].rstrip()
if closing.strip() == ";":
    lines[end:end] = wiring
else:
    lines[end] = closing[:-1].rstrip() + "\n"
    lines[end + 1:end + 1] = wiring + ["      ;\n"]

with open(out_path, "w") as target:
    target.writelines(lines)

for name, boxes in fill.items():
    area = sum(box.area() for box in boxes) * filled.dbu ** 2
    print(f"{name:10s} {len(boxes):8d} fill boxes {area:10.0f} um2 as VSS")
print(f"wrote {out_path}")

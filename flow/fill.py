"""Add the kit's fill shapes to the routed GDS: python3 fill.py IN.gds OUT.gds"""
import os
import sys

import klayout.db as db

source_path, target_path = sys.argv[1], sys.argv[2]
threads = int(os.environ.get("FILL_THREADS", "3"))

layout = db.Layout()
layout.read(source_path)
if len(layout.top_cells()) != 1:
    sys.exit("expected one top cell, found " + str(len(layout.top_cells())))
top = layout.top_cell()

# The fill is built in a scratch layout on the kit's 5 nm drawing grid, so that every fill
# shape lands on the grid, and it is copied into the top cell at the end. The design is never
# changed while the tiles read from it.
scratch = db.Layout()
scratch.dbu = 0.005
holder = scratch.create_cell("holder")
to_scratch = db.ICplxTrans(layout.dbu / scratch.dbu)
to_design = db.ICplxTrans(round(scratch.dbu / layout.dbu))


def grid(microns):
    return int(round(microns / scratch.dbu))


# Keep-out areas
die = top.bbox()
srams = db.Region()
for instance in top.each_inst():
    if instance.cell.name.startswith("RM_IHPSG13_"):
        srams.insert(instance.bbox())
if srams.count() != 7:
    sys.exit(f"expected 7 SRAMs, found {srams.count()}")
srams.transform(to_scratch)

# Outlines of the cells, without the die's own boundary in the top cell
outlines = top.begin_shapes_rec(layout.layer(189, 4))
outlines.min_depth = 1
cells = db.Region(outlines)
cells.merge()
cells.transform(to_scratch)

# Fill layers
#
# Each plan gives the fill boxes tried in turn (um), the space between fill shapes, the space
# from the die edge and from the SRAMs, and the space to each drawn layer. Activ fill also
# stays clear of every cell outline. GatPoly is dense enough without fill, and TopMetal2
# belongs to the top level, which runs its supply straps and signals there.
#
# Metal fill keeps 0.6 or 1 um from drawn metal, more than the kit's 0.42 um (MnFil.c), to
# hold down the coupling to signal wires. Metal2, Metal3 and Metal5 need the closer space to
# reach their global density.
metal_boxes = [(5.0, 5.0), (5.0, 2.4), (2.4, 5.0), (2.4, 2.4), (5.0, 1.2), (1.2, 5.0)]
plans = [
    {
        "name": "Activ",
        "fill": (1, 22),
        "boxes": [(5.0, 5.0), (5.0, 2.0), (2.0, 5.0), (2.0, 2.0), (5.0, 1.0), (1.0, 5.0)],
        "space": 0.42,
        "edge": 1.1,
        "sram": 1.0,
        "cells": 1.1,
        "drawn": {(1, 0): 0.42, (6, 0): 1.1, (5, 0): 1.1, (31, 0): 1.0, (32, 0): 1.0,
                  (26, 0): 1.0, (46, 21): 1.5, (1, 23): 0.0},
    },
] + [
    {
        "name": name,
        "fill": (number, 22),
        "boxes": metal_boxes,
        "space": 0.42,
        "edge": 1.0,
        "sram": 2.0,
        "drawn": {(number, 0): apart, (number, 2): apart, (number, 23): 0.0, (160, 0): 0.0,
                  (26, 0): 1.0},
    }
    for name, number, apart in [("Metal1", 8, 1.0), ("Metal2", 10, 0.6), ("Metal3", 30, 0.6),
                                ("Metal4", 50, 1.0), ("Metal5", 67, 0.6)]
] + [
    {
        "name": "TopMetal1",
        "fill": (126, 22),
        "boxes": [(10.0, 10.0), (10.0, 5.0), (5.0, 10.0), (5.0, 5.0)],
        "space": 3.0,
        "edge": 3.0,
        "sram": 2.0,
        "drawn": {(126, 0): 3.0, (126, 2): 3.0, (126, 23): 0.0, (160, 0): 0.0, (26, 0): 4.9},
    },
]


class FillReceiver(db.TileOutputReceiver):
    def __init__(self, cell, boxes):
        self.cell = cell
        self.boxes = boxes

    def put(self, ix, iy, tile, allowed, dbu, clip):
        remaining = allowed
        for fill_cell, footprint in self.boxes:
            partly = db.Region()
            unfilled = db.Region()
            self.cell.fill_region(remaining, fill_cell, footprint, None, partly, db.Vector(),
                                  unfilled, db.Box())
            remaining = partly + unfilled
            if remaining.is_empty():
                break


# A fill box stands in the middle of its footprint, which is half the fill space larger on
# each side, so the allowed area is the clearance less that half. Drawn shapes are moved onto
# the 5 nm grid as they are read, so each clearance gets one more grid step.
for plan in plans:
    half = grid(plan["space"]) // 2
    target_layer = scratch.layer(*plan["fill"])
    boxes = []
    for width, height in plan["boxes"]:
        shape = scratch.create_cell(f"{plan['name']}_{width}x{height}")
        shape.shapes(target_layer).insert(db.Box(0, 0, grid(width), grid(height)))
        boxes.append((shape.cell_index(), db.Box(-half, -half, grid(width) + half,
                                                  grid(height) + half)))

    frame = db.Region(die).transformed(to_scratch).sized(-(grid(plan["edge"]) - half))
    blocked = srams.sized(grid(plan["sram"]) - half)
    if "cells" in plan:
        blocked += cells.sized(grid(plan["cells"]) - half + 1)

    processor = db.TilingProcessor()
    processor.dbu = scratch.dbu
    processor.threads = threads
    processor.tile_size(100.0, 100.0)
    processor.tile_border(10.0, 10.0)
    processor.frame = die.to_dtype(layout.dbu)
    processor.input("frame", frame)
    processor.input("blocked", blocked)
    terms = []
    for (number, datatype), distance in plan["drawn"].items():
        drawn = layout.find_layer(number, datatype)
        if drawn is None:
            continue
        processor.input(f"drawn{len(terms)}", layout, top.cell_index(), drawn)
        terms.append(f"drawn{len(terms)}.sized({max(grid(distance) - half, 0) + 1})")
    receiver = FillReceiver(holder, boxes)
    processor.output("fill", receiver)
    processor.queue("_output(fill, " + " - ".join(["(_tile & frame)", "blocked"] + terms) + ")")
    processor.execute(f"fill {plan['name']}")

    fill = db.Region(holder.begin_shapes_rec(target_layer)).transformed(to_design)
    top.shapes(layout.layer(*plan["fill"])).insert(fill)
    print(f"{plan['name']:10s} {fill.count():8d} shapes {fill.area() * layout.dbu ** 2:10.0f} um2")

layout.write(target_path)
print(f"wrote {target_path}")

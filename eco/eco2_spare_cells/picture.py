#!/usr/bin/env python3
"""Picture of the routed block with its spare clusters marked, for the integration notes.

picture.py FINAL.gds FINAL.def SPARES.txt OUT.png [WIDTH]

The layout is drawn from the GDS without its routing, and each cluster gets a red box
around its cells and its number. Each clock buffer, which stands beside the tree net that
it joins, gets a small blue box.
"""
import re
import sys

import klayout.db as db
import klayout.lay as lay

ROUTING = {8, 10, 30, 50, 67, 126, 19, 29, 49, 66, 125, 134, 133}
CLUSTER = db.LayerInfo(1000, 0, "cluster")
CLOCK = db.LayerInfo(1001, 0, "clock buffer")


def clusters(spares_path):
    boxes, clocks = {}, []
    with open(spares_path) as lines:
        for line in lines:
            if line.startswith("#"):
                continue
            words = line.split()
            name, cell, cluster, x, y = words[:5]
            box = (float(x), float(y))
            if "_clock_" in name:
                clocks.append(box)
                continue
            boxes.setdefault(cluster, []).append(box)
    return boxes, clocks


def main():
    gds_path, def_path, spares_path, out_path = sys.argv[1:5]
    width = int(sys.argv[5]) if len(sys.argv) > 5 else 1200
    with open(def_path) as text:
        die = re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text.read(), re.M)
    if not die:
        sys.exit(f"picture.py: {def_path} has no DIEAREA")

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.load_layout(gds_path, True)
    layout = view.cellview(index).layout()
    top = layout.top_cell()
    boxes, clocks = clusters(spares_path)
    unit = 1 / layout.dbu
    cluster_layer = layout.insert_layer(CLUSTER)
    clock_layer = layout.insert_layer(CLOCK)
    for cluster, corners in boxes.items():
        xs = [x for x, _ in corners]
        ys = [y for _, y in corners]
        box = db.DBox(min(xs) - 8, min(ys) - 8, max(xs) + 25, max(ys) + 12)
        top.shapes(cluster_layer).insert(box)
        top.shapes(cluster_layer).insert(db.DText(cluster[1:], db.DTrans(box.right + 2, box.top)))
    for x, y in clocks:
        top.shapes(clock_layer).insert(db.DBox(x - 4, y - 4, x + 8, y + 8))
    view.add_missing_layers()

    for layer in view.each_layer():
        info = layout.get_info(layer.layer_index())
        if info.layer in ROUTING:
            layer.visible = False
        if info.layer == CLUSTER.layer:
            layer.frame_color = layer.fill_color = 0xe00000
            layer.dither_pattern = 1
            layer.width = 2
            layer.text_visible = True
        if info.layer == CLOCK.layer:
            layer.frame_color = layer.fill_color = 0x0030e0
            layer.dither_pattern = 0
    view.set_config("text-font", "1")
    view.set_config("default-text-size", "14")
    x1, y1, x2, y2 = (int(value) / 1000 for value in die.groups())
    view.max_hier()
    view.zoom_box(db.DBox(x1, y1, x2, y2))
    height = int(width * (y2 - y1) / (x2 - x1))
    view.save_image(out_path, width, height)


if __name__ == "__main__":
    main()

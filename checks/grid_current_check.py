#!/usr/bin/env python3
# Current density of every supply grid segment against the technology LEF's DC limits

import argparse
import csv
import sys
from pathlib import Path

import design

HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
BUCKET = 20.0
TOLERANCE = 0.01

# The solver puts a via's ends on nodes of its two layers up to a few microns outside the
# array, so each array is widened by 3 um, under half the 7.56 um between rails of one net.
NEAR = 3.0


def wire_index(layout, net):
    """Rectangles of the net's drawn wires, by layer and by 20 um bucket"""
    index = {}
    for wire_net, layer, width, points in layout["special"]:
        if wire_net != net:
            continue
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            half = width / 2
            rect = (min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half)
            for column in range(int(rect[0] // BUCKET), int(rect[2] // BUCKET) + 1):
                for row in range(int(rect[1] // BUCKET), int(rect[3] // BUCKET) + 1):
                    index.setdefault((layer, column, row), []).append((rect, width))
    return index


def via_index(layout, net):
    """Via arrays by cut layer and bucket, widened by NEAR so that a node beside the array finds it"""
    index = {}
    for wire_net, name, (x, y) in layout["wires"]:
        if wire_net != net or name not in layout["vias"]:
            continue
        cut, count, half_x, half_y = layout["vias"][name]
        rect = (x - half_x - NEAR, y - half_y - NEAR, x + half_x + NEAR, y + half_y + NEAR)
        for column in range(int(rect[0] // BUCKET), int(rect[2] // BUCKET) + 1):
            for row in range(int(rect[1] // BUCKET), int(rect[3] // BUCKET) + 1):
                index.setdefault((cut, column, row), []).append((rect, count))
    return index


def inside(point, rect):
    return (rect[0] - TOLERANCE <= point[0] <= rect[2] + TOLERANCE
            and rect[1] - TOLERANCE <= point[1] <= rect[3] + TOLERANCE)


def lookup(index, layer, points):
    """Figures of the shapes on the layer that hold every one of the points"""
    column, row = int(points[0][0] // BUCKET), int(points[0][1] // BUCKET)
    return [figure for rect, figure in index.get((layer, column, row), [])
            if all(inside(point, rect) for point in points)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("currents", nargs="+", help="NET.current.csv files of the grid analysis")
    parser.add_argument("--def", dest="layout", required=True, help="the layout that was analysed")
    parser.add_argument("--lef", required=True, help="the technology LEF")
    arguments = parser.parse_args()

    layers, _ = design.read_lef([arguments.lef])
    order = list(layers)
    cut_between = {}
    for position, name in enumerate(order):
        if layers[name].get("type") == "ROUTING":
            above = next((other for other in order[position + 1:] if layers[other].get("type") == "ROUTING"), None)
            cuts = [other for other in order[position + 1:order.index(above)]
                    if layers[other].get("type") == "CUT"] if above else []
            if above and len(cuts) == 1:
                cut_between[(name, above)] = cuts[0]
    layout = design.read_def(arguments.layout)

    worst, over, assumed, skipped = {}, {}, {}, {}
    segments = judged = 0
    for path in arguments.currents:
        net = Path(path).name.split(".")[0]
        wires, vias = wire_index(layout, net), via_index(layout, net)
        if not wires:
            raise design.CheckError(f"{arguments.layout} has no wires of {net}")
        try:
            with open(path, newline="") as stream:
                rows = csv.reader(stream)
                if [cell.strip() for cell in next(rows, [])] != HEADER:
                    raise design.CheckError(f"{path} does not start with the header {','.join(HEADER)}")
                for number, row in enumerate(rows, 2):
                    if len(row) != len(HEADER):
                        raise design.CheckError(f"{path} line {number} has {len(row)} fields")
                    lower, upper = row[0], row[3]
                    points = [(float(row[1]), float(row[2])), (float(row[4]), float(row[5]))]
                    current = abs(float(row[6])) * 1000.0
                    segments += 1
                    if lower == upper:
                        # A segment that no drawn wire holds joins a cell's or an SRAM's own
                        # pin, whose current density is the library's to meet.
                        layer = lower
                        widths = lookup(wires, layer, points)
                        if not widths:
                            skipped[layer] = skipped.get(layer, 0) + 1
                            continue
                        size = max(widths)
                        judged += 1
                    else:
                        if (lower, upper) not in cut_between:
                            lower, upper = upper, lower
                            points.reverse()
                        layer = cut_between.get((lower, upper))
                        if layer is None:
                            raise design.CheckError(f"{path} line {number} joins {lower} and {upper}, "
                                                    "which are not neighbours")
                        # A via that cannot be found is taken as a single cut.
                        counts = lookup(vias, layer, points[:1]) + lookup(vias, layer, points[1:])
                        size = min(counts) if counts else 1
                        if not counts:
                            assumed[layer] = assumed.get(layer, 0) + 1
                    limit = layers.get(layer, {}).get("current")
                    if limit is None:
                        raise design.CheckError(f"the technology LEF gives {layer} no DC current limit")
                    ratio = current / size / limit
                    if layer not in worst or ratio > worst[layer][0]:
                        worst[layer] = (ratio, current, size, points[0], net)
                    over[layer] = over.get(layer, 0) + (ratio > 1.0)
        except (OSError, ValueError) as error:
            raise design.CheckError(f"cannot read {path}: {error}")

    wire_segments = judged + sum(skipped.values())
    if not segments or judged < wire_segments / 2:
        raise design.CheckError(f"only {judged} of {wire_segments} wire segments lie on wires of "
                                f"{arguments.layout}, so it is not the layout that was analysed")
    for layer in order:
        if layer not in worst:
            continue
        ratio, current, size, (x, y), net = worst[layer]
        limit = layers[layer]["current"]
        if layers[layer]["type"] == "ROUTING":
            figure = f"{current:.3f} mA over {size:g} um"
            unit = "mA/um"
        else:
            figure = f"{current:.3f} mA through {size} cut{'s' if size > 1 else ''}"
            unit = "mA/cut"
        notes = [f"{over[layer]} over the limit"] if over[layer] else []
        if assumed.get(layer):
            notes.append(f"{assumed[layer]} vias not found, taken as one cut")
        print(f"{'FAIL' if over[layer] else 'pass'}  {layer:<10} worst {ratio:7.1%} of {limit:g} {unit}: "
              f"{figure} on {net} at ({x:.2f}, {y:.2f}){'; ' if notes else ''}{', '.join(notes)}")
    if skipped:
        print("      not judged: " + ", ".join(f"{count:,} pin connections on {layer}"
                                               for layer, count in skipped.items()))
    failed = [layer for layer in over if over[layer]]
    if failed:
        print(f"grid current check FAILED: {', '.join(failed)} over the limit, {segments:,} segments")
        return 1
    print(f"grid current check passed: {segments:,} segments of {len(arguments.currents)} nets within the "
          "technology LEF's limits")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except design.CheckError as error:
        print(f"grid current check FAILED: {error}")
        sys.exit(1)

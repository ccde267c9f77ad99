#!/usr/bin/env python3
"""Boxes of the clock nets' wiring on Metal1 and Metal2, with their vias, from a routed DEF.

clock_wiring.py ROUTED.def OUT.txt

Each line of OUT.txt is a box as x1 y1 x2 y2 in database units. A via is given as a box of
a micron around its place.
"""
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "flow"))
import eco_route  # noqa: E402

LAYERS = {"Metal1", "Metal2"}


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__.split("\n", 2)[2].rstrip())
    routed_path, out_path = sys.argv[1:]
    try:
        routed = eco_route.DefFile(routed_path)
        rules = eco_route.Rules(eco_route.technology(), routed)
        boxes, nets = [], 0
        for statement in routed.statements("NETS"):
            net = eco_route.Net(statement, rules)
            if "+ USE CLOCK" not in net.attributes:
                continue
            nets += 1
            for shape in eco_route.regular_shapes(net, rules):
                if shape[1] not in LAYERS:
                    continue
                if shape[0] == "box":
                    boxes.append(shape[2:])
                else:
                    x, y = shape[3:]
                    boxes.append((x - 500, y - 500, x + 500, y + 500))
    except eco_route.Stop as error:
        sys.exit(f"clock_wiring.py: {error}")
    if not nets:
        sys.exit(f"clock_wiring.py: {routed_path} has no clock nets")
    with open(out_path, "w") as out:
        out.writelines(f"{x1} {y1} {x2} {y2}\n" for x1, y1, x2, y2 in boxes)
    print(f"clock_wiring.py: {len(boxes)} boxes of {nets} clock nets on Metal1 and Metal2")


if __name__ == "__main__":
    main()

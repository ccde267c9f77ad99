#!/usr/bin/env python3
"""Boxes of the wiring on Metal1 and Metal2, with its vias, of the nets that must keep it:
the clock nets, whose arrivals would move, and the nets of the block's ports, whose
antenna figures stand in the abstract. Read from a routed DEF.

kept_wiring.py ROUTED.def OUT.txt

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
            port = any(connection.startswith("( PIN ") for connection in net.connections)
            if "+ USE CLOCK" not in net.attributes and not port:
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
        sys.exit(f"kept_wiring.py: {error}")
    if not nets:
        sys.exit(f"kept_wiring.py: {routed_path} has no clock or port nets")
    with open(out_path, "w") as out:
        out.writelines(f"{x1} {y1} {x2} {y2}\n" for x1, y1, x2, y2 in boxes)
    print(f"kept_wiring.py: {len(boxes)} boxes of {nets} clock and port nets on Metal1 and Metal2")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# Supply current and static drop per corner and rail, against the block's 1% share

import argparse
import csv
import json
import re
import sys
from pathlib import Path

import design

SHARE_PCT = 1.0
HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
PIN_LAYER = "TopMetal1"
TOLERANCE = 0.005

# The pin currents must add up to the rail current that the power figure implies. The
# solver adds a little for the wires' own nodes, so a few percent apart is normal, and a
# larger gap means that pins were missed.
CURRENT_AGREEMENT = 0.05


def supply_pins(path, net):
    """Absolute boxes of the net's pin shapes on TopMetal1, port by port"""
    text = design.read_text(path)
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    boxes = []
    for words in design.def_statements(text, "PINS"):
        if "NET" not in words or words[words.index("NET") + 1] != net:
            continue
        port = []
        for at, word in enumerate(words):
            if word == "PORT":
                port = []
            elif word == "LAYER" and words[at + 1] == PIN_LAYER:
                port.append([int(words[at + offset]) / scale for offset in (3, 4, 7, 8)])
            elif word in ("PLACED", "FIXED", "COVER"):
                x, y = int(words[at + 2]) / scale, int(words[at + 3]) / scale
                if words[at + 5] != "N":
                    raise design.CheckError(f"a pin of {net} is placed {words[at + 5]}, not N")
                boxes += [(x + x0, y + y0, x + x1, y + y1) for x0, y0, x1, y1 in port]
                port = []
    if not boxes:
        raise design.CheckError(f"{path} has no {PIN_LAYER} pins of {net}")
    return sorted(boxes, key=lambda box: (box[1], box[0]))


def pin_of(boxes, layer, x, y):
    if layer != PIN_LAYER:
        return None
    for index, (x0, y0, x1, y1) in enumerate(boxes):
        if x0 - TOLERANCE <= x <= x1 + TOLERANCE and y0 - TOLERANCE <= y <= y1 + TOLERANCE:
            return index
    return None


def pin_currents(path, boxes):
    """Current leaving each pin shape, in mA: every segment with one end on the pin"""
    currents = [0.0] * len(boxes)
    with open(path, newline="") as stream:
        rows = csv.reader(stream)
        if [cell.strip() for cell in next(rows, [])] != HEADER:
            raise design.CheckError(f"{path} does not start with the header {','.join(HEADER)}")
        for number, row in enumerate(rows, 2):
            if len(row) != len(HEADER):
                raise design.CheckError(f"{path} line {number} has {len(row)} fields")
            first = pin_of(boxes, row[0], float(row[1]), float(row[2]))
            second = pin_of(boxes, row[3], float(row[4]), float(row[5]))
            if (first is None) == (second is None):
                continue
            currents[first if first is not None else second] += abs(float(row[6])) * 1000.0
    return currents


def corner_supply(name):
    found = re.search(r"_(\d+)p(\d+)V_", name)
    if not found:
        raise design.CheckError(f"no supply voltage in the corner name {name}")
    return float(f"{found.group(1)}.{found.group(2)}")


def read_run(folder):
    report = json.loads((Path(folder) / "report.json").read_text())
    checks = report.get("checks", {})
    if checks.get("power", {}).get("status") != "pass" or checks.get("ir", {}).get("status") != "pass":
        raise design.CheckError(f"{folder}: the power and drop checks did not both pass")
    corner = None
    for item in checks["power"]["items"]:
        found = re.search(r"corner (\S+)$", item.get("text", ""))
        if item["name"] == "total" and found:
            corner = found.group(1)
    if corner is None:
        raise design.CheckError(f"{folder}: the power check names no corner")
    drops = {}
    for item in checks["ir"]["items"]:
        found = re.fullmatch(r"drop/(\w+)", item["name"])
        value = re.match(r"([\d.]+) % .*?, ([\d.]+) mV", item.get("text", ""))
        if found and value:
            drops[found.group(1)] = (float(value.group(1)), float(value.group(2)))
    if not drops:
        raise design.CheckError(f"{folder}: the drop check gives no drop per net")
    return corner, report["figures"]["power_mw"], drops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", help="sign-off output folders with power and drop at one corner each")
    parser.add_argument("--def", dest="layout", required=True, help="the layout that was analysed")
    parser.add_argument("--grid-run", required=True, help="the folder whose currents the grid check reads")
    arguments = parser.parse_args()

    faults, currents = [], {}
    try:
        pins = {net: supply_pins(arguments.layout, net) for net in ("VDD", "VSS")}
        print(f"{'corner':<18}{'net':<5}{'power mW':>9}{'rail mA':>9}{'pins mA':>9}{'drop mV':>9}"
              f"{'drop %':>8}{'of 1%':>7}{'strap mA':>10}{'at y um':>9}{'pin mA':>8}{'own mA':>8}{'at x um':>9}")
        for folder in arguments.runs:
            corner, power, drops = read_run(folder)
            supply = corner_supply(corner)
            rail = power / supply
            currents[folder] = (rail, corner)
            for net, boxes in pins.items():
                if net not in drops:
                    raise design.CheckError(f"{folder}: no drop for {net}")
                percent, millivolts = drops[net]
                by_pin = pin_currents(Path(folder) / "ir" / f"{net}.current.csv", boxes)
                # The chip's straps run east to west, the block's own TopMetal1 straps north to south
                straps, own = {}, {}
                for box, current in zip(boxes, by_pin):
                    centre = round((box[1] + box[3]) / 2, 1)
                    straps[centre] = straps.get(centre, 0.0) + current
                    centre = round((box[0] + box[2]) / 2, 1)
                    own[centre] = own.get(centre, 0.0) + current
                worst_strap = max(straps.items(), key=lambda item: item[1])
                worst_own = max(own.items(), key=lambda item: item[1])
                total = sum(by_pin)
                print(f"{corner:<18}{net:<5}{power:>9.2f}{rail:>9.2f}{total:>9.2f}{millivolts:>9.3f}"
                      f"{percent:>8.4f}{percent / SHARE_PCT:>7.3f}{worst_strap[1]:>10.2f}{worst_strap[0]:>9.1f}"
                      f"{max(by_pin):>8.3f}{worst_own[1]:>8.3f}{worst_own[0]:>9.1f}")
                print(f"  {net} straps at {corner} (y um: mA) "
                      + ", ".join(f"{y:g}: {current:.2f}" for y, current in sorted(straps.items())))
                if percent > SHARE_PCT:
                    faults.append(f"{net} drops {percent:.3f}% at {corner}, over the block's {SHARE_PCT}% share")
                if abs(total - rail) > CURRENT_AGREEMENT * rail:
                    faults.append(f"{net} pins carry {total:.2f} mA at {corner}, but the power implies {rail:.2f} mA")
    except (design.CheckError, OSError, ValueError, KeyError) as error:
        print(f"SUPPLY FAIL: {error}")
        return 1

    if arguments.grid_run not in currents:
        faults.append(f"the grid check's run {arguments.grid_run} is not among the runs given")
    else:
        highest = max(currents, key=lambda folder: currents[folder][0])
        print(f"highest current: {currents[highest][0]:.2f} mA at {currents[highest][1]}; "
              f"the grid check reads {currents[arguments.grid_run][1]}")
        if highest != arguments.grid_run:
            faults.append(f"the grid check reads {currents[arguments.grid_run][1]}, "
                          f"but the current is highest at {currents[highest][1]}")
    for fault in faults:
        print(f"FAIL  {fault}")
    if faults:
        print(f"SUPPLY FAIL: {len(faults)} faults")
        return 1
    print(f"SUPPLY PASS: every rail within the block's {SHARE_PCT}% share at every corner given")
    return 0


if __name__ == "__main__":
    sys.exit(main())

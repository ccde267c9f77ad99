#!/usr/bin/env python3
# Pins and obstructions of the abstract LEF against the pin file, the netlist and the die

import argparse
import re
import sys
from pathlib import Path

# Positions in the LEF are rounded to the database unit
SAME_UM = 0.005
SUPPLY_LAYER = "TopMetal1"
TOP_LAYERS = {"TopVia2", "TopMetal2"}


class CheckError(Exception):
    pass


def plural(count, word):
    return f"{count} {word}" if count == 1 else f"{count} {word}s"


def read_abstract(path, macro):
    """Size, pins (direction, use, shapes by layer) and obstruction layers of one macro"""
    text = Path(path).read_text()
    found = re.search(rf"^MACRO {macro}\n(.*?)^END {macro}\n", text, re.S | re.M)
    if not found:
        raise CheckError(f"{path} has no macro {macro}")
    body = found.group(1)
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
    block = re.search(r"^\s*CLASS BLOCK ;", body, re.M)
    if not size or not block:
        raise CheckError(f"{path}: {macro} is no CLASS BLOCK with a SIZE")
    pins = {}
    for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", body, re.S | re.M):
        entry = {"direction": None, "use": "SIGNAL", "shapes": []}
        layer = None
        for line in pin.group(2).splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["DIRECTION"]:
                entry["direction"] = words[1].lower()
            elif words[:1] == ["USE"]:
                entry["use"] = words[1]
            elif words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                entry["shapes"].append((layer, *map(float, words[1:5])))
        pins[pin.group(1)] = entry
    obstructions = {}
    obs = re.search(r"^  OBS\n(.*?)^  END\n", body, re.S | re.M)
    if obs:
        layer = None
        for line in obs.group(1).splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
                obstructions.setdefault(layer, [])
            elif words[:1] == ["RECT"]:
                obstructions[layer].append(tuple(map(float, words[1:5])))
    return (float(size.group(1)), float(size.group(2))), pins, obstructions


def read_pin_file(path):
    runs = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        if len(words) < 5:
            raise CheckError(f"{path}:{number}: cannot read '{line}'")
        side, layer, first, pitch, *ports = words
        position = float(first)
        for port in ports:
            bus = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", port)
            bits = [f"{bus.group(1)}[{bit}]" for bit in range(int(bus.group(2)), int(bus.group(3)) + 1)] \
                if bus else [port]
            for bit in bits:
                runs.append((bit, side, layer, position))
                position += float(pitch)
    return runs


def read_ports(path, module):
    text = Path(path).read_text()
    found = re.search(rf"\bmodule\s+{module}\b(.*?)\bendmodule\b", text, re.S)
    if not found:
        raise CheckError(f"{path} has no module {module}")
    ports = {}
    for direction, width, name in re.findall(r"^\s*(input|output|inout)\s*(?:\[(\d+):(?:\d+)\])?\s*(\w+)\s*;",
                                             found.group(1), re.M):
        for bit in ([name] if not width else [f"{name}[{bit}]" for bit in range(int(width) + 1)]):
            ports[bit] = direction
    if not ports:
        raise CheckError(f"{path}: {module} declares no ports")
    return ports


def read_die(path):
    with open(path) as file:
        for line in file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            found = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if found:
                x0, y0, x1, y1 = map(int, found.groups())
                return (x1 - x0) / units, (y1 - y0) / units
    raise CheckError(f"{path} has no DIEAREA")


def check(arguments):
    size, pins, obstructions = read_abstract(arguments.lef, arguments.macro)
    runs = read_pin_file(arguments.pins)
    ports = read_ports(arguments.netlist, arguments.macro)
    die = read_die(arguments.def_file)
    faults = []

    if abs(size[0] - die[0]) > SAME_UM or abs(size[1] - die[1]) > SAME_UM:
        faults.append(f"SIZE {size[0]} BY {size[1]} is not the die, {die[0]} by {die[1]}")

    signals = {name: entry for name, entry in pins.items() if entry["use"] == "SIGNAL"}
    supplies = {name: entry for name, entry in pins.items() if entry["use"] in ("POWER", "GROUND")}
    faults += [f"port {name} has no pin" for name in sorted(set(ports) - set(signals))]
    faults += [f"pin {name} is no port of the netlist" for name in sorted(set(signals) - set(ports))]
    faults += [f"pin {name} is {entry['direction']}, the port {ports[name]}"
                for name, entry in sorted(signals.items()) if name in ports and entry["direction"] != ports[name]]

    listed = [run[0] for run in runs]
    faults += [f"the pin file names {name} twice" for name in sorted({n for n in listed if listed.count(n) > 1})]
    faults += [f"port {name} is not in the pin file" for name in sorted(set(ports) - set(listed))]

    placed = {"south": [], "west": []}
    for name, side, layer, position in runs:
        entry = signals.get(name)
        if entry is None:
            continue
        if len(entry["shapes"]) != 1:
            faults.append(f"pin {name} has {len(entry['shapes'])} shapes, not one")
            continue
        shape_layer, x0, y0, x1, y1 = entry["shapes"][0]
        if shape_layer != layer:
            faults.append(f"pin {name} is on {shape_layer}, the pin file says {layer}")
        if side == "south":
            edge, along = y0, (x0 + x1) / 2
        elif side == "west":
            edge, along = x0, (y0 + y1) / 2
        else:
            faults.append(f"the pin file puts {name} on the {side} edge")
            continue
        if abs(edge) > SAME_UM:
            faults.append(f"pin {name} lies {edge:g} um inside the {side} edge")
        if abs(along - position) > SAME_UM:
            faults.append(f"pin {name} is at {along:g} um along the {side} edge, the pin file says {position:g}")
        placed[side].append((along, name))

    for side in ("south", "west"):
        order = [name for _, name in sorted(placed[side])]
        expected = [run[0] for run in runs if run[1] == side and run[0] in signals]
        if order != expected:
            at = next(index for index, (got, want) in enumerate(zip(order, expected)) if got != want)
            faults.append(f"the {side} pins leave the pin file's order at {order[at]} (expected {expected[at]})")

    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        entry = supplies.get(name)
        if entry is None or entry["use"] != use:
            faults.append(f"no {use.lower()} pin {name}")
            continue
        layers = sorted({shape[0] for shape in entry["shapes"]})
        if layers != [SUPPLY_LAYER]:
            faults.append(f"{name} has shapes on {', '.join(layers) or 'no layer'}, not only {SUPPLY_LAYER}")
    faults += [f"pin {name} is on {layer}, which belongs to the top" for name, entry in pins.items()
               for layer in {shape[0] for shape in entry["shapes"]} & TOP_LAYERS]
    faults += [f"{plural(len(obstructions[layer]), 'obstruction')} on {layer}, which belongs to the top"
               for layer in sorted(obstructions) if layer in TOP_LAYERS]

    print(f"LEF {arguments.lef}: {arguments.macro} {size[0]} x {size[1]} um, "
          f"obstructions on {', '.join(sorted(obstructions)) or 'no layer'}")
    for side in ("south", "west"):
        layers = sorted({signals[name]["shapes"][0][0] for _, name in placed[side]})
        print(f"  {side:<6}{len(placed[side]):>4} pins on {', '.join(layers)}")
    for name, entry in sorted(supplies.items()):
        print(f"  {name:<6}{len(entry['shapes']):>4} shapes on {', '.join(sorted({s[0] for s in entry['shapes']}))}")
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--pins", required=True, help="the pin file")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="the layout, for its die")
    parser.add_argument("--macro", default="vaa_top")
    arguments = parser.parse_args()
    try:
        faults = check(arguments)
    except (CheckError, OSError, ValueError, StopIteration) as error:
        print(f"VIEW LEF FAIL: {error}")
        return 1
    for fault in faults[:30]:
        print(f"FAIL  {fault}")
    if faults:
        print(f"VIEW LEF FAIL: {len(faults)} faults")
        return 1
    print("VIEW LEF PASS: pins as in the pin file and the netlist, nothing on TopMetal2 or TopVia2")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# TopMetal2 and TopVia2 belong to the top level: nothing of the block may lie on them in
# the filled GDS, the routed DEF or the abstract LEF

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

import klayout.db as db

import design

TOP_LAYERS = ("TopMetal2", "TopVia2")
PATH_STARTS = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"}
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
# Arguments after '+' in a net statement that carry no geometry
NET_OPTIONS = {"USE": 1, "SHAPE": 1, "STYLE": 1, "MASK": 1, "SOURCE": 1, "WEIGHT": 1, "PATTERN": 1,
               "ESTCAP": 1, "NONDEFAULTRULE": 1, "ORIGINAL": 1, "VOLTAGE": 1, "SHIELDNET": 1,
               "SHIELD": 1, "SUBNET": 1, "FIXEDBUMP": 0, "PROPERTY": 2}
# Words inside a routing path that carry no layer, with their argument counts
PATH_OPTIONS = {"MASK": 1, "STYLE": 1, "TAPERRULE": 1, "TAPER": 0, "RECT": 0, "VIRTUAL": 0}


def plural(count, word):
    return f"{count} {word}" if count == 1 else f"{count} {word}s"


def read_layer_map(path):
    """GDS layer numbers of TopMetal2 and TopVia2, from the kit's stream map"""
    numbers = {layer: set() for layer in TOP_LAYERS}
    for line in design.read_text(path).splitlines():
        words = line.split("#")[0].split()
        if len(words) == 4 and words[0] in numbers:
            numbers[words[0]].add(int(words[2]))
    for layer, found in numbers.items():
        if not found:
            raise design.CheckError(f"the layer map {path} gives no GDS layer for {layer}")
    return numbers


def lef_vias(text):
    """Layers of each VIA defined in a LEF text"""
    vias = {}
    for via in re.finditer(r"^\s*VIA\s+(\S+)[^\n]*\n(.*?)^\s*END\s+\1\s*$", text, re.S | re.M | re.I):
        vias[via.group(1)] = set(re.findall(r"^\s*LAYER\s+(\S+)\s*;", via.group(2), re.M))
    return vias


# Filled GDS

def check_gds(path, numbers):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise design.CheckError(f"cannot read {path}: {error}")
    if len(layout.top_cells()) != 1:
        raise design.CheckError(f"{path} has {len(layout.top_cells())} top cells, not one")
    sram_cells = set()
    for cell in layout.each_cell():
        if cell.name.startswith("RM_IHPSG13_"):
            sram_cells.add(cell.cell_index())
            sram_cells.update(cell.called_cells())

    indexes = {layer: [index for index in layout.layer_indexes()
                       if layout.get_info(index).layer in numbers[layer]] for layer in TOP_LAYERS}
    totals, faults = Counter(), []
    for cell in layout.each_cell():
        for layer in TOP_LAYERS:
            count = sum(cell.shapes(index).size() for index in indexes[layer])
            if count:
                totals[layer] += count
                purposes = ", ".join(str(layout.get_info(index)) for index in indexes[layer]
                                     if cell.shapes(index).size())
                faults.append(f"GDS {path}: {plural(count, layer + ' shape')} in cell {cell.name} ({purposes})")

    layers = " and ".join(f"{layer} on layer {', '.join(map(str, sorted(numbers[layer])))}" for layer in TOP_LAYERS)
    print(f"GDS {path}: {plural(totals['TopMetal2'], 'TopMetal2 shape')}, "
          f"{plural(totals['TopVia2'], 'TopVia2 shape')} in {layout.cells()} cells, "
          f"{len(sram_cells)} of them from the kit's SRAMs ({layers})")
    return faults


# Routed DEF

def def_sections(text):
    for section in re.finditer(r"^(VIAS|PINS|BLOCKAGES|FILLS|SPECIALNETS|NETS)\b[^;]*;(.*?)^END \1\b",
                               text, re.S | re.M):
        yield section.group(1), section.group(2)


def def_statements(body):
    for statement in body.split(";"):
        words = statement.split()
        if words:
            yield words


def route_items(words, vias, wires, placed):
    """Wires by layer and vias by name in one net statement; an unreadable word is an error"""
    at, layer = 2, None
    while at < len(words):
        word = words[at]
        if word == "(":
            at = words.index(")", at) + 1
        elif word in PATH_STARTS:
            layer = words[at + 1]
            wires[layer] += 1
            at += 2
        elif word == "+":
            option = words[at + 1]
            if option in PATH_STARTS:
                at += 1
            elif option in ("RECT", "POLYGON"):
                wires[words[at + 2]] += 1
                at += 3
            elif option == "VIA":
                placed[words[at + 2]] += 1
                at += 3
            elif option in NET_OPTIONS:
                at += 2 + NET_OPTIONS[option]
            else:
                raise design.CheckError(f"net {words[1]}: cannot read '+ {option}'")
        elif word in PATH_OPTIONS:
            at += 1 + PATH_OPTIONS[word]
        elif (layer and re.fullmatch(r"-?\d+", word)) or word in ORIENTATIONS:
            at += 1
        elif layer and word in vias:
            placed[word] += 1
            at += 1
        else:
            raise design.CheckError(f"net {words[1]}: cannot read '{word}'")


def check_def(path, tech_vias):
    text = design.read_text(path)
    vias = dict(tech_vias)
    wires, placed, counts, faults = Counter(), Counter(), Counter(), []
    nets = 0
    for section, body in def_sections(text):
        for words in def_statements(body):
            if words[0] != "-":
                raise design.CheckError(f"{path}: cannot read the {section} statement '{' '.join(words[:6])}'")
            if section == "VIAS":
                layers = set(words[words.index("LAYERS") + 1:words.index("LAYERS") + 4]) if "LAYERS" in words else set()
                layers.update(words[at + 1] for at, word in enumerate(words) if word in ("RECT", "POLYGON")
                              and words[at - 1] == "+")
                vias[words[1]] = layers
            elif section == "PINS":
                layers = {words[at + 1] for at, word in enumerate(words) if word in ("LAYER", "POLYGON")}
                layers.update(layer for at, word in enumerate(words) if word == "VIA"
                              for layer in vias.get(words[at + 1], {"unknown"}))
                if layers & set(TOP_LAYERS) or "unknown" in layers:
                    counts["pin"] += 1
                    faults.append(f"DEF {path}: pin {words[1]} has shapes on {', '.join(sorted(layers))}")
            elif section in ("BLOCKAGES", "FILLS"):
                kind = "blockage" if section == "BLOCKAGES" else "fill"
                layers = {words[at + 1] for at, word in enumerate(words) if word == "LAYER"}
                layers.update(layer for at, word in enumerate(words) if word == "VIA"
                              for layer in vias.get(words[at + 1], {"unknown"}))
                if layers & set(TOP_LAYERS) or "unknown" in layers:
                    counts[kind] += 1
                    faults.append(f"DEF {path}: a {kind} on {', '.join(sorted(layers))}")
            else:
                nets += 1
                net_wires, net_vias = Counter(), Counter()
                route_items(words, vias, net_wires, net_vias)
                wires.update(net_wires)
                placed.update(net_vias)
                on_top = sum(net_wires[layer] for layer in TOP_LAYERS)
                top_vias = sum(count for via, count in net_vias.items() if vias[via] & set(TOP_LAYERS))
                if on_top:
                    faults.append(f"DEF {path}: net {words[1]} has {plural(on_top, 'wire')} on TopMetal2 or TopVia2")
                if top_vias:
                    faults.append(f"DEF {path}: net {words[1]} has {plural(top_vias, 'via')} into TopMetal2")
    if nets == 0:
        raise design.CheckError(f"{path} has no routed nets")
    counts["wire"] = sum(wires[layer] for layer in TOP_LAYERS)
    counts["via"] = sum(count for via, count in placed.items() if vias[via] & set(TOP_LAYERS))
    print(f"DEF {path}: {plural(counts['wire'], 'wire')}, {plural(counts['via'], 'via')}, "
          f"{plural(counts['pin'], 'pin')}, {plural(counts['blockage'], 'blockage')} and "
          f"{plural(counts['fill'], 'fill')} on TopMetal2 or TopVia2, of {sum(wires.values())} wires and "
          f"{sum(placed.values())} vias in {nets} nets")
    return faults


# Abstract LEF

def check_lef(path, tech_vias, macro):
    text = design.read_text(path)
    vias = dict(tech_vias)
    vias.update(lef_vias(text))
    found = re.search(rf"^MACRO {re.escape(macro)}\n(.*?)^END {re.escape(macro)}\n", text, re.S | re.M)
    if found is None:
        raise design.CheckError(f"{path} has no macro {macro}")
    body = found.group(1)
    groups = [(f"pin {pin.group(1)}", pin.group(2))
              for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", body, re.S | re.M)]
    if not groups:
        raise design.CheckError(f"{path}: {macro} has no pins")
    obstruction = re.search(r"^  OBS\n(.*?)^  END\n", body, re.S | re.M)
    if obstruction:
        groups.append(("obstruction", obstruction.group(1)))

    counts, faults, supplies = Counter(), [], Counter()
    for owner, group in groups:
        layer = None
        for line in group.splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] in (["RECT"], ["POLYGON"]):
                if owner != "obstruction" and layer == "TopMetal1":
                    supplies[owner] += 1
                if layer in TOP_LAYERS:
                    counts[owner] += 1
            elif words[:1] == ["VIA"]:
                if vias.get(words[-1], {"unknown"}) & set(TOP_LAYERS + ("unknown",)):
                    counts[owner] += 1
    for owner, count in sorted(counts.items()):
        kind = "obstruction" if owner == "obstruction" else "pin shape"
        faults.append(f"LEF {path}: {plural(count, 'TopMetal2 or TopVia2 ' + kind)}"
                      f"{'' if owner == 'obstruction' else ' in ' + owner}")
    shapes = sum(count for owner, count in counts.items() if owner != "obstruction")
    print(f"LEF {path}: {plural(shapes, 'pin shape')} and {plural(counts['obstruction'], 'obstruction')} "
          f"on TopMetal2 or TopVia2, {len(groups) - bool(obstruction)} pins, supply pins on TopMetal1: "
          + ", ".join(f"{owner.split()[1]} {count}" for owner, count in sorted(supplies.items())))
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layer-map", required=True, help="the kit's GDS layer map")
    parser.add_argument("--tech-lef", required=True, help="the technology LEF, for its vias")
    parser.add_argument("--gds", action="append", default=[])
    parser.add_argument("--def", dest="layouts", action="append", default=[])
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--built-lef", action="append", default=[],
                        help="an abstract that is read only where it has been built")
    parser.add_argument("--macro", default="vaa_top")
    arguments = parser.parse_args()

    faults, errors = [], []
    try:
        numbers = read_layer_map(arguments.layer_map)
        tech_vias = lef_vias(design.read_text(arguments.tech_lef))
    except design.CheckError as error:
        print(f"TOP METAL FAIL: {error}")
        return 1
    lefs = arguments.lef + [path for path in arguments.built_lef if Path(path).exists()]
    for path in arguments.built_lef:
        if not Path(path).exists():
            print(f"LEF {path}: not built, not read")
    inputs = [(check_gds, path, (numbers,)) for path in arguments.gds] \
        + [(check_def, path, (tech_vias,)) for path in arguments.layouts] \
        + [(check_lef, path, (tech_vias, arguments.macro)) for path in lefs]
    if not inputs:
        print("TOP METAL FAIL: no input to check")
        return 1
    for check, path, extra in inputs:
        try:
            faults += check(path, *extra)
        except (design.CheckError, ValueError, IndexError, KeyError) as error:
            print(f"ERROR {path}: {error}")
            errors.append(path)
    for fault in faults[:30]:
        print(f"FAIL  {fault}")
    if len(faults) > 30:
        print(f"FAIL  and {len(faults) - 30} more")
    if faults or errors:
        print(f"TOP METAL FAIL: {plural(len(faults), 'fault')}, {len(errors)} of {len(inputs)} inputs unread")
        return 1
    print(f"TOP METAL PASS: nothing on TopMetal2 or TopVia2 in {len(inputs)} inputs")
    return 0


if __name__ == "__main__":
    sys.exit(main())

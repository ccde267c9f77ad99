#!/usr/bin/env python3
# Density of the filled block by layer, from the kit's density run, with the lowest and
# highest window that the kit's window rules look at

import argparse
import json
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# Layers as the kit's density deck joins them: drawn and fill, less slits
LAYERS = {
    "Activ": {"add": [(1, 0), (1, 22), (1, 20)], "less": []},
    "GatPoly": {"add": [(5, 0), (5, 22)], "less": []},
    **{f"Metal{n}": {"add": [(number, 0), (number, 22)], "less": [(number, 24)]}
       for n, number in [(1, 8), (2, 10), (3, 30), (4, 50), (5, 67)]},
    "TopMetal1": {"add": [(126, 0), (126, 22)], "less": [(126, 24)]},
    "TopMetal2": {"add": [(134, 0), (134, 22)], "less": [(134, 24)]},
}

# Window rules by layer: minimum, maximum and window size, as keys of the kit's rule values
WINDOWS = {"Activ": ("AFil_g2", "AFil_g3", "AFil_g_w"),
           **{f"Metal{n}": ("MFil_h", "MFil_k", "MFil_h_w") for n in range(1, 6)}}

# The deck's rule names by layer
RULE_LAYERS = [(r"AFil\.", "Activ"), (r"GFil\.", "GatPoly"), (r"M(\d)(?:Fil)?\.", "Metal{}"),
               (r"Slt\.i_M(\d)$", "Metal{}"), (r"TM(\d)\.", "TopMetal{}"), (r"Slt\.i_TM(\d)$", "TopMetal{}"),
               (r"LBE\.", "LBE")]


class ReportError(Exception):
    pass


def plural(count, word):
    return f"{count} {word}" if count == 1 else f"{count} {word}s"


def rule_layer(rule):
    for pattern, layer in RULE_LAYERS:
        found = re.match(pattern, rule)
        if found:
            return layer.format(*found.groups())
    raise ReportError(f"rule {rule} belongs to no layer that this report knows")


def read_log(path):
    """Rules run, and each layer's global density and limits as the deck printed them"""
    try:
        text = open(path).read()
    except OSError as error:
        raise ReportError(f"cannot read {path}: {error.strerror}")
    if "KLayout DRC run for density table completed" not in text:
        raise ReportError(f"{path} does not end with the density run's completion line")
    rules = re.findall(r"Executing rule (\S+)$", text, re.M)
    total = re.search(r"Total Area\s+=\s+([\d.]+) um\^2", text)
    densities = {name: (float(value), limits) for name, value, limits in
                 re.findall(r": (\w+)\s+Density % =\s*([\d.]+)%\s*\[([^\]]*)\]", text)}
    if not rules or total is None:
        raise ReportError(f"{path} names no rules or no total area")
    return rules, float(total.group(1)), densities


def read_report(path):
    """Number of markers and description of each rule that has markers"""
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise ReportError(f"cannot read {path}: {error}")
    descriptions = {category.findtext("name"): category.findtext("description")
                    for category in root.iter("category")}
    markers, values = {}, {}
    for item in root.iter("item"):
        rule = item.findtext("category").strip("'")
        markers[rule] = markers.get(rule, 0) + 1
        values.setdefault(rule, [value.text for value in item.iter("value")])
    return markers, descriptions, values


def read_rules(paths):
    rules = {}
    for path in paths:
        try:
            with open(path) as file:
                rules.update(json.load(file).get("drc_rules", {}))
        except (OSError, ValueError) as error:
            raise ReportError(f"cannot read the rule values {path}: {error}")
    return rules


def chip_box(layout, top):
    """The deck's density area: prBoundary, else the seal ring's boundary, else the extent"""
    for layer in [(189, 0), (39, 4)]:
        index = layout.find_layer(*layer)
        if index is not None:
            region = db.Region(top.begin_shapes_rec(index))
            if not region.is_empty():
                return region.bbox()
    return top.bbox()


def windows(chip, size, step):
    """Windows of the deck's grid and of its strips along the top and right edges, those
    that lie inside the chip"""
    border = (size - step) // 2
    origin_x = chip.left + (border if chip.width() >= size else 0)
    origin_y = chip.bottom + (border if chip.height() >= size else 0)
    count_x = max(1 + (chip.width() - size) // step, 1)
    count_y = max(1 + (chip.height() - size) // step, 1)
    grids = [(origin_x, origin_y, count_x, count_y)]
    top_row = chip.height() > size + (count_y - 1) * step
    right_column = chip.width() > size + (count_x - 1) * step
    top_y = origin_y + max(chip.height() - size, 0)
    right_x = origin_x + max(chip.width() - size, 0)
    if top_row:
        grids.append((origin_x, top_y, max(2, count_x), 1))
    if right_column:
        grids.append((right_x, origin_y, 1, max(2, count_y)))
    if (top_row and chip.width() > size) or (right_column and chip.height() > size):
        grids.append((right_x, top_y, 1, 2))
    found = set()
    for x0, y0, columns, rows in grids:
        for i in range(columns):
            for j in range(rows):
                box = db.Box(x0 - border + i * step, y0 - border + j * step,
                             x0 - border + i * step + size, y0 - border + j * step + size)
                if chip.contains(box.p1) and chip.contains(box.p2):
                    found.add((box.left, box.bottom, box.right, box.top))
    return [db.Box(*box) for box in sorted(found)]


def material(layout, top, layer):
    region = db.Region()
    for number, datatype in LAYERS[layer]["add"]:
        index = layout.find_layer(number, datatype)
        if index is not None:
            region += db.Region(top.begin_shapes_rec(index))
    for number, datatype in LAYERS[layer]["less"]:
        index = layout.find_layer(number, datatype)
        if index is not None:
            region -= db.Region(top.begin_shapes_rec(index))
    region.merge()
    return region


def limits_text(minimum, maximum):
    if minimum is not None and maximum is not None:
        return f"{minimum * 100:g} to {maximum * 100:g}"
    return f"at least {minimum * 100:g}" if minimum is not None else f"at most {maximum * 100:g}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True, help="the layout that the density run read")
    parser.add_argument("--log", required=True, help="the density deck's log")
    parser.add_argument("--report", required=True, help="the density deck's marker database")
    parser.add_argument("--rules", nargs="+", required=True,
                        help="the kit's rule values, default first, as the deck merges them")
    parser.add_argument("--expect-fail", nargs="*", default=[],
                        help="TopMetal2 minimum rules that must fail at 0%%")
    arguments = parser.parse_args()

    faults = []
    try:
        rules, total, densities = read_log(arguments.log)
        markers, descriptions, values = read_report(arguments.report)
        values_by_key = read_rules(arguments.rules)
        layout = db.Layout()
        try:
            layout.read(arguments.gds)
        except RuntimeError as error:
            raise ReportError(f"cannot read {arguments.gds}: {error}")
        top = layout.top_cell()
        chip = chip_box(layout, top)
        chip_area = chip.area() * layout.dbu ** 2
        if abs(chip_area - total) > 0.01:
            raise ReportError(f"the chip area here is {chip_area:.2f} um2, the density run's {total:.2f} um2")
        unknown = sorted(set(markers) - set(rules))
        if unknown:
            raise ReportError(f"markers of rules that the log does not name: {', '.join(unknown)}")
        by_layer = {}
        for rule in rules:
            by_layer.setdefault(rule_layer(rule), []).append(rule)
    except (ReportError, KeyError, ValueError) as error:
        print(f"DENSITY FAIL: {error}")
        return 1

    print(f"density run {arguments.log}: {len(rules)} rules over {chip.width() * layout.dbu:g} x "
          f"{chip.height() * layout.dbu:g} um, {plural(sum(markers.values()), 'marker')}")
    print(f"{'layer':<10} {'global':>7}  {'limits (%)':<12} {'window (um)':<11} {'windows':>7} {'lowest':>7} "
          f"{'highest':>7}  {'limits (%)':<10}  rules")
    for layer in list(LAYERS) + sorted(set(by_layer) - set(LAYERS)):
        if layer not in densities:
            faults.append(f"the density run's log gives no global density of {layer}")
            continue
        global_density, global_limits = densities[layer]
        minimum = re.search(r"Min = ([\d.]+)%", global_limits)
        maximum = re.search(r"Max = ([\d.]+)%", global_limits)
        limits = limits_text(float(minimum.group(1)) / 100 if minimum else None,
                             float(maximum.group(1)) / 100 if maximum else None)
        window_columns = f"{'-':<11} {'-':>7} {'-':>7} {'-':>7}  {'-':<10}"
        if layer in LAYERS:
            region = material(layout, top, layer)
            measured = region.area(chip) * layout.dbu ** 2 / chip_area * 100
            if abs(measured - global_density) > 0.006:
                faults.append(f"{layer}: {measured:.3f}% measured here against {global_density:.2f}% "
                              "in the density run, so the windows below are not the kit's")
            if layer == "TopMetal2" and (region.area() or global_density):
                faults.append(f"TopMetal2 stands at {global_density:.2f}% ({region.area() * layout.dbu ** 2:.2f} um2), "
                              "not 0%")
            if layer in WINDOWS:
                low_key, high_key, size_key = WINDOWS[layer]
                size = float(values_by_key[size_key])
                grid = windows(chip, int(round(size / layout.dbu)), int(round(size / 2 / layout.dbu)))
                if not grid:
                    faults.append(f"{layer}: no {size:g} um window fits in the chip")
                    continue
                ratios = [region.area(box) / box.area() * 100 for box in grid]
                window_columns = (f"{f'{size:g} x {size:g}':<11} {len(grid):>7} {min(ratios):>6.2f}% {max(ratios):>6.2f}%  "
                                  f"{limits_text(float(values_by_key[low_key]), float(values_by_key[high_key])):<10}")
        verdicts = []
        for rule in by_layer.get(layer, []):
            count = markers.get(rule, 0)
            if rule in arguments.expect_fail:
                text = " ".join(values.get(rule, []))
                if count and "Min." in (descriptions.get(rule) or "") and "TopMetal2" in descriptions[rule] \
                        and re.search(r"ratio_percent\s*:\s*0\.000\b", text):
                    verdicts.append(f"{rule} FAIL at 0%, as expected")
                else:
                    verdicts.append(f"{rule} not the expected failure at 0%")
                    faults.append(f"{rule} was expected to fail as a TopMetal2 minimum at 0% "
                                  f"({plural(count, 'marker')}, '{descriptions.get(rule)}')")
            elif count:
                verdicts.append(f"{rule} FAIL ({count})")
                faults.append(f"{rule} fails: {descriptions.get(rule)} ({plural(count, 'marker')})")
            else:
                verdicts.append(f"{rule} PASS")
        print(f"{layer:<10} {global_density:>6.2f}%  {limits:<12} {window_columns}  {', '.join(verdicts)}")

    missing = sorted(set(arguments.expect_fail) - set(rules))
    faults += [f"{rule} was expected to fail but the density run did not run it" for rule in missing]
    for fault in faults:
        print(f"FAIL  {fault}")
    passed = sum(1 for rule in rules if not markers.get(rule))
    if faults:
        print(f"DENSITY FAIL: {plural(len(faults), 'fault')}, {passed} of {len(rules)} rules pass")
        return 1
    print(f"DENSITY PASS: {passed} of {len(rules)} rules pass, and {', '.join(arguments.expect_fail)} fails "
          "at 0% because TopMetal2 belongs to the top level")
    return 0


if __name__ == "__main__":
    sys.exit(main())

# Derates and guard band of a Liberty model of the block
#
# write_timing_model derates the setup and hold arcs, the minimum period and the minimum
# pulse width, but writes the clock-to-output arcs and the clock tree paths as if no derate
# were set. Each of those sums cell and wire delays that the SDC derates alike, so we scale
# the early table by the early derate and the late table by the late one, which gives the
# derated delay at every slew and load. Slews take no derate and stay as written.
#
# The model is written from the flow's extraction, which puts some input paths up to 39 ps
# ahead of the sign-off's own. Setup and hold arcs therefore get a guard band, so that no
# arc is optimistic against the sign-off.

import re
import sys
from pathlib import Path


class ModelError(Exception):
    pass


# Early and late derates, which must be the same for cells and wires
def sdc_derates(path):
    found = {}
    for line in Path(path).read_text().splitlines():
        words = line.split("#")[0].split()
        if not words or words[0] != "set_timing_derate":
            continue
        options = {word for word in words[1:] if word.startswith("-")}
        values = [word for word in words[1:] if not word.startswith("-")]
        if len(options) != 2 or len(values) != 1 or not options & {"-early", "-late"} \
                or not options & {"-cell_delay", "-net_delay"}:
            raise ModelError(f"{path}: no rule for '{line.strip()}'")
        side = "early" if "-early" in options else "late"
        kind = "cell" if "-cell_delay" in options else "net"
        found[(side, kind)] = float(values[0])
    derates = {}
    for side in ("early", "late"):
        cell, net = found.get((side, "cell")), found.get((side, "net"))
        if cell is None or net is None:
            raise ModelError(f"{path} sets no {side} derate of cells and wires")
        if cell != net:
            raise ModelError(f"{path}: {side} derates of cells ({cell}) and wires ({net}) differ, "
                             "so no one factor scales a path")
        derates[side] = cell
    return derates


def number_text(value):
    text = f"{value:.5f}".rstrip("0").rstrip(".")
    return "0" if text in ("", "-0") else text


def scaled_values(line, factor):
    return re.sub(r'"([^"]*)"', lambda found: '"' + ",".join(
        number_text(float(value) * factor) for value in found.group(1).split(",")) + '"', line)


# The derate that each kind of timing group takes, by whether it is the early group
SCALED = {"rising_edge": ("late", "early"), "falling_edge": ("late", "early"),
          "max_clock_tree_path": ("late", None), "min_clock_tree_path": ("early", None)}
GUARDED = {"setup_rising", "setup_falling", "hold_rising", "hold_falling"}
DERATED = {"min_pulse_width", "minimum_period"}


def added_values(line, margin):
    return re.sub(r'"([^"]*)"', lambda found: '"' + ",".join(
        number_text(float(value) + margin) for value in found.group(1).split(",")) + '"', line)


def guarded_group(lines, margin):
    output, table = [], False
    for line in lines:
        if re.match(r"\s*(rise|fall)_constraint\(", line):
            table = True
        elif table and re.match(r"\s*\}", line):
            table = False
        output.append(added_values(line, margin) if table else line)
    return output


def derated_group(lines, pin, derates, margin, counts):
    text = "".join(lines)
    kind = re.search(r"^\s*timing_type : (\w+);", text, re.M)
    if not kind:
        raise ModelError(f"pin {pin}: a timing group without timing_type")
    kind = kind.group(1)
    if kind in GUARDED:
        counts.setdefault((pin, "", "guarded"), []).append(kind)
        return guarded_group(lines, margin)
    if kind in DERATED:
        return lines
    if kind not in SCALED:
        raise ModelError(f"pin {pin}: no rule for timing_type {kind}")
    early = "sdf_cond :" in text
    side = SCALED[kind][early]
    if side is None:
        raise ModelError(f"pin {pin}: {kind} with an sdf_cond")
    related = re.search(r'related_pin : "([^"]+)"', text)
    key = (pin, related.group(1) if related else "", kind.split("_")[0])
    counts.setdefault(key, []).append(side)
    output, table = [], False
    for line in lines:
        if re.match(r"\s*cell_(rise|fall)\(", line):
            table = True
        elif table and re.match(r"\s*\}", line):
            table = False
        output.append(scaled_values(line, derates[side]) if table else line)
    return output


def main():
    if len(sys.argv) != 5:
        print("usage: model_derates.py SDC RAW_LIBERTY OUTPUT GUARD_BAND_NS")
        return 1
    sdc, raw, result, margin = sys.argv[1:]
    try:
        margin = float(margin)
        derates = sdc_derates(sdc)
        lines = Path(raw).read_text().splitlines(keepends=True)
        output, group, depth, pin, counts = [], None, 0, "", {}
        for line in lines:
            # The tool's own comments give way to ours
            if re.fullmatch(r"\s*/\*.*\*/\s*", line):
                continue
            named = re.match(r'\s*pin\("([^"]+)"\)', line)
            if named:
                pin = named.group(1)
            if group is None and re.match(r"\s*timing\(\) \{", line):
                group, depth = [], 0
            if group is None:
                output.append(line)
                if re.match(r"library \(", line):
                    output.append(f"  /* Every arc carries the block's derates, {derates['early']} early and "
                                  f"{derates['late']} late, and setup and hold a guard band of {margin:.3f} ns. "
                                  "Early clock-to-output times are in the groups with an sdf_cond. */\n")
                continue
            group.append(line)
            depth += line.count("{") - line.count("}")
            if depth == 0:
                output += derated_group(group, pin, derates, margin, counts)
                group = None
        if group is not None:
            raise ModelError(f"{raw} ends inside a timing group of pin {pin}")
        for (pin, related, kind), sides in sorted(counts.items()):
            if kind in ("rising", "falling") and sorted(sides) != ["early", "late"]:
                raise ModelError(f"pin {pin}: clock-to-output from {related} has groups {sides}, "
                                 "not one early and one late")
        guarded = sum(len(kinds) for (_, _, kind), kinds in counts.items() if kind == "guarded")
        arcs = sum(1 for _, _, kind in counts if kind in ("rising", "falling"))
        if not guarded or not arcs:
            raise ModelError(f"{raw} has {guarded} setup and hold arcs and {arcs} clock-to-output arcs")
        Path(result).write_text("".join(output))
    except (ModelError, OSError, ValueError) as error:
        print(f"model derates: {error}")
        return 1
    paths = sum(1 for _, _, kind in counts if kind in ("max", "min"))
    print(f"{result}: {arcs} clock-to-output arcs and {paths} clock tree paths derated by "
          f"{derates['early']} early and {derates['late']} late, {guarded} setup and hold arcs "
          f"{margin:.3f} ns longer")
    return 0


if __name__ == "__main__":
    sys.exit(main())

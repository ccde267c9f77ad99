#!/usr/bin/env python3
# A grade's abstract LEF and pin file against those of the block that it replaces

import argparse
import difflib
import sys
from collections import Counter
from pathlib import Path

# Shapes are compared on a 0.1 nm grid, finer than any database unit of the kit
GRID = 10000

OUTLINE_WORDS = ("FOREIGN", "CLASS", "SIZE", "ORIGIN", "SITE", "SYMMETRY")
PIN_WORDS = ("DIRECTION", "USE", "SHAPE", "MUSTJOIN", "TAPERRULE", "NETEXPR",
             "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY")
HEADER_WORDS = ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE")
BLOCK_WORDS = ("MACRO", "PIN", "PORT", "OBS", "END", "UNITS")

# The antenna figures follow the routing inside the block, which differs between grades.
IGNORED_PREFIX = "ANTENNA"


class CheckError(Exception):
    pass


def statements(path):
    """Word lists of the LEF's statements with their line numbers. A block's opening and END
    stand on lines of their own, every other statement ends with a semicolon."""
    found, pending, start = [], [], 0
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split("#")[0].replace(";", " ; ").split()
        if not words:
            continue
        if not pending and words[0] in BLOCK_WORDS and ";" not in words:
            found.append((number, words))
            continue
        if not pending:
            start = number
        pending += words
        while ";" in pending:
            end = pending.index(";")
            if end:
                found.append((start, pending[:end]))
            pending = pending[end + 1:]
            start = number
    if pending:
        raise CheckError(f"{path}:{start}: '{' '.join(pending)}' has no closing semicolon")
    return found


def number(word, path, line):
    try:
        return round(float(word) * GRID)
    except ValueError:
        raise CheckError(f"{path}:{line}: '{word}' is no number")


def shape(words, path, line):
    """A RECT, POLYGON or VIA as a tuple of its kind, mask and coordinates on the grid"""
    kind, rest = words[0], words[1:]
    mask = ""
    if rest[:1] == ["MASK"]:
        mask, rest = rest[1], rest[2:]
    if kind == "RECT" and len(rest) == 4:
        return (kind, mask, *(number(word, path, line) for word in rest))
    if kind == "POLYGON" and len(rest) >= 6 and len(rest) % 2 == 0:
        return (kind, mask, *(number(word, path, line) for word in rest))
    if kind == "VIA" and len(rest) == 3:
        return (kind, mask, number(rest[0], path, line), number(rest[1], path, line), rest[2])
    raise CheckError(f"{path}:{line}: cannot read '{' '.join(words)}'")


def shape_text(layer, item):
    kind, mask, *values = item
    words = [f"{value / GRID:g}" if isinstance(value, int) else value for value in values]
    return " ".join([layer, kind] + (["MASK", mask] if mask else []) + words)


def value_text(words):
    """A statement's value with its numbers on the grid, so that 1.0 and 1 read the same"""
    out = []
    for word in words:
        try:
            out.append(f"{round(float(word) * GRID) / GRID:g}")
        except ValueError:
            out.append(word)
    return " ".join(out)


def read_lef(path):
    """Units and macros: outline statements, pins (properties and ports) and obstructions"""
    lef = {"units": None, "macros": {}}
    stack = []
    macro = pin = port = None
    layer = None
    for line, words in statements(path):
        keyword = words[0]
        where = stack[-1] if stack else "top"
        if keyword == "END":
            if not stack:
                if words[1:] == ["LIBRARY"]:
                    continue
                raise CheckError(f"{path}:{line}: '{' '.join(words)}' closes nothing")
            expected = {"units": ["UNITS"], "macro": [macro[0]] if macro else None,
                        "pin": [pin[0]] if pin else None, "port": [], "obs": []}[where]
            if words[1:] != expected:
                raise CheckError(f"{path}:{line}: '{' '.join(words)}' where the {where} block ends")
            stack.pop()
            layer = None
            continue
        if where == "top":
            if keyword == "UNITS":
                stack.append("units")
            elif keyword == "MACRO" and len(words) == 2:
                macro = (words[1], {"outline": {}, "pins": {}, "obs": []})
                if words[1] in lef["macros"]:
                    raise CheckError(f"{path}:{line}: a second macro {words[1]}")
                lef["macros"][words[1]] = macro[1]
                stack.append("macro")
            elif keyword not in HEADER_WORDS:
                raise CheckError(f"{path}:{line}: cannot read '{' '.join(words)}'")
        elif where == "units":
            if words[:2] == ["DATABASE", "MICRONS"] and len(words) == 3:
                lef["units"] = int(words[2])
        elif where == "macro":
            if keyword in OUTLINE_WORDS:
                macro[1]["outline"][keyword] = value_text(words[1:])
            elif keyword == "PIN" and len(words) == 2:
                if words[1] in macro[1]["pins"]:
                    raise CheckError(f"{path}:{line}: a second pin {words[1]}")
                pin = (words[1], {"properties": {}, "ports": []})
                macro[1]["pins"][words[1]] = pin[1]
                stack.append("pin")
            elif keyword == "OBS" and len(words) == 1:
                stack.append("obs")
            else:
                raise CheckError(f"{path}:{line}: cannot read '{' '.join(words)}' in macro {macro[0]}")
        elif where == "pin":
            if keyword in PIN_WORDS:
                pin[1]["properties"][keyword] = " ".join(words[1:])
            elif keyword == "PORT" and len(words) == 1:
                port = {"class": "", "shapes": []}
                pin[1]["ports"].append(port)
                stack.append("port")
            elif not keyword.startswith(IGNORED_PREFIX):
                raise CheckError(f"{path}:{line}: cannot read '{' '.join(words)}' in pin {pin[0]}")
        elif keyword == "CLASS" and where == "port":
            port["class"] = " ".join(words[1:])
        elif keyword == "LAYER" and len(words) >= 2:
            layer = " ".join(words[1:])
        elif keyword in ("RECT", "POLYGON", "VIA"):
            if layer is None and keyword != "VIA":
                raise CheckError(f"{path}:{line}: a shape before any LAYER")
            item = (layer or "", shape(words, path, line))
            (port["shapes"] if where == "port" else macro[1]["obs"]).append(item)
        else:
            raise CheckError(f"{path}:{line}: cannot read '{' '.join(words)}' in {where}")
    if stack:
        raise CheckError(f"{path}: the {stack[-1]} block is never closed")
    if lef["units"] is None:
        raise CheckError(f"{path} gives no UNITS DATABASE MICRONS")
    if len(lef["macros"]) != 1:
        raise CheckError(f"{path} holds {len(lef['macros'])} macros, not one")
    name, body = next(iter(lef["macros"].items()))
    uses = {entry["properties"].get("USE") for entry in body["pins"].values()}
    if "SIZE" not in body["outline"] or "CLASS" not in body["outline"] or not {"POWER", "GROUND"} <= uses:
        raise CheckError(f"{path}: {name} lacks a SIZE, a CLASS, or a POWER or GROUND pin")
    return lef


def compare_shapes(title, reference, candidate):
    """One line for each shape that is missing or extra, or moved where one replaces one"""
    missing = Counter(reference) - Counter(candidate)
    extra = Counter(candidate) - Counter(reference)
    missing = sorted(missing.elements())
    extra = sorted(extra.elements())
    if len(missing) == 1 and len(extra) == 1:
        return [f"{title}: {shape_text(*extra[0])} where the reference has {shape_text(*missing[0])}"]
    return ([f"{title}: {shape_text(*item)} is missing" for item in missing]
            + [f"{title}: {shape_text(*item)} is extra" for item in extra])


def port_key(port):
    return (port["class"], tuple(sorted(port["shapes"])))


def compare_lef(reference, candidate):
    faults = []
    if reference["units"] != candidate["units"]:
        faults.append(f"units: DATABASE MICRONS {candidate['units']} where the reference has {reference['units']}")
    name, ours = next(iter(reference["macros"].items()))
    their_name, theirs = next(iter(candidate["macros"].items()))
    if name != their_name:
        faults.append(f"macro: {their_name} where the reference has {name}")

    for word in OUTLINE_WORDS:
        old, new = ours["outline"].get(word), theirs["outline"].get(word)
        if old != new:
            faults.append(f"outline {word}: {new or 'absent'} where the reference has {old or 'absent'}")

    for pin in sorted(set(ours["pins"]) | set(theirs["pins"])):
        if pin not in theirs["pins"]:
            faults.append(f"pin {pin}: missing")
            continue
        if pin not in ours["pins"]:
            faults.append(f"pin {pin}: not in the reference")
            continue
        old, new = ours["pins"][pin], theirs["pins"][pin]
        for word in PIN_WORDS:
            if old["properties"].get(word) != new["properties"].get(word):
                faults.append(f"pin {pin} {word}: {new['properties'].get(word, 'absent')} where the reference "
                              f"has {old['properties'].get(word, 'absent')}")
        old_ports = Counter(port_key(port) for port in old["ports"])
        new_ports = Counter(port_key(port) for port in new["ports"])
        missing = sorted((old_ports - new_ports).elements())
        extra = sorted((new_ports - old_ports).elements())
        if len(missing) == len(extra):
            for index, (was, now) in enumerate(zip(missing, extra)):
                title = f"pin {pin}" if len(old["ports"]) == 1 else f"pin {pin} port {index + 1}"
                if was[0] != now[0]:
                    faults.append(f"{title} CLASS: {now[0] or 'none'} where the reference has {was[0] or 'none'}")
                faults += compare_shapes(title, was[1], now[1])
        else:
            faults.append(f"pin {pin}: {len(new['ports'])} ports where the reference has {len(old['ports'])}")
            faults += compare_shapes(f"pin {pin}", [item for key in missing for item in key[1]],
                                     [item for key in extra for item in key[1]])

    faults += compare_shapes("obstruction", ours["obs"], theirs["obs"])
    return faults


def pin_file_lines(path):
    """The pin file's lines, less the generated first one"""
    lines = [line.rstrip() for line in Path(path).read_text().splitlines()]
    if not lines or not lines[0].startswith("# Generated"):
        raise CheckError(f"{path} does not start with the generated line")
    if not any(line.split("#")[0].split() for line in lines[1:]):
        raise CheckError(f"{path} places no pins")
    return lines[1:]


def compare_pin_files(reference, candidate):
    faults = []
    matcher = difflib.SequenceMatcher(a=reference, b=candidate, autojunk=False)
    for action, old_start, old_end, new_start, new_end in matcher.get_opcodes():
        if action == "equal":
            continue
        old, new = reference[old_start:old_end], candidate[new_start:new_end]
        for offset in range(max(len(old), len(new))):
            # Line numbers count the generated line too
            line = new_start + offset + 2 if offset < len(new) else old_start + offset + 2
            if offset < len(old) and offset < len(new):
                faults.append(f"pin file line {line}: '{new[offset]}' where the reference has '{old[offset]}'")
            elif offset < len(old):
                faults.append(f"pin file: the reference's line {line} '{old[offset]}' is missing")
            else:
                faults.append(f"pin file line {line}: '{new[offset]}' is extra")
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference-lef", required=True, help="the abstract of the block being replaced")
    parser.add_argument("--lef", required=True, help="the abstract of the replacement")
    parser.add_argument("--reference-pins", required=True, help="the pin file of the block being replaced")
    parser.add_argument("--pins", required=True, help="the pin file of the replacement")
    arguments = parser.parse_args()

    try:
        reference, candidate = read_lef(arguments.reference_lef), read_lef(arguments.lef)
        faults = compare_lef(reference, candidate)
        faults += compare_pin_files(pin_file_lines(arguments.reference_pins), pin_file_lines(arguments.pins))
    except (CheckError, OSError, ValueError, UnicodeDecodeError) as error:
        print(f"DROP-IN FAIL: {error}")
        return 1

    body = next(iter(reference["macros"].values()))
    supplies = {pin: sum(len(port["shapes"]) for port in entry["ports"]) for pin, entry in body["pins"].items()
                if entry["properties"].get("USE") in ("POWER", "GROUND")}
    signals = len(body["pins"]) - len(supplies)
    layers = sorted({layer for layer, _ in body["obs"]})
    print(f"{arguments.lef} against {arguments.reference_lef}: outline {body['outline'].get('CLASS')} "
          f"{body['outline'].get('SIZE')}, {signals} signal pins, supply "
          + ", ".join(f"{pin} ({count} shapes)" for pin, count in sorted(supplies.items()))
          + f", obstructions on {len(layers)} layers")
    print(f"{arguments.pins} against {arguments.reference_pins}")
    for fault in faults:
        print(f"FAIL  {fault}")
    if faults:
        print(f"DROP-IN FAIL: {len(faults)} difference{'' if len(faults) == 1 else 's'}")
        return 1
    print("DROP-IN PASS: the same outline, pins, supply pins, obstructions and pin file")
    return 0


if __name__ == "__main__":
    sys.exit(main())

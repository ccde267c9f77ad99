#!/usr/bin/env python3
"""The APB side of vaa_top as a module of its own, for the reset sweep"""

import argparse
import re
import sys
from pathlib import Path

INSTANCES = ["u_core_reset", "u_apb_reset", "u_core_ready_sync", "u_apb", "u_cdc"]

INPUTS = ["clk_core", "rst_core_n", "pclk", "presetn", "test_mode", "scan_en",
          "paddr", "psel", "penable", "pwrite", "pwdata",
          "reply", "reply_rdata", "reply_error"]
OUTPUTS = ["prdata", "pready", "pslverr",
           "access", "access_addr", "access_write", "access_wdata", "rst_n"]

DECLARATION = re.compile(
    r"^\s*(?:(input|output)\s+)?logic\s*((?:\[[^\]]*\]\s*)*)(\w+)\s*[,;]?\s*(?://.*)?$")
INSTANCE_START = re.compile(r"^\s*(\w+)\s*(?:#\s*\(|(u_\w+)\s*\()")
CONNECTION = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
IDENTIFIER = re.compile(r"[A-Za-z_]\w*")


class WrapperError(Exception):
    pass


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def module_body(text, name):
    match = re.search(rf"\bmodule\s+{name}\b(.*?)\bendmodule\b", text, flags=re.S)
    if not match:
        raise WrapperError(f"no module {name}")
    return match.group(1)


def declarations(body):
    """Width of every port and logic declaration, by name"""
    widths = {}
    for line in body.splitlines():
        match = DECLARATION.match(line)
        if match:
            widths[match.group(3)] = match.group(2).strip()
    return widths


def instances(body):
    """Text of each instance, from its module name to its closing ");", by instance name"""
    found = {}
    lines = body.splitlines(keepends=True)
    index = 0
    while index < len(lines):
        match = INSTANCE_START.match(lines[index])
        if not match or match.group(1) in ("module", "assign", "logic", "input", "output"):
            index += 1
            continue
        start = index
        text = ""
        while index < len(lines):
            text += lines[index]
            index += 1
            if text.count("(") > 0 and text.count("(") == text.count(")") and ";" in text:
                break
        name = re.search(r"\)\s*(u_\w+)\s*\(|^\s*\w+\s+(u_\w+)\s*\(", text, flags=re.M)
        if not name:
            raise WrapperError(f"no instance name in the text from line {start + 1}")
        instance = name.group(1) or name.group(2)
        if instance in found:
            raise WrapperError(f"{instance} is instantiated twice")
        found[instance] = text
    return found


def connected_signals(text):
    """Names read or driven by the instance's connections"""
    names = set()
    for _, expression in CONNECTION.findall(text):
        expression = re.sub(r"\d+'[bBdDhHoO][0-9a-fA-F_xXzZ]+", "", expression)
        names.update(IDENTIFIER.findall(expression))
    return names


def port_line(direction, width, name):
    return f"  {direction:6} logic {width + ' ' if width else ''}{name}"


def build(source):
    # The instances are copied as written, so that the wrapper holds whatever form of the
    # core-ready synchronizer the given RTL has.
    raw = source.read_text()
    body = module_body(strip_comments(raw), "vaa_top")
    widths = declarations(body)
    found = instances(module_body(raw, "vaa_top"))

    missing = [name for name in INSTANCES if name not in found]
    if missing:
        raise WrapperError(f"{source} has no instance {', '.join(missing)}")

    ports = INPUTS + OUTPUTS
    for name in ports:
        if name not in widths:
            raise WrapperError(f"{source} declares no {name}")

    used = set()
    for name in INSTANCES:
        used |= connected_signals(strip_comments(found[name]))
    unknown = sorted(name for name in used if name not in widths)
    if unknown:
        raise WrapperError(f"the instances connect undeclared names: {', '.join(unknown)}")
    internal = sorted(name for name in used if name not in ports)

    lines = [f"// APB side of vaa_top, made from {source.name} by make_wrapper.py",
             "module vaa_apb_side ("]
    port_lines = [port_line("input", widths[name], name) for name in INPUTS]
    port_lines += [port_line("output", widths[name], name) for name in OUTPUTS]
    lines.append(",\n".join(port_lines))
    lines.append(");")
    lines.append("")
    for name in internal:
        width = widths[name]
        lines.append(f"  logic {width + ' ' if width else ''}{name};")
    lines.append("")
    for name in INSTANCES:
        lines.append(found[name].rstrip("\n"))
        lines.append("")
    lines.append("endmodule")
    return "\n".join(lines) + "\n", internal


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("vaa_top", type=Path, help="vaa_top.sv of the RTL to take")
    parser.add_argument("output", type=Path, help="wrapper to write")
    args = parser.parse_args()
    try:
        text, internal = build(args.vaa_top)
    except (OSError, WrapperError) as error:
        print(f"make_wrapper: {error}", file=sys.stderr)
        return 1
    args.output.write_text(text)
    print(f"make_wrapper: {', '.join(INSTANCES)} from {args.vaa_top}, "
          f"internal nets {', '.join(internal)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

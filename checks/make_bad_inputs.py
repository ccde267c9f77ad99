#!/usr/bin/env python3
# Copies of a netlist, of the RTL, of a density report, of the layout settings or of a
# routed layout with one planted fault, for the checks' self-test

import re
import shutil
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import design

SRAM_CLOCK_PIN = "A_CLK"


def swap_scan_inputs(netlist, output):
    """Two flops' scan inputs swapped"""
    text = design.read_text(netlist)
    found = [match for match in re.finditer(r"\.SCD\(([^()]*)\)", text)]
    first = found[0] if found else None
    second = next((match for match in found[1:] if match.group(1) != first.group(1)), None)
    if second is None:
        raise design.CheckError(f"{netlist} has no two scan inputs on different nets")
    text = (text[:first.start(1)] + second.group(1) + text[first.end(1):second.start(1)]
            + first.group(1) + text[second.end(1):])
    Path(output).write_text(text)
    print(f"swapped the scan inputs {first.group(1).strip()} and {second.group(1).strip()}")


def reset_from_port(netlist, output, liberty, lefs):
    """The flop on an SRAM's first address pin cleared straight from rst_core_n"""
    cells = design.read_liberty([liberty])
    cells.update(design.macro_cells(design.read_lef(lefs)[1]))
    gates = design.read_verilog(netlist, cells)
    macro = next(instance for instance in sorted(gates.masters) if gates.cell(instance).memory)
    driver, _ = gates.source(gates.pins[macro]["A_ADDR"][0])
    if driver is None or driver[0] in ("port", "const") or not gates.cell(driver[0]).sequential:
        raise design.CheckError(f"the first address pin of {macro} is not driven by a flop")
    flop = driver[0]
    text = design.read_text(netlist)
    statement = re.search(r"(?:\\" + re.escape(flop) + r"\s|\b" + re.escape(flop) + r"\b)\s*\([^;]*;", text)
    reset = re.search(r"\.RESET_B\(([^()]*)\)", statement.group(0)) if statement else None
    if reset is None:
        raise design.CheckError(f"cannot find the reset pin of {flop}")
    start = statement.start() + reset.start(1)
    Path(output).write_text(text[:start] + "rst_core_n" + text[start + len(reset.group(1)):])
    print(f"{flop}, which drives {macro}/A_ADDR, is now reset from rst_core_n")


def stall_from_port(netlist, output):
    """The output stage's stall register bypassed, so its loads see the raw refusal"""
    text = design.read_text(netlist)
    flop = re.escape("u_pipe.u_out_stage.stall")
    statement = re.search(r"\b\w+\s+\\" + flop + r"\S*\s*\([^;]*;", text)
    if statement is None:
        raise design.CheckError(f"{netlist} has no stall register in the output stage")
    data = re.search(r"\.D\(([^()]*)\)", statement.group(0))
    state = re.search(r"\.Q\(([^()]*)\)", statement.group(0))
    if data is None or state is None:
        raise design.CheckError("cannot find the stall register's D and Q")
    raw, registered = data.group(1).strip(), state.group(1).strip()
    if raw.startswith("\\"):
        raw += " "
    body = text[:statement.start()] + text[statement.end():]
    pattern = re.compile(r"(\.\w+\()\s*" + re.escape(registered) + r"\s*(\))")
    body, count = pattern.subn(lambda match: match.group(1) + raw + match.group(2), body)
    if count == 0:
        raise design.CheckError(f"the stall register's output {registered} has no load")
    Path(output).write_text(body)
    print(f"removed the stall register, {count} loads of {registered} now take {raw}")


def count_without_reset(rtl, output):
    """The output stage's beat count left without its reset"""
    shutil.rmtree(output, ignore_errors=True)
    shutil.copytree(rtl, output)
    stage = Path(output) / "vaa_out_stage.sv"
    text = design.read_text(stage)
    if text.count("count_lag <= '0;") != 1:
        raise design.CheckError(f"{stage} no longer resets count_lag in one place")
    stage.write_text(text.replace("count_lag <= '0;", "count_lag <= count_lag;"))
    print(f"{stage}: count_lag keeps its value through reset")


def density_marker(report, output, rule):
    """One window marker of the rule added to the density run's marker database"""
    try:
        tree = ElementTree.parse(report)
    except (OSError, ElementTree.ParseError) as error:
        raise design.CheckError(f"cannot read {report}: {error}")
    root = tree.getroot()
    categories, items, cell = root.find("categories"), root.find("items"), root.findtext("top-cell")
    if categories is None or items is None or not cell:
        raise design.CheckError(f"{report} has no categories, items or top cell")
    if rule not in [category.findtext("name") for category in categories]:
        category = ElementTree.SubElement(categories, "category")
        ElementTree.SubElement(category, "name").text = rule
        ElementTree.SubElement(category, "description").text = f"{rule}: planted window marker"
        ElementTree.SubElement(category, "categories")
    item = ElementTree.SubElement(items, "item")
    ElementTree.SubElement(item, "category").text = f"'{rule}'"
    ElementTree.SubElement(item, "cell").text = cell
    values = ElementTree.SubElement(item, "values")
    ElementTree.SubElement(values, "value").text = "polygon: (0,0;0,800;800,800;800,0)"
    tree.write(output, encoding="utf-8", xml_declaration=True)
    print(f"{output}: one {rule} marker added")


def early_macro(settings, output, macros):
    """Layout settings that give the macros 1 ns more designed early clock than built"""
    text = design.read_text(settings)
    found = re.search(r"^set macro_clock_offsets \{([^}]*)\}", text, re.M)
    if found is None:
        raise design.CheckError(f"{settings} sets no macro_clock_offsets")
    words = found.group(1).split()
    offsets = dict(zip(words[::2], (float(word) for word in words[1::2])))
    offsets[macros] = offsets.get(macros, 0.0) + 1.0
    listed = " ".join(f"{name} {offset:g}" for name, offset in offsets.items())
    Path(output).write_text(text[:found.start()] + f"set macro_clock_offsets {{{listed}}}" + text[found.end():])
    print(f"{output}: {macros} now has a designed early clock of {offsets[macros]:g} ns")


def def_section(text, section):
    """Start and end of the body of a DEF section"""
    header = re.search(rf"^{section} (\d+) ;\n", text, re.M)
    end = text.find(f"\nEND {section}\n", header.end() - 1) if header else -1
    if end < 0:
        raise design.CheckError(f"the layout has no {section} section")
    return header, end + 1


def net_statements(text):
    """The layout's text around its NETS section, and the section split into statements"""
    header, end = def_section(text, "NETS")
    return text[:header.end()], text[header.end():end].split(";"), text[end:]


def connection(instance, pin):
    return re.compile(r"\(\s*" + re.escape(instance) + r"\s+" + re.escape(pin) + r"\s*\)\s*")


def take_pin(statements, instance, pin):
    """Takes one pin off its net and gives the net's index"""
    pattern = connection(instance, pin)
    found = [index for index, statement in enumerate(statements) if pattern.search(statement)]
    if len(found) != 1:
        raise design.CheckError(f"{instance} {pin} is on {len(found)} nets")
    statements[found[0]] = pattern.sub("", statements[found[0]], count=1)
    return found[0]


def untie_input(layout, output, instance, pin):
    """One spare input taken off its tie net"""
    head, statements, tail = net_statements(design.read_text(layout))
    net = statements[take_pin(statements, instance, pin)].split()[1]
    Path(output).write_text(head + ";".join(statements) + tail)
    print(f"{output}: {instance} {pin} taken off {net}")


def clock_from_sram_branch(layout, output, flop):
    """One spare flop clocked from the net on an SRAM's clock pin, that of an early branch
    buffer where the grade has one"""
    text = design.read_text(layout)
    header, end = def_section(text, "COMPONENTS")
    srams = set(re.findall(r"^\s*- (\S+) RM_IHPSG13_", text[header.end():end], re.M))
    head, statements, tail = net_statements(text)
    candidates = []
    for index, statement in enumerate(statements):
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
        clocked = [instance for instance, pin in pins if instance in srams and pin == SRAM_CLOCK_PIN]
        if clocked:
            early = any(instance.startswith("macro_clock_") for instance, _ in pins)
            sram = clocked[0].replace("\\", "")
            candidates.append((not early, sram != "u_staging.u_sram.u_macro", index, sram))
    if not candidates:
        raise design.CheckError(f"no net of {layout} reaches an SRAM's {SRAM_CLOCK_PIN}")
    *_, index, sram = min(candidates)
    take_pin(statements, flop, "CLK")
    name = re.match(r"\s*- \S+", statements[index])
    statements[index] = statements[index][:name.end()] + f" ( {flop} CLK )" + statements[index][name.end():]
    Path(output).write_text(head + ";".join(statements) + tail)
    print(f"{output}: {flop} CLK moved to {statements[index].split()[1]}, which clocks {sram}")


def remove_cell(layout, output, instance):
    """One cell taken out of the components and off every net"""
    text = design.read_text(layout)
    header, end = def_section(text, "COMPONENTS")
    body, count = re.subn(r"^\s*- " + re.escape(instance) + r" [^;]*;\n", "", text[header.end():end], flags=re.M)
    if count != 1:
        raise design.CheckError(f"{layout} places {instance} {count} times")
    components = int(header.group(1)) - 1
    text = text[:header.start()] + f"COMPONENTS {components} ;\n" + body + text[end:]
    header, end = def_section(text, "NETS")
    nets = re.sub(r"\(\s*" + re.escape(instance) + r"\s+\S+\s*\)\s*", "", text[header.end():end])
    Path(output).write_text(text[:header.end()] + nets + text[end:])
    print(f"{output}: {instance} removed, {components} components")


if __name__ == "__main__":
    try:
        if sys.argv[1] == "scan":
            swap_scan_inputs(*sys.argv[2:4])
        elif sys.argv[1] == "reset":
            reset_from_port(sys.argv[2], sys.argv[3], sys.argv[4], sys.argv[5:])
        elif sys.argv[1] == "ready":
            stall_from_port(*sys.argv[2:4])
        elif sys.argv[1] == "rtl":
            count_without_reset(*sys.argv[2:4])
        elif sys.argv[1] == "density":
            density_marker(*sys.argv[2:5])
        elif sys.argv[1] == "offset":
            early_macro(*sys.argv[2:5])
        elif sys.argv[1] == "untie":
            untie_input(*sys.argv[2:6])
        elif sys.argv[1] == "sram-clock":
            clock_from_sram_branch(*sys.argv[2:5])
        elif sys.argv[1] == "remove":
            remove_cell(*sys.argv[2:5])
        else:
            raise design.CheckError(f"no fault named {sys.argv[1]}")
    except (design.CheckError, IndexError, TypeError, StopIteration) as error:
        print(f"bad inputs: {error}")
        print("usage: make_bad_inputs.py scan NETLIST OUT | reset NETLIST OUT LIBERTY LEF... | ready NETLIST OUT | "
              "rtl RTL_DIR OUT_DIR | density REPORT OUT RULE | offset SETTINGS OUT MACROS | "
              "untie DEF OUT CELL PIN | sram-clock DEF OUT FLOP | remove DEF OUT CELL")
        sys.exit(1)

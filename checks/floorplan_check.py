#!/usr/bin/env python3
# Holds the placed layout and the flow's settings to the floorplan and scan targets

import argparse
import re
import sys

import design

# Placement may reach 60%. The outline was sized for 54% at RTL freeze and never grows, and
# the clock tree, the hold cells on the SRAM inputs and timing repair still add cells after
# placement, with Metal5 the only layer across the SRAMs. Beyond 60% the outline is reviewed.
# The spare cells of a spare-cell ECO stand on fill and decap sites of the routed block and
# add no placement or routing demand of their own, so they are shown apart from that bound.
UTILIZATION_LIMIT = 60.0

SOUTH_PREFIXES = ("cw_", "det_", "snap_")
WEST_PORTS = re.compile(r"(clk_core|pclk|rst_core_n|presetn|scan_en|test_mode|scan_(in|out)\[\d+\]"
                        r"|psel|penable|pwrite|pready|pslverr|(paddr|pwdata|prdata)\[\d+\])$")
RESET_PORTS = ("rst_core_n", "presetn")
MATRIX_LIFT = (110.0, 130.0)
BALANCE = 0.10
TOLERANCE = 0.005
# Macros back to back keep a gap narrower than a row, so that the kit's Metal2 and
# n-well spacing holds across the seam (doc/floorplan.rst)
SEAM_GAP = 2.0

# DEF orientations that keep or flip the LEF's y axis
KEEPS_Y = {"N": True, "FN": True, "FS": False, "S": False}


class Items:
    def __init__(self):
        self.failed = []
        self.count = 0

    def report(self, name, faults, detail):
        self.count += 1
        if faults:
            self.failed.append(name)
            print(f"FAIL  {name:<20} {faults[0]}")
            for fault in faults[1:6]:
                print(f"      {'':<20} {fault}")
            if len(faults) > 6:
                print(f"      {'':<20} and {len(faults) - 6} more")
        else:
            print(f"pass  {name:<20} {detail}")


def setting(text, name):
    match = re.search(rf"^\s*set {name} (\{{[^}}]*\}}|\S+)", text, re.M)
    if match is None:
        raise design.CheckError(f"the flow sets no {name}")
    return [float(value) for value in match.group(1).strip("{}").split()]


def rtl_ports(path):
    header = design.read_text(path).split(");", 1)[0]
    ports = []
    for _, high, low, name in re.findall(
            r"\b(input|output)\s+logic\s*(?:\[(\d+):(\d+)\])?\s*(\w+)", header):
        bits = [name] if not high else [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)]
        ports.append((name, bits))
    if not ports:
        raise design.CheckError(f"no ports in {path}")
    return ports


def read_pins(path):
    runs = []
    for line in design.read_text(path).splitlines():
        words = line.split("#")[0].split()
        if not words:
            continue
        side, layer, position, pitch, *ports = words
        bits = []
        for port in ports:
            bus = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", port)
            if bus:
                first, last = int(bus.group(2)), int(bus.group(3))
                step = 1 if last >= first else -1
                bits += [f"{bus.group(1)}[{bit}]" for bit in range(first, last + step, step)]
            else:
                bits.append(port)
        runs.append((side, layer, float(position), float(pitch), bits))
    return runs


def pin_edge(master, orient):
    """The edge of a macro that its signal pins lie on, in the layout"""
    height = master["size"][1]
    low = min(rect[1] for pin in master["pins"].values() if pin["use"] == "SIGNAL" for rect in pin["rects"])
    high = max(rect[3] for pin in master["pins"].values() if pin["use"] == "SIGNAL" for rect in pin["rects"])
    if high <= 1.0:
        bottom = True
    elif low >= height - 1.0:
        bottom = False
    else:
        return None
    if orient not in KEEPS_Y:
        return None
    return "south" if bottom == KEEPS_Y[orient] else "north"


def first_stage(gates, flop):
    """A flop whose only functional load is the D pin of a flop of its own clock, and whose D
    comes through logic from another clock's flop or from a reset port"""
    domain = gates.clock_port(flop)
    loads = [(instance, pin) for instance, pin in gates.sinks(gates.net(flop, gates.cell(flop).scan_out or "Q"))
             if not (instance == "port" and pin.startswith("scan_out"))
             and not (instance != "port" and pin == gates.cell(instance).scan_in)]
    if len(loads) != 1 or loads[0][0] == "port" or loads[0][1] != "D" \
            or gates.clock_port(loads[0][0]) != domain:
        return False
    stack, seen = [gates.net(flop, "D")], set()
    while stack and len(seen) < 1000:
        net = stack.pop()
        if net is None or net in seen or net.startswith("const"):
            continue
        seen.add(net)
        instance, pin = gates.drivers.get(net, (None, None))
        if instance == "port":
            if pin in RESET_PORTS:
                return True
        elif instance is not None:
            cell = gates.cell(instance)
            if cell.sequential and not cell.clock_gate:
                if gates.clock_port(instance) != domain:
                    return True
            elif not cell.memory:
                stack += [gates.net(instance, input_pin) for input_pin in cell.inputs]
    return False


def overlaps(box, other):
    return (box[0] < other[2] - TOLERANCE and other[0] < box[2] - TOLERANCE
            and box[1] < other[3] - TOLERANCE and other[1] < box[3] - TOLERANCE)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--pins", required=True, help="the pin file")
    parser.add_argument("--rtl", required=True, help="the top module, for its port list")
    parser.add_argument("--settings", nargs="+", required=True, help="the flow's Tcl scripts")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    arguments = parser.parse_args()

    _, masters = design.read_lef(arguments.lef)
    cells = design.read_liberty(arguments.liberty)
    cells.update(design.macro_cells(masters))
    layout = design.read_def(arguments.layout)
    settings = "\n".join(design.read_text(path) for path in arguments.settings)
    items = Items()

    for name, component in layout["components"].items():
        if component["master"] not in masters:
            raise design.CheckError(f"{name} is a {component['master']}, which no LEF describes")
        if component["status"] is None:
            raise design.CheckError(f"{name} is not placed")

    def box(name):
        component = layout["components"][name]
        width, height = masters[component["master"]]["size"]
        if component["orient"] in ("W", "E", "FW", "FE"):
            width, height = height, width
        return (component["x"], component["y"], component["x"] + width, component["y"] + height)

    macros = sorted(name for name, component in layout["components"].items()
                    if masters[component["master"]]["class"] == "BLOCK")
    standard = [name for name, component in layout["components"].items()
                if masters[component["master"]]["class"].startswith("CORE")]
    filler = {name for name in standard
              if masters[layout["components"][name]["master"]]["class"] == "CORE SPACER"}

    # Core outline
    if not layout["rows"]:
        raise design.CheckError(f"{arguments.layout} has no rows")
    top_row = max(layout["rows"], key=lambda row: row[1])
    core = (min(row[0] for row in layout["rows"]), min(row[1] for row in layout["rows"]),
            max(row[2] for row in layout["rows"]), top_row[1] + masters[top_row[3]]["size"][1])
    flow_core = setting(settings, "core")
    items.report("core outline",
                 [] if all(abs(a - b) < TOLERANCE for a, b in zip(core, flow_core))
                 else [f"rows span {core}, the flow sets {tuple(flow_core)}"],
                 f"{core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, as the flow sets it")

    # Utilization
    def area(names):
        return sum((box(name)[2] - box(name)[0]) * (box(name)[3] - box(name)[1]) for name in names)

    # Fill and decap cells are left out, as in the figure that sign-off gives.
    spares = [name for name in standard if name not in filler and name.startswith("spare_")]
    spare_area = area(spares)
    cell_area = area(name for name in standard if name not in filler) - spare_area
    macro_area = area(macros)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = 100.0 * (cell_area + macro_area) / core_area
    with_spares = (f", {100.0 * (cell_area + spare_area + macro_area) / core_area:.1f}% with "
                   f"{len(spares):,} spare cells of {spare_area:,.0f} um2" if spares else "")
    items.report("utilization",
                 [f"{utilization:.1f}% is above {UTILIZATION_LIMIT:.0f}%: cells {cell_area:,.0f} + "
                  f"macros {macro_area:,.0f} um2 over core {core_area:,.0f} um2{with_spares}"]
                 if utilization > UTILIZATION_LIMIT else [],
                 f"{utilization:.1f}% (cells {cell_area:,.0f} + macros {macro_area:,.0f} um2 over "
                 f"core {core_area:,.0f} um2), limit {UTILIZATION_LIMIT:.0f}%{with_spares}")

    # Macros: one column hangs from the west edge, the other from the east edge
    kinds = {}
    for macro in macros:
        kinds.setdefault(layout["components"][macro]["master"], []).append(macro)
    banks = max(kinds.values(), key=len) if kinds else []
    small = [macro for macro in macros if macro not in banks]
    staging = [macro for macro in small if "staging" in macro]
    matrix = [macro for macro in small if "coef" in macro]
    if (len(banks), len(staging), len(matrix), len(small)) != (4, 1, 2, 3):
        raise design.CheckError(f"expected 4 banks, 1 staging and 2 matrix SRAMs, found {macros}")
    edge = {macro: pin_edge(masters[layout["components"][macro]["master"]],
                            layout["components"][macro]["orient"]) for macro in macros}
    column = {macro: "west" if abs(box(macro)[0] - core[0]) < TOLERANCE else
              "east" if abs(box(macro)[2] - core[2]) < TOLERANCE else None for macro in macros}

    faults = [f"{macro} is turned {layout['components'][macro]['orient']}" for macro in macros
              if layout["components"][macro]["orient"] not in ("N", "FS")]
    faults += [f"{macro} touches neither side of the core" for macro in macros if column[macro] is None]
    channels = []
    for side in ("west", "east"):
        pair = sorted((bank for bank in banks if column[bank] == side), key=lambda bank: -box(bank)[1])
        if len(pair) != 2:
            faults.append(f"the {side} column holds {len(pair)} banks")
            continue
        upper, lower = pair
        gap = box(upper)[1] - box(lower)[3]
        if edge[upper] != "south" or edge[lower] != "north" or gap <= 0:
            faults.append(f"{upper} (pins {edge[upper]}) and {lower} (pins {edge[lower]}) do not face "
                          f"a channel between them")
        if abs(box(upper)[3] - core[3]) > TOLERANCE:
            faults.append(f"{upper} does not hang from the north edge")
        channels.append(f"{side} channel {gap:.2f} um")
        under = staging[0] if side == "west" else matrix[0]
        seam = box(lower)[1] - box(under)[3]
        if column[under] != side or not 0 <= seam <= SEAM_GAP + TOLERANCE:
            faults.append(f"{under} does not sit back to back under {lower} "
                          f"(gap {seam:.2f} um, 0 to {SEAM_GAP} um)")
        if edge[under] != "south":
            faults.append(f"{under} has its pins {edge[under]}, not south")
    lift = box(matrix[1])[1] - core[1]
    if column[matrix[1]] != "east" or edge[matrix[1]] != "north":
        faults.append(f"{matrix[1]} is not in the east column with its pins north")
    if not MATRIX_LIFT[0] <= lift <= MATRIX_LIFT[1]:
        faults.append(f"{matrix[1]} is {lift:.2f} um off the south edge, not {MATRIX_LIFT[0]:.0f} "
                      f"to {MATRIX_LIFT[1]:.0f}")
    items.report("macros", faults, f"banks face their channels ({', '.join(channels)}), staging and "
                 f"matrix 0 face south, matrix 1 faces north {lift:.2f} um off the south edge")

    # Keep-outs: a strip on each macro's pin side and on any side that faces the spine
    pin_keepout = setting(settings, "pin_keepout")[0]
    side_keepout = setting(settings, "side_keepout")[0]
    strips = []
    for macro in macros:
        left, bottom, right, top = box(macro)
        if edge[macro] == "south":
            strips.append((macro, "pin side", (left, bottom - pin_keepout, right, bottom)))
        elif edge[macro] == "north":
            strips.append((macro, "pin side", (left, top, right, top + pin_keepout)))
        if left > core[0] + 1:
            strips.append((macro, "spine side", (left - side_keepout, bottom, left, top)))
        if right < core[2] - 1:
            strips.append((macro, "spine side", (right, bottom, right + side_keepout, top)))
    faults = [f"{cell} lies in the {kind} strip of {macro}" for macro, kind, strip in strips
              for cell in standard if overlaps(box(cell), strip)]
    items.report("keep-outs", faults, f"no cell in {len(strips)} strips ({pin_keepout} um on the pin "
                 f"side, {side_keepout} um on the spine side) of {len(macros)} SRAMs")

    # Ports and the pin file
    ports = rtl_ports(arguments.rtl)
    port_bits = [bit for _, bits in ports for bit in bits]
    signal_pins = {name: entries for name, entries in layout["pins"].items()
                   if entries[0]["use"] not in ("POWER", "GROUND")}
    faults = [f"port {bit} has no pin" for bit in port_bits if bit not in signal_pins]
    faults += [f"pin {name} is no port of the top module" for name in signal_pins if name not in port_bits]
    faults += [f"port {name} has {sum(entry['placements'] for entry in entries)} placed pins"
               for name, entries in signal_pins.items() if sum(entry["placements"] for entry in entries) != 1]
    items.report("ports placed", faults, f"{len(port_bits)} ports, each placed exactly once")

    runs = read_pins(arguments.pins)
    listed = [bit for run in runs for bit in run[4]]
    faults = [f"the pin file names {bit} {listed.count(bit)} times" for bit in sorted(set(listed))
              if listed.count(bit) > 1]
    faults += [f"the pin file lacks {bit}" for bit in port_bits if bit not in listed]
    faults += [f"the pin file names {bit}, which is no port" for bit in sorted(set(listed) - set(port_bits))]
    faults += [f"the pin file puts pins on the {run[0]} edge" for run in runs if run[0] not in ("south", "west")]
    south_file = [bit for run in runs if run[0] == "south" for bit in run[4]]
    south_rtl = [bit for name, bits in ports if name.startswith(SOUTH_PREFIXES) for bit in bits]
    if south_file != south_rtl:
        at = next(index for index, (a, b) in enumerate(zip(south_file + [None], south_rtl + [None])) if a != b)
        faults.append(f"the south pins leave the port list's order at {south_file[at:at + 2]}, "
                      f"where the port list has {south_rtl[at:at + 2]}")
    items.report("pin file", faults, f"{len(listed)} pins, the south edge in the port list's order "
                 "with bit 0 first")

    die = layout["die"]
    placed = {}
    for name, entries in signal_pins.items():
        entry = entries[0]
        if "box" not in entry or "x" not in entry:
            continue
        left, bottom = entry["x"] + entry["box"][0], entry["y"] + entry["box"][1]
        right, top = entry["x"] + entry["box"][2], entry["y"] + entry["box"][3]
        side = ("south" if bottom <= die[1] + TOLERANCE else "north" if top >= die[3] - TOLERANCE else
                "west" if left <= die[0] + TOLERANCE else "east" if right >= die[2] - TOLERANCE else "inside")
        placed[name] = (side, entry["layers"][-1], entry["x"], entry["y"])
    faults = [f"pin {name} lies on the {side} edge" for name, (side, *_) in placed.items()
              if side not in ("south", "west")]
    items.report("north and east", faults, "no pin on the north or east edge, none inside the die")

    for side, layer, along in (("south", "Metal2", 2), ("west", "Metal3", 3)):
        expected = [(bit, position + index * pitch) for run_side, run_layer, position, pitch, bits in runs
                    if run_side == side for index, bit in enumerate(bits)]
        found = sorted((name for name, entry in placed.items() if entry[0] == side),
                       key=lambda name: placed[name][along])
        faults = []
        if found != [bit for bit, _ in expected]:
            at = next(index for index, (a, b) in enumerate(zip(found + [None], [bit for bit, _ in expected]
                                                                 + [None])) if a != b)
            faults.append(f"the layout's order leaves the pin file's at position {at}: "
                          f"{found[at:at + 2]} where the pin file has {[b for b, _ in expected[at:at + 2]]}")
        faults += [f"{bit} is at {placed[bit][along]:.2f} um, the pin file says {position:.2f}"
                   for bit, position in expected if bit in placed and placed[bit][0] == side
                   and abs(placed[bit][along] - position) > TOLERANCE]
        faults += [f"{name} is on {placed[name][1]}, not {layer}" for name in found if placed[name][1] != layer]
        if side == "south":
            faults += [f"{name} does not belong on the south edge" for name in found
                       if not name.startswith(SOUTH_PREFIXES)]
        else:
            faults += [f"{name} does not belong on the west edge" for name in found if not WEST_PORTS.match(name)]
        items.report(f"{side} edge", faults, f"{len(found)} pins on {layer} in the pin file's order and "
                     f"positions, {'west to east' if side == 'south' else 'south to north'}")

    # Scan chains
    gates = design.def_design(layout, cells)
    chains, faults = design.scan_chains(gates)
    if len(chains) != 8:
        faults.append(f"{len(chains)} chains, not 8")
    items.report("scan chains", faults, f"{len(chains)} chains from scan_in to scan_out of "
                 f"{', '.join(str(len(chain)) for chain in chains)} flops")

    faults = []
    for index, chain in enumerate(chains):
        wanted = "pclk" if index == 0 else "clk_core"
        faults += [f"chain {index} holds {flop}, clocked by {gates.clock_port(flop)}" for flop in chain
                   if gates.clock_port(flop) != wanted]
    items.report("scan domains", faults, "chain 0 holds only pclk flops, chains 1 to 7 only clk_core flops")

    # Chain 0 is the whole pclk domain, a small fraction of the flops, so only the
    # clk_core chains are balanced against each other.
    lengths = [len(chain) for chain in chains[1:]] or [0]
    spread = (max(lengths) - min(lengths)) / max(min(lengths), 1)
    items.report("scan balance",
                 [f"chains 1 to 7 hold {min(lengths)} to {max(lengths)} flops, {100 * spread:.1f}% apart"]
                 if spread > BALANCE or not min(lengths) else [],
                 f"chains 1 to 7 hold {min(lengths)} to {max(lengths)} flops, {100 * spread:.1f}% apart, "
                 f"limit {100 * BALANCE:.0f}%")

    faults = []
    for index, chain in enumerate(chains):
        if chain and first_stage(gates, chain[-1]):
            faults.append(f"chain {index} ends on {chain[-1]}, the first stage of a synchronizer")
    stages = [flop for flop in gates.flops() if first_stage(gates, flop)]
    items.report("scan chain ends", faults,
                 f"no chain ends on any of the {len(stages)} synchronizer first stages")

    # Spare flops of a spare-cell ECO stay out of the chains, whose lengths the ECO keeps, and
    # a fix that uses one stitches it in by metal. The spare check holds them off the chains.
    flops = set(gates.flops())
    spares = {flop for flop in flops if flop.startswith("spare_")}
    flops -= spares
    on_chains = [flop for chain in chains for flop in chain]
    faults = [f"{flop} ({gates.masters[flop]}) is on no chain" for flop in sorted(flops - set(on_chains))]
    faults += [f"{flop} is on {on_chains.count(flop)} chains" for flop in sorted(set(on_chains))
               if on_chains.count(flop) > 1]
    faults += [f"spare flop {flop} is on a chain" for flop in sorted(spares & set(on_chains))]
    items.report("scan coverage", faults, f"all {len(flops)} flops are on a chain"
                 + (f", and none of the {len(spares)} spare flops" if spares else ""))

    # Routing layers
    faults = []
    found = re.findall(r"set_routing_layers\s+(.*)", settings)
    if not found:
        faults.append("the flow never calls set_routing_layers")
    for line in found:
        signal = re.search(r"-signal\s+(\S+)", line)
        clock = re.search(r"-clock\s+(\S+)", line)
        if signal is None or signal.group(1) != "Metal2-Metal5":
            faults.append(f"the flow routes signals on {signal.group(1) if signal else 'its default layers'}")
        if clock is not None and clock.group(1) != "Metal2-Metal5":
            faults.append(f"the flow routes clocks on {clock.group(1)}")
    for option, layer in re.findall(r"-(top|bottom)_routing_layer\s+(\S+)", settings):
        if layer not in ("Metal2", "Metal3", "Metal4", "Metal5"):
            faults.append(f"the flow sets the {option} routing layer to {layer}")
    signal_layers = {f"Metal{level}" for level in range(1, 6)}
    faults += [f"net {net} is routed on {sorted(used - signal_layers)}"
               for net, (_, used) in layout["nets"].items() if used - signal_layers]
    faults += [f"pin {name} is on TopMetal2" for name, entries in layout["pins"].items()
               if any("TopMetal2" in entry["layers"] for entry in entries)]
    faults += [f"supply {net} has a wire on TopMetal2" for net, layer, _, _ in layout["special"]
               if layer == "TopMetal2"]
    faults += [f"supply {net} has a {via} via into TopMetal2 or of unknown layers" for net, via, _ in layout["wires"]
               if layout["vias"].get(via, ("unknown",))[0] in ("TopVia2", "unknown")]
    items.report("routing layers", faults, f"signals on Metal2 to Metal5 in {len(found)} flow settings "
                 "and in the layout, nothing on TopMetal2")

    if items.failed:
        print(f"floorplan check FAILED: {len(items.failed)} of {items.count} items ({', '.join(items.failed)})")
        return 1
    print(f"floorplan check passed: {items.count} items ({arguments.layout})")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except design.CheckError as error:
        print(f"floorplan check FAILED: {error}")
        sys.exit(1)

#!/usr/bin/env python3
# Holds the spare-cell clusters of a routed layout to their plan

import argparse
import re
import sys
from collections import Counter

import design

# Spare set of one cluster: kind, cell and count
KINDS = {
    "flop": ("sg13g2_sdfrbpq_1", 2),
    "inv": ("sg13g2_inv_2", 4),
    "nand2": ("sg13g2_nand2_1", 4),
    "nor2": ("sg13g2_nor2_1", 4),
    "aoi21": ("sg13g2_a21oi_1", 2),
    "oai21": ("sg13g2_o21ai_1", 2),
    "mux2": ("sg13g2_mux2_1", 2),
    "xor2": ("sg13g2_xor2_1", 2),
    "buf": ("sg13g2_buf_4", 2),
    "delay": ("sg13g2_dlygate4sd3_1", 2),
    "diode": ("sg13g2_antennanp", 1),
    "tielo": ("sg13g2_tielo", 7),
    "tiehi": ("sg13g2_tiehi", 1),
    "clock": ("sg13g2_buf_4", 2),
}
CLUSTERS = [f"c{index:02d}" for index in range(1, 54)]
TIES = ("tielo", "tiehi")

SPAN = 40.0
REACH = 240.0
TIE_FANOUT = 8
TREE_FANOUT = 8
PORT = "clk_core"
APB_PORT = "pclk"
APB_PREFIX = "u_apb."

SPARE = re.compile(r"spare_(c\d+)_([a-z0-9]+)_(\d+)$")
NOT_LOGIC = ("sg13g2_fill_", "sg13g2_decap_")
SRAM = "RM_IHPSG13_"
TREE_CELLS = ("sg13g2_buf_", "sg13g2_slgcp_")
EARLY_BRANCH = "macro_clock_"
ROTATED = ("E", "W", "FE", "FW")

# Findings listed per rule, enough for one per cluster, with the rest counted
SHOWN = 60


class Rules:
    def __init__(self):
        self.lines = []
        self.failed = []
        self.findings = 0

    def report(self, name, faults):
        if not faults:
            self.lines.append(f"PASS  {name}")
            return
        self.failed.append(name)
        self.findings += len(faults)
        self.lines += [f"FAIL  {name}: {fault}" for fault in faults[:SHOWN]]
        if len(faults) > SHOWN:
            self.lines.append(f"      {name}: and {len(faults) - SHOWN} more")


class Layout:
    """Components, nets and pin directions of a DEF, with the LEF's masters"""

    def __init__(self, path, masters):
        text = design.read_text(path)
        try:
            parsed = design.parse_def(path, text.replace("\\", ""))
        except (IndexError, ValueError, KeyError) as error:
            raise design.CheckError(f"cannot read the layout {path} ({type(error).__name__} {error})")

        # A short section means a cut or garbled file, never a layout to judge
        for section, key in (("COMPONENTS", "components"), ("NETS", "nets")):
            header = re.search(rf"^{section} (\d+) ;", text, re.M)
            if header is None:
                raise design.CheckError(f"{path} has no {section} section")
            if int(header.group(1)) != len(parsed[key]):
                raise design.CheckError(f"{path} announces {header.group(1)} {section} and holds "
                                        f"{len(parsed[key])}")

        self.masters = masters
        self.components = parsed["components"]
        self.ports = {name: entries[0]["direction"] for name, entries in parsed["pins"].items()}
        self.connections = {net: connections for net, (connections, _) in parsed["nets"].items()}
        for name, component in self.components.items():
            if component["master"] not in masters and not component["master"].startswith(SRAM):
                raise design.CheckError(f"{name} is a {component['master']}, which no LEF describes")

        self.pins = {}
        for net, connections in self.connections.items():
            for instance, pin in connections:
                if instance == "PIN":
                    continue
                if instance not in self.components:
                    raise design.CheckError(f"net {net} names {instance}, which is no component")
                if pin in self.pins.setdefault(instance, {}):
                    raise design.CheckError(f"{instance} {pin} is on {self.pins[instance][pin]} and {net}")
                self.pins[instance][pin] = net

    def master(self, instance):
        return self.components[instance]["master"]

    def net(self, instance, pin):
        return self.pins.get(instance, {}).get(pin)

    def signal_pins(self, instance, direction):
        pins = self.masters.get(self.master(instance), {}).get("pins", {})
        return [pin for pin, entry in pins.items()
                if entry["use"] == "SIGNAL" and entry.get("direction") == direction]

    def drives(self, instance, pin):
        if instance == "PIN":
            return self.ports.get(pin) == "input"
        return pin in self.signal_pins(instance, "output")

    def drivers(self, net):
        return [(instance, pin) for instance, pin in self.connections.get(net, []) if self.drives(instance, pin)]

    def sinks(self, net):
        return [(instance, pin) for instance, pin in self.connections.get(net, [])
                if not self.drives(instance, pin)]

    def is_sram(self, instance):
        return instance != "PIN" and self.master(instance).startswith(SRAM)

    def outline(self, instance):
        component = self.components[instance]
        width, height = self.masters[component["master"]]["size"]
        if component["orient"] in ROTATED:
            width, height = height, width
        return (component["x"], component["y"], component["x"] + width, component["y"] + height)

    def centre(self, instance):
        left, bottom, right, top = self.outline(instance)
        return ((left + right) / 2, (bottom + top) / 2)


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def spare_cells(layout):
    """Spare cells by cluster and kind, and the faults in their names, cells and placement"""
    found, faults = {}, []
    for name in sorted(layout.components):
        if not name.startswith("spare_"):
            continue
        master = layout.master(name)
        match = SPARE.match(name)
        if match is None or match.group(1) not in CLUSTERS or match.group(2) not in KINDS:
            faults.append(f"{name} ({master}) is no cell of the plan")
            continue
        cluster, kind, number = match.group(1), match.group(2), int(match.group(3))
        cell, count = KINDS[kind]
        if not 1 <= number <= count:
            faults.append(f"{name} is beyond the {count} {kind} cells of a cluster")
            continue
        # A cell of the wrong size is still wired and placed as its kind, so the other
        # rules judge it too
        if master != cell:
            faults.append(f"{name} is a {master}, not a {cell}")
        if layout.components[name]["status"] is None:
            faults.append(f"{name} is not placed")
            continue
        found.setdefault(cluster, {}).setdefault(kind, []).append(name)
        lacking = [pin for pin in layout.pins.get(name, {}) if pin not in layout.masters[master]["pins"]]
        faults += [f"{name} connects {pin}, which {master} lacks" for pin in lacking]

    for cluster in CLUSTERS:
        for kind, (_, count) in KINDS.items():
            present = found.get(cluster, {}).get(kind, [])
            if len(present) != count:
                absent = [f"spare_{cluster}_{kind}_{number}" for number in range(1, count + 1)
                          if f"spare_{cluster}_{kind}_{number}" not in present]
                faults.append(f"{cluster} has {len(present)} {kind}, not {count} (no {', '.join(absent)})")
    return found, faults


def cluster_of(instance):
    match = SPARE.match(instance)
    return match.group(1) if match else None


def kind_of(instance):
    match = SPARE.match(instance)
    return match.group(2) if match else None


def spans(layout, clusters):
    """Middle and size of each cluster's bounding box

    The first clock buffer stands beside the driver of the tree net that it joins, so it is
    left out."""
    boxes = {}
    for cluster, kinds in clusters.items():
        outlines = [layout.outline(name) for names in kinds.values() for name in names
                    if not name.endswith("_clock_1")]
        left, bottom = min(box[0] for box in outlines), min(box[1] for box in outlines)
        right, top = max(box[2] for box in outlines), max(box[3] for box in outlines)
        boxes[cluster] = (((left + right) / 2, (bottom + top) / 2), (right - left, top - bottom))
    return boxes


def reach(layout, middles):
    """Each logic cell's distance to its nearest cluster middle"""
    distances = {}
    points = list(middles.values())
    for name, component in layout.components.items():
        master = component["master"]
        if name.startswith("spare_") or master.startswith(NOT_LOGIC) or master.startswith(SRAM):
            continue
        if component["status"] is None:
            raise design.CheckError(f"{name} is not placed")
        centre = layout.centre(name)
        distances[name] = min(distance(centre, point) for point in points)
    return distances


def tie_faults(layout, clusters, used):
    faults, fanouts = [], {}

    # Inputs
    for cluster, kinds in sorted(clusters.items()):
        for kind, names in sorted(kinds.items()):
            if kind in TIES:
                continue
            for name in names:
                if name in used:
                    continue
                for pin in layout.signal_pins(name, "input"):
                    if (kind, pin) in (("flop", "CLK"), ("clock", "A")):
                        continue
                    wanted = "tiehi" if pin == "RESET_B" else "tielo"
                    net = layout.net(name, pin)
                    if net is None:
                        faults.append(f"{name} {pin} is open")
                        continue
                    drivers = layout.drivers(net)
                    driver = drivers[0][0] if len(drivers) == 1 else None
                    if driver is None or cluster_of(driver) != cluster or kind_of(driver) != wanted:
                        source = ", ".join(instance for instance, _ in drivers) or "nothing"
                        faults.append(f"{name} {pin} is on {net}, driven by {source}, not by a {wanted} of {cluster}")

    # Tie nets
    for cluster, kinds in sorted(clusters.items()):
        for name in kinds.get("tielo", []) + kinds.get("tiehi", []):
            for pin in layout.signal_pins(name, "output"):
                net = layout.net(name, pin)
                if net is None:
                    continue
                sinks = layout.sinks(net)
                fanouts[net] = len(sinks)
                if net != f"{name}_out":
                    faults.append(f"{name} drives {net}, not {name}_out")
                if len(layout.drivers(net)) != 1:
                    faults.append(f"tie net {net} has {len(layout.drivers(net))} drivers")
                if len(sinks) > TIE_FANOUT:
                    faults.append(f"tie net {net} has {len(sinks)} sinks, limit {TIE_FANOUT}")
                strangers = [f"{instance} {sink}" for instance, sink in sinks
                             if cluster_of(instance) != cluster and instance not in used]
                if strangers:
                    faults.append(f"tie net {net} reaches {', '.join(strangers)}, outside {cluster}")
    return faults, fanouts


def output_faults(layout, clusters, used):
    faults = []
    for kinds in clusters.values():
        for kind, names in kinds.items():
            if kind in TIES or kind == "clock":
                continue
            for name in names:
                if name in used:
                    continue
                faults += [f"{name} {pin} drives {layout.net(name, pin)}" for pin in layout.signal_pins(name, "output")
                           if layout.net(name, pin) is not None]
    return sorted(faults)


def early_branch(layout, net):
    """What marks a net as an SRAM's branch of the tree, or None"""
    instances = [instance for instance, _ in layout.connections.get(net, []) if instance != "PIN"]
    srams = [instance for instance in instances if layout.is_sram(instance)]
    if srams:
        return f"clocks {', '.join(srams)}"
    early = [instance for instance in instances if instance.startswith(EARLY_BRANCH)]
    return f"joins {', '.join(early)}" if early else None


def trace_up(layout, net):
    """Buffers from a net up to its port, the port, and the faults on the way"""
    buffers, seen = [], set()
    while net not in seen:
        seen.add(net)
        drivers = layout.drivers(net)
        if len(drivers) != 1:
            return buffers, None, [f"{net} has {len(drivers)} drivers"]
        instance, pin = drivers[0]
        if instance == "PIN":
            return buffers, pin, []
        master = layout.master(instance)
        if not master.startswith("sg13g2_buf_") or instance.startswith(EARLY_BRANCH):
            return buffers, None, [f"{net} is driven by {instance} ({master}), not a tree buffer"]
        buffers.append(instance)
        inputs = layout.signal_pins(instance, "input")
        net = layout.net(instance, inputs[0]) if len(inputs) == 1 else None
        if net is None:
            return buffers, None, [f"{instance} has no input net"]
    return buffers, None, [f"the tree loops at {net}"]


def clock_faults(layout, clusters, apb_cluster):
    faults, joins = [], {}
    for cluster in CLUSTERS:
        kinds = clusters.get(cluster, {})
        flops = kinds.get("flop", [])
        names = set(kinds.get("clock", []))
        buffer, second = f"spare_{cluster}_clock_1", f"spare_{cluster}_clock_2"
        if buffer not in names or second not in names:
            faults.append(f"{cluster} lacks a clock buffer")
            continue

        # The first buffer drives the second alone, and the second the cluster's flops
        trunk = layout.net(buffer, "X")
        if trunk is None or layout.net(second, "A") != trunk or layout.sinks(trunk) != [(second, "A")]:
            faults.append(f"{buffer} X does not drive {second} A alone")
        leaf = layout.net(second, "X")
        if leaf is None:
            faults.append(f"{second} X is open")
        for flop in flops:
            net = layout.net(flop, "CLK")
            if net is None:
                faults.append(f"{flop} CLK is open")
            elif net != leaf:
                branch = early_branch(layout, net)
                faults.append(f"{flop} CLK is on {net}, an SRAM branch that {branch}" if branch
                              else f"{flop} CLK is on {net}, not on {second} X")
        if leaf is not None:
            wanted = {(f"spare_{cluster}_flop_{number}", "CLK") for number in range(1, KINDS["flop"][1] + 1)}
            sinks = layout.sinks(leaf)
            if set(sinks) != wanted or len(sinks) != len(wanted):
                listed = ", ".join(f"{instance} {pin}" for instance, pin in sinks) or "nothing"
                faults.append(f"{second} X drives {listed}, not exactly the two flops of {cluster}")

        # Tree net that feeds the buffer
        tree = layout.net(buffer, "A")
        if tree is None:
            faults.append(f"{buffer} A is open")
            continue
        sinks = layout.sinks(tree)
        if len(sinks) > TREE_FANOUT:
            faults.append(f"{buffer} A is on {tree} with {len(sinks)} sinks, limit {TREE_FANOUT}")
        for instance, pin in sinks:
            if instance == "PIN" or layout.is_sram(instance):
                faults.append(f"{buffer} A is on {tree}, which reaches {instance} {pin}")
            elif not layout.master(instance).startswith(TREE_CELLS) or instance.startswith(EARLY_BRANCH):
                faults.append(f"{buffer} A is on {tree}, which reaches {instance} ({layout.master(instance)})")

        buffers, port, trace = trace_up(layout, tree)
        faults += [f"{buffer} A: {fault}" for fault in trace]
        wanted_port = APB_PORT if cluster == apb_cluster else PORT
        if port is not None and port != wanted_port:
            faults.append(f"{buffer} A reaches {port}, not {wanted_port}")
        joins[cluster] = (buffer, tree, len(sinks), len(buffers), port)
    return faults, joins


def chain_faults(layout, clusters):
    faults = []
    for cluster, kinds in sorted(clusters.items()):
        for flop in kinds.get("flop", []):
            if layout.net(flop, "Q") is not None:
                faults.append(f"{flop} Q drives {layout.net(flop, 'Q')}")
            for pin in ("SCD", "SCE"):
                net = layout.net(flop, pin)
                drivers = layout.drivers(net) if net else []
                if len(drivers) != 1 or cluster_of(drivers[0][0]) != cluster or kind_of(drivers[0][0]) != "tielo":
                    faults.append(f"{flop} {pin} is {'on ' + net if net else 'open'}, not tied low in {cluster}")
    return faults


def apb_centre(layout):
    centres = [layout.centre(name) for name, component in layout.components.items()
               if name.startswith(APB_PREFIX) and component["status"] is not None]
    if not centres:
        raise design.CheckError(f"no placed cell is named {APB_PREFIX}*")
    return (sum(x for x, _ in centres) / len(centres), sum(y for _, y in centres) / len(centres)), len(centres)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="the cell LEF, for sizes and pin directions")
    parser.add_argument("--used", nargs="*", default=[],
                        help="cells whose pins a metal fix moved: spares that it took, and cells that it tied")
    arguments = parser.parse_args()
    used = set(arguments.used)

    _, masters = design.read_lef(arguments.lef)
    layout = Layout(arguments.layout, masters)
    rules = Rules()
    summary = [f"layout      {arguments.layout}"]

    # Names and counts
    clusters, faults = spare_cells(layout)
    rules.report("names and counts", faults)
    per_kind = Counter({kind: sum(len(kinds.get(kind, [])) for kinds in clusters.values()) for kind in KINDS})
    summary.append(f"clusters    {len(clusters)} of {len(CLUSTERS)}, {sum(per_kind.values())} cells")
    summary.append("cells       " + ", ".join(f"{kind} {per_kind[kind]}" for kind in KINDS))

    # Span
    boxes = spans(layout, clusters)
    faults = [f"{cluster} spans {width:.2f} x {height:.2f} um, limit {SPAN:.0f} um"
              for cluster, (_, (width, height)) in sorted(boxes.items()) if width > SPAN or height > SPAN]
    rules.report("span", faults)
    if boxes:
        widest = max(boxes, key=lambda cluster: max(boxes[cluster][1]))
        summary.append(f"span        largest {boxes[widest][1][0]:.2f} x {boxes[widest][1][1]:.2f} um in {widest}, "
                       f"limit {SPAN:.0f} um")

    # Reach
    middles = {cluster: middle for cluster, (middle, _) in boxes.items()}
    if not middles:
        raise design.CheckError("the layout holds no spare cluster")
    distances = reach(layout, middles)
    far = sorted((name for name, value in distances.items() if value > REACH), key=lambda name: -distances[name])
    rules.report("reach", [f"{name} is {distances[name]:.2f} um from the nearest cluster middle, limit {REACH:.0f} um"
                           for name in far])
    farthest = max(distances, key=distances.get)
    summary.append(f"reach       {len(distances)} logic cells, farthest {farthest} at {distances[farthest]:.2f} um, "
                   f"limit {REACH:.0f} um")

    # Ties and open outputs
    missing = sorted(name for name in used if name not in layout.components)
    rules.report("used cells", [f"{name} is not in the layout" for name in missing])
    if used:
        summary.append(f"used        {len(used)} cells of a metal fix: {', '.join(sorted(used))}")
    faults, fanouts = tie_faults(layout, clusters, used)
    rules.report("ties", faults)
    rules.report("outputs", output_faults(layout, clusters, used))
    if fanouts:
        largest = max(fanouts, key=fanouts.get)
        summary.append(f"tie nets    {len(fanouts)}, largest fanout {fanouts[largest]} ({largest}), "
                       f"limit {TIE_FANOUT}")

    # Clocks
    centre, count = apb_centre(layout)
    apb_cluster = min(middles, key=lambda cluster: distance(middles[cluster], centre))
    summary.append(f"apb         {count} u_apb cells centred at ({centre[0]:.1f}, {centre[1]:.1f}), nearest "
                   f"{apb_cluster} at {distance(middles[apb_cluster], centre):.1f} um, which takes {APB_PORT}")
    faults, joins = clock_faults(layout, clusters, apb_cluster)
    rules.report("clock", faults)
    for cluster, (buffer, tree, sinks, depth, port) in sorted(joins.items()):
        summary.append(f"clock {cluster}   {buffer} A on {tree} ({sinks} sinks), {depth} buffers up to {port}")

    # Chains
    rules.report("spare flops in no chain", chain_faults(layout, clusters))

    print("\n".join(summary + rules.lines))
    if rules.failed:
        print(f"SPARE CHECK FAIL: {rules.findings} findings in {', '.join(rules.failed)}")
        return 1
    print("SPARE CHECK PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except design.CheckError as error:
        print(f"FAIL  cannot check: {error}")
        print("SPARE CHECK FAIL")
        sys.exit(1)

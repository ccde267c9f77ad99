# Readers for Liberty, LEF, gate netlists and DEF, used by every check in this folder

import re
from pathlib import Path


class CheckError(Exception):
    pass


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")


# Liberty

def liberty_groups(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[^\s{}();:,"]+|[{}();:,]', text)
    position = 0

    def group_body():
        nonlocal position
        attributes, children = {}, []
        while position < len(tokens) and tokens[position] != "}":
            name = tokens[position]
            position += 1
            if tokens[position] == ":":
                value = []
                position += 1
                while tokens[position] != ";":
                    value.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                attributes[name] = " ".join(value)
            elif tokens[position] == "(":
                arguments = []
                position += 1
                while tokens[position] != ")":
                    arguments.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    child_attributes, grandchildren = group_body()
                    position += 1
                    children.append((name, "".join(arguments), child_attributes, grandchildren))
                elif position < len(tokens) and tokens[position] == ";":
                    position += 1
            else:
                raise CheckError(f"Liberty syntax near token {position}: {tokens[position - 1:position + 3]}")
        return attributes, children

    try:
        return group_body()[1]
    except IndexError:
        raise CheckError("Liberty text ends inside a group")


def boolean_function(expression, inputs):
    """Python function of a Liberty expression, with its inputs as 0 or 1 in the given order"""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        if position >= len(tokens):
            raise CheckError(f"Liberty function {expression} ends early")
        position += 1
        return tokens[position - 1]

    def either():
        text = both()
        while peek() in ("+", "|"):
            take()
            text = f"({text} | {both()})"
        return text

    def both():
        text = exclusive()
        while peek() in ("*", "&") or (peek() is not None and peek() not in (")", "+", "|")):
            if peek() in ("*", "&"):
                take()
            text = f"({text} & {exclusive()})"
        return text

    def exclusive():
        text = unary()
        while peek() == "^":
            take()
            text = f"({text} ^ {unary()})"
        return text

    def unary():
        if peek() == "!":
            take()
            return f"(1 - {unary()})"
        token = take()
        if token == "(":
            text = either()
            if take() != ")":
                raise CheckError(f"unbalanced Liberty function {expression}")
        elif token in ("0", "1") or token in inputs:
            text = token
        else:
            raise CheckError(f"Liberty function {expression} names {token}, which is no input")
        while peek() == "'":
            take()
            text = f"(1 - {text})"
        return text

    body = either()
    if position != len(tokens):
        raise CheckError(f"cannot read Liberty function {expression}")
    return eval(f"lambda {', '.join(inputs)}: {body}")


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.sequential = False
        self.clock_gate = False
        self.memory = False
        self.clock = None
        self.asynchronous = []
        self.scan_in = None
        self.scan_enable = None
        self.scan_out = None

    @property
    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]

    @property
    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]

    def follower(self):
        """1 for a buffer, -1 for an inverter, 0 for anything else"""
        if self.sequential or len(self.inputs) != 1 or len(self.outputs) != 1:
            return 0
        function = self.functions.get(self.outputs[0])
        if function is None:
            return 0
        values = (function(0), function(1))
        return {(0, 1): 1, (1, 0): -1}.get(values, 0)


def read_liberty(paths):
    cells = {}
    for path in paths:
        for _, _, _, library_children in liberty_groups(read_text(path)):
            for kind, cell_name, attributes, children in library_children:
                if kind == "cell":
                    cells[cell_name] = liberty_cell(cell_name, attributes, children)
        if not cells:
            raise CheckError(f"no cell in {path}")
    return cells


def liberty_cell(name, attributes, children):
    cell = Cell(name)
    cell.clock_gate = "clock_gating_integrated_cell" in attributes
    expressions = {}
    for kind, argument, pin_attributes, pin_children in children:
        if kind in ("pin", "bus"):
            direction = pin_attributes.get("direction", "").strip('"')
            cell.directions[argument] = direction
            if "function" in pin_attributes:
                expressions[argument] = pin_attributes["function"]
            if pin_attributes.get("clock") == "true" or pin_attributes.get("clock_gate_clock_pin") == "true":
                cell.clock = argument
        elif kind in ("ff", "latch", "statetable"):
            cell.sequential = True
            for key in ("clear", "preset"):
                if key in pin_attributes:
                    cell.asynchronous += re.findall(r"[A-Za-z_][A-Za-z0-9_]*", pin_attributes[key])
            if "clocked_on" in pin_attributes:
                cell.clock = pin_attributes["clocked_on"].strip("'!() ")
        elif kind == "memory":
            cell.memory = True
        elif kind == "test_cell":
            for _, pin, test_attributes, _ in pin_children:
                signal = test_attributes.get("signal_type")
                if signal == "test_scan_in":
                    cell.scan_in = pin
                elif signal == "test_scan_enable":
                    cell.scan_enable = pin
                elif signal == "test_scan_out":
                    cell.scan_out = pin
    for pin, expression in expressions.items():
        if not cell.sequential:
            cell.functions[pin] = boolean_function(expression, cell.inputs)
    return cell


# Gate netlists

class Design:
    """Connectivity of a flat design: ports, instances and the nets on each pin"""

    def __init__(self):
        self.ports = {}
        self.port_nets = {}
        self.masters = {}
        self.pins = {}

    def index(self, cells):
        self.cells = cells
        self.drivers, self.loads = {}, {}
        for port, direction in self.ports.items():
            net = self.port_nets.get(port)
            if net is None:
                continue
            if direction == "input":
                self.drivers[net] = ("port", port)
            else:
                self.loads.setdefault(net, []).append(("port", port))
        for instance, master in self.masters.items():
            cell = cells.get(master)
            if cell is None:
                raise CheckError(f"{instance} is a {master}, which no Liberty or LEF file describes")
            for pin, nets in self.pins[instance].items():
                direction = cell.directions.get(pin)
                if direction is None:
                    raise CheckError(f"{instance} connects pin {pin}, which {master} lacks")
                for net in nets:
                    if net.startswith("const"):
                        continue
                    if direction == "output":
                        if net in self.drivers:
                            raise CheckError(f"net {net} has two drivers")
                        self.drivers[net] = (instance, pin)
                    else:
                        self.loads.setdefault(net, []).append((instance, pin))
        return self

    def cell(self, instance):
        return self.cells[self.masters[instance]]

    def net(self, instance, pin):
        nets = self.pins[instance].get(pin, [])
        return nets[0] if len(nets) == 1 else None

    def source(self, net):
        """Walk back through buffers and inverters: the driving pin and whether the value is inverted"""
        inverted = False
        while net is not None and not net.startswith("const"):
            driver = self.drivers.get(net)
            if driver is None:
                return None, inverted
            instance, pin = driver
            if instance == "port":
                return driver, inverted
            cell = self.cell(instance)
            kind = cell.follower()
            if kind == 0:
                return driver, inverted
            inverted ^= kind < 0
            net = self.net(instance, cell.inputs[0])
        return ("const", net), inverted

    def sinks(self, net):
        """Walk forward through buffers and inverters: every pin that the value reaches"""
        reached, stack, seen = [], [net], set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in self.loads.get(net, []):
                if instance != "port" and self.cell(instance).follower():
                    stack.append(self.net(instance, self.cell(instance).outputs[0]))
                else:
                    reached.append((instance, pin))
        return reached

    def clock_port(self, instance):
        """The port that clocks an instance, through buffers, inverters and clock gates"""
        net = self.net(instance, self.cell(instance).clock)
        for _ in range(100):
            driver, _ = self.source(net)
            if driver is None or driver[0] == "const":
                return None
            if driver[0] == "port":
                return driver[1]
            cell = self.cell(driver[0])
            if not cell.clock_gate:
                return None
            net = self.net(driver[0], cell.clock)
        return None

    def flops(self):
        return [instance for instance in self.masters
                if self.cell(instance).sequential and not self.cell(instance).clock_gate]


def verilog_tokens(text):
    text = re.sub(r"/\*.*?\*/|//[^\n]*", " ", text, flags=re.S)
    return re.findall(r"\\\S+|\d+'[sS]?[bdhoBDHO][0-9a-fA-FxzXZ_]+|[A-Za-z_$][\w$]*|\d+|[^\s\w]", text)


def constant_bits(token):
    size, value = token.lower().split("'")
    base = {"b": 2, "d": 10, "h": 16, "o": 8}[value.lstrip("s")[0]]
    number = int(value.lstrip("s")[1:].replace("_", ""), base)
    return [f"const{(number >> bit) & 1}" for bit in reversed(range(int(size)))]


def read_verilog(path, cells):
    try:
        return parse_verilog(path, verilog_tokens(read_text(path)), cells)
    except (IndexError, ValueError, KeyError) as error:
        raise CheckError(f"cannot read the netlist {path} ({type(error).__name__} {error})")


def parse_verilog(path, tokens, cells):
    design, widths = Design(), {}
    position = 0

    def name(token):
        return token[1:] if token.startswith("\\") else token

    def expression():
        nonlocal position
        token = tokens[position]
        position += 1
        if token == "{":
            nets = []
            while tokens[position] != "}":
                nets += expression()
                if tokens[position] == ",":
                    position += 1
            position += 1
            return nets
        if token == ")":
            position -= 1
            return []
        if "'" in token:
            return constant_bits(token)
        if re.fullmatch(r"\d+", token):
            return constant_bits(f"32'd{token}")
        base = name(token)
        if tokens[position] == "[":
            index = tokens[position + 1]
            if tokens[position + 2] == ":":
                high, low = int(index), int(tokens[position + 3])
                position += 5
                step = 1 if low >= high else -1
                return [f"{base}[{bit}]" for bit in range(high, low + step, step)]
            position += 3
            return [f"{base}[{index}]"]
        if base in widths:
            high, low = widths[base]
            step = 1 if low >= high else -1
            return [f"{base}[{bit}]" for bit in range(high, low + step, step)]
        return [base]

    modules = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "module":
            modules += 1
            position = tokens.index(";", position) + 1
        elif token in ("input", "output", "inout", "wire"):
            position += 1
            bits = None
            if tokens[position] == "[":
                bits = (int(tokens[position + 1]), int(tokens[position + 3]))
                position += 5
            while tokens[position] != ";":
                if tokens[position] != ",":
                    base = name(tokens[position])
                    if bits:
                        widths[base] = bits
                    if token != "wire":
                        step = 1 if bits and bits[1] >= bits[0] else -1
                        for bit in ([base] if bits is None else
                                    [f"{base}[{b}]" for b in range(bits[0], bits[1] + step, step)]):
                            design.ports[bit] = token
                            design.port_nets[bit] = bit
                position += 1
            position += 1
        elif token == "assign":
            target = None
            position += 1
            target = expression()
            position += 1
            source = expression()
            position += 1
            for left, right in zip(target, source):
                instance = f"assign {left}"
                design.masters[instance] = "assign"
                design.pins[instance] = {"X": [left], "A": [right]}
        elif token == "endmodule":
            position += 1
        else:
            master, instance = token, name(tokens[position + 1])
            position += 2
            if tokens[position] != "(":
                raise CheckError(f"{path}: cannot read the statement at {master} {instance}")
            position += 1
            connections = {}
            while tokens[position] != ")":
                if tokens[position] == ".":
                    pin = tokens[position + 1]
                    position += 3
                    connections[pin] = expression()
                    position += 1
                else:
                    position += 1
            position += 2
            design.masters[instance] = master
            design.pins[instance] = connections
    if modules != 1:
        raise CheckError(f"{path} holds {modules} modules; a flat netlist holds one")
    assign = Cell("assign")
    assign.directions = {"A": "input", "X": "output"}
    assign.functions = {"X": lambda A: A}
    return design.index({**cells, "assign": assign})


# LEF

def read_lef(paths):
    """Layers (type, minimum width, DC current limit) and macros and sites (class, size, pins)"""
    layers, macros = {}, {}
    for path in paths:
        layer = macro = pin = None
        for line in read_text(path).splitlines():
            words = line.split("#")[0].replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "END" and len(words) == 2:
                if pin and words[1] == pin[0]:
                    pin = None
                elif macro and words[1] == macro[0]:
                    macro = None
                elif layer and words[1] == layer[0]:
                    layer = None
            elif macro is None and layer is None and words[0] == "LAYER" and len(words) == 2:
                layer = (words[1], layers.setdefault(words[1], {"width": None}))
            elif macro is None and words[0] in ("MACRO", "SITE") and len(words) == 2:
                macro = (words[1], macros.setdefault(words[1], {"pins": {}}))
            elif layer and words[0] == "TYPE":
                layer[1]["type"] = words[1]
            elif layer and words[0] == "WIDTH" and len(words) == 3 and layer[1]["width"] is None:
                layer[1]["width"] = float(words[1])
            elif layer and words[0] == "DCCURRENTDENSITY":
                if words[1:2] != ["AVERAGE"] or len(words) != 4:
                    raise CheckError(f"{path}: {layer[0]} gives its current limit in a form "
                                     "that this check does not read")
                layer[1]["current"] = float(words[2])
            elif macro and pin is None and words[0] == "PIN":
                pin = (words[1], macro[1]["pins"].setdefault(words[1], {"use": "SIGNAL", "rects": []}))
            elif pin and words[0] in ("DIRECTION", "USE"):
                pin[1][words[0].lower()] = words[1].lower() if words[0] == "DIRECTION" else words[1]
            elif pin and words[0] == "RECT":
                pin[1]["rects"].append(tuple(map(float, words[1:5])))
            elif macro and pin is None and words[0] == "CLASS":
                macro[1]["class"] = " ".join(word for word in words[1:] if word != ";")
            elif macro and pin is None and words[0] == "SIZE":
                macro[1]["size"] = (float(words[1]), float(words[3]))
    return layers, macros


def macro_cells(macros):
    """Cells for the LEF's blocks, with their pins' directions by bus name"""
    cells = {}
    for name, macro in macros.items():
        if macro.get("class") != "BLOCK":
            continue
        cell = Cell(name)
        cell.memory = True
        for pin, entry in macro["pins"].items():
            if entry["use"] == "SIGNAL":
                cell.directions[re.sub(r"\[\d+\]$", "", pin)] = entry["direction"]
        cells[name] = cell
    return cells


# DEF

def def_statements(text, section):
    match = re.search(rf"^{section}\b[^;]*;(.*?)^END {section}\b", text, re.S | re.M)
    if match is None:
        return []
    return [statement.split() for statement in match.group(1).split(";") if statement.strip()]


def read_def(path):
    try:
        return parse_def(path, read_text(path).replace("\\", ""))
    except (IndexError, ValueError, KeyError) as error:
        raise CheckError(f"cannot read the layout {path} ({type(error).__name__} {error})")


def parse_def(path, text):
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if units is None or die is None:
        raise CheckError(f"{path} has no units or die area")
    scale = float(units.group(1))
    layout = {"die": tuple(int(value) / scale for value in die.groups()), "rows": [],
              "components": {}, "pins": {}, "nets": {}, "wires": [], "vias": {}, "special": []}

    for row in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = row.groups()
        layout["rows"].append((int(x) / scale, int(y) / scale,
                               (int(x) + int(count_x) * int(step_x)) / scale, site))

    # Generated vias: a cut array centred on the via's point
    for words in def_statements(text, "VIAS"):
        if "CUTSIZE" not in words:
            continue

        def values(key, count, divisor=scale):
            at = words.index(key) + 1 if key in words else None
            return [int(word) / divisor for word in words[at:at + count]] if at else [0] * count

        rows, columns = values("ROWCOL", 2, 1) if "ROWCOL" in words else (1, 1)
        cut_x, cut_y = values("CUTSIZE", 2)
        space_x, space_y = values("CUTSPACING", 2)
        enclosure = values("ENCLOSURE", 4)
        half_x = (columns * cut_x + (columns - 1) * space_x) / 2 + max(enclosure[0], enclosure[2])
        half_y = (rows * cut_y + (rows - 1) * space_y) / 2 + max(enclosure[1], enclosure[3])
        layout["vias"][words[1]] = (words[words.index("LAYERS") + 2], int(rows * columns), half_x, half_y)

    for words in def_statements(text, "COMPONENTS"):
        status = next((word for word in ("PLACED", "FIXED", "COVER") if word in words), None)
        entry = {"master": words[2], "status": status}
        if status:
            at = words.index(status)
            entry["x"], entry["y"], entry["orient"] = int(words[at + 2]) / scale, int(words[at + 3]) / scale, words[at + 5]
        layout["components"][words[1]] = entry

    for words in def_statements(text, "PINS"):
        entry = {"net": words[words.index("NET") + 1] if "NET" in words else None,
                 "direction": words[words.index("DIRECTION") + 1].lower() if "DIRECTION" in words else None,
                 "use": words[words.index("USE") + 1] if "USE" in words else "SIGNAL",
                 "layers": [], "placements": 0}
        for at, word in enumerate(words):
            if word == "LAYER":
                entry["layers"].append(words[at + 1])
                entry["box"] = tuple(int(words[at + offset]) / scale for offset in (3, 4, 7, 8))
            elif word in ("PLACED", "FIXED", "COVER"):
                entry["placements"] += 1
                entry["x"], entry["y"] = int(words[at + 2]) / scale, int(words[at + 3]) / scale
                entry["orient"] = words[at + 5]
        layout["pins"].setdefault(words[1], []).append(entry)

    for words in def_statements(text, "SPECIALNETS"):
        net, layer, width, points = words[1], None, 0.0, []

        def finish():
            if layer and len(points) >= 2:
                layout["special"].append((net, layer, width, list(points)))

        at = 2
        while at < len(words):
            word = words[at]
            if word in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD") and at + 2 < len(words) \
                    and not words[at + 1] == "(":
                finish()
                layer, width, points = words[at + 1], int(words[at + 2]) / scale, []
                at += 3
                continue
            if word == "(" and layer:
                x = points[-1][0] if words[at + 1] == "*" and points else int(words[at + 1]) / scale
                y = points[-1][1] if words[at + 2] == "*" and points else int(words[at + 2]) / scale
                points.append((x, y))
                at = words.index(")", at) + 1
                if at < len(words) and words[at] not in ("(", "NEW", "+"):
                    layout["wires"].append((net, words[at], points[-1]))
                    at += 1
                continue
            at += 1
        finish()

    for words in def_statements(text, "NETS"):
        net, connections, layers = words[1], [], set()
        at = 2
        while at < len(words) and words[at] == "(":
            connections.append((words[at + 1], words[at + 2]))
            at += 4
        for position, word in enumerate(words[at:], at):
            if word in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD"):
                layers.add(words[position + 1])
        layout["nets"][net] = (connections, layers)
    return layout


def def_design(layout, cells):
    """Connectivity of a DEF as a Design, with the macros and cells that Liberty describes"""
    design = Design()
    for name, entries in layout["pins"].items():
        if entries[0]["use"] in ("POWER", "GROUND"):
            continue
        design.ports[name] = entries[0]["direction"]
        design.port_nets[name] = entries[0]["net"]
    for name, component in layout["components"].items():
        if component["master"] in cells:
            design.masters[name] = component["master"]
            design.pins[name] = {}
    for net, (connections, _) in layout["nets"].items():
        for instance, pin in connections:
            if instance == "PIN":
                continue
            if instance not in design.pins:
                raise CheckError(f"{instance} is on net {net}, but no Liberty or LEF file describes "
                                 f"its cell {layout['components'].get(instance, {}).get('master')}")
            base = re.sub(r"\[\d+\]$", "", pin)
            if base != pin and base in cells[design.masters[instance]].directions:
                design.pins[instance].setdefault(base, []).append(net)
            else:
                design.pins[instance][pin] = [net]
    return design.index(cells)


# Scan chains

def scan_chains(design):
    """Each chain from scan_in[i] to scan_out[i] as a list of flops, and the faults met on the way"""
    chains, faults = [], []
    count = sum(1 for port in design.ports if port.startswith("scan_in["))
    for index in range(count):
        start = design.port_nets.get(f"scan_in[{index}]")
        chain, net, seen = [], start, set()
        while True:
            sinks = [(instance, pin) for instance, pin in design.sinks(net)
                     if (instance == "port" and pin.startswith("scan_out["))
                     or (instance != "port" and pin == design.cell(instance).scan_in)]
            if len(sinks) != 1:
                where = chain[-1] if chain else f"scan_in[{index}]"
                faults.append(f"chain {index} forks or stops after {where} ({len(sinks)} scan loads)")
                break
            instance, pin = sinks[0]
            if instance == "port":
                if pin != f"scan_out[{index}]":
                    faults.append(f"chain {index} ends on {pin}")
                break
            if instance in seen:
                faults.append(f"chain {index} loops at {instance}")
                break
            seen.add(instance)
            chain.append(instance)
            net = design.net(instance, design.cell(instance).scan_out)
        chains.append(chain)
    return chains, faults

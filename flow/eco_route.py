#!/usr/bin/env python3
"""ECO route of a few nets, with every other net's wiring held as special wiring.

eco_route.py hold PATCHED.def NETS.txt SCRATCH.def [CELLS.txt ROUTED.txt [STUBS.txt]]
eco_route.py splice PATCHED.def ROUTED_SCRATCH.def NETS.txt OUT.def [STUBS.txt]

CELLS.txt gives boxes around the new cells' pins (name x1 y1 x2 y2, database units). A held
net with wiring on Metal1, Metal2 or their vias in such a box would shut in the pin, so it
is routed too, and ROUTED.txt lists every net to route, for splice. A CELLS.txt of '-'
gives none.

STUBS.txt names held nets that gain new pins and keep their wiring (net, driver, its pin and
the pin's box, new cell, its pin and the pin's box; a line for each new pin). The scratch
design routes a branch from the driver's pin to the new pins as a net of its own, NET__stub,
and splice adds its wiring to the net's. The branch reaches the driver's pin at an access
point of its own and keeps the spacing of another net from the held wiring, so the two
meet only in the pin and leave no notch. The branches take a round of their own, with an
empty NETS.txt, after the other nets. Given with nets to route, the STUBS.txt keeps Metal2
over the new pins free for that round.
"""
import collections
import os
import re
import sys

TECH_LEF = "platforms/ihp-sg13g2/lef/sg13g2_tech.lef"
SECTION_START = re.compile(r"^\s*([A-Z]+)\s+(\d+)\s*;\s*$")
SECTION_END = re.compile(r"^\s*END\s+([A-Z]+)\s*$")
UNITS = re.compile(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;")
SECTIONS = ("VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS",
            "NETS")
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
WIRING = {"ROUTED", "FIXED", "COVER"}
SPECIAL_OPTIONS = ("SHAPE", "STYLE", "MASK")
# Net attributes that SPECIALNETS also takes
CARRIED = {"USE", "SOURCE", "WEIGHT", "PATTERN", "ESTCAP", "ORIGINAL"}


class Stop(Exception):
    pass


# Technology LEF: routing layers and the layers of each via

class Technology:
    def __init__(self, path):
        self.widths = {}
        self.vias = {}
        tokens = lef_tokens(path)
        index = 0
        while index < len(tokens):
            word = tokens[index].upper()
            if word in ("LAYER", "VIA", "VIARULE", "NONDEFAULTRULE", "SITE", "MACRO"):
                name = tokens[index + 1]
                end = block_end(tokens, index + 2, name, path)
                body = statements(tokens[index + 2:end])
                if word == "LAYER":
                    self.add_layer(name, body)
                elif word == "VIA":
                    layers = [s[1:] if s[0].upper() == "LAYERS" else s[1:2] for s in body
                              if s[0].upper() in ("LAYER", "LAYERS")]
                    self.vias[name] = [layer for group in layers for layer in group]
                index = end + 2
            elif word in ("UNITS", "PROPERTYDEFINITIONS", "SPACING", "BEGINEXT"):
                index = block_end(tokens, index + 1, tokens[index], path) + 2
            elif word == "END":
                break
            elif ";" in tokens[index:]:
                index = tokens.index(";", index) + 1
            else:
                raise Stop(f"{path}: cannot parse from '{tokens[index]}'")
        if not self.widths:
            raise Stop(f"{path}: no routing layers")

    def add_layer(self, name, body):
        kind = [s[1].upper() for s in body if s[0].upper() == "TYPE"]
        if kind != ["ROUTING"]:
            return
        widths = [s[1] for s in body if s[0].upper() == "WIDTH" and len(s) == 2]
        if not widths:
            raise Stop(f"routing layer {name} has no WIDTH in the technology LEF")
        self.widths[name] = float(widths[0])


def lef_tokens(path):
    tokens = []
    with open(path, encoding="latin-1") as lef:
        for line in lef:
            line = re.sub(r'"[^"]*"', '"string"', line.split("#", 1)[0])
            tokens.extend(line.split())
    return tokens


def block_end(tokens, index, name, path):
    for position in range(index, len(tokens) - 1):
        if tokens[position].upper() == "END" and tokens[position + 1] == name:
            return position
    raise Stop(f"{path}: no END {name}")


def statements(tokens):
    found, current = [], []
    for token in tokens:
        if token == ";":
            if current:
                found.append(current)
            current = []
        else:
            current.append(token)
    return found


# DEF file: its lines and the statements of its sections

class Statement:
    def __init__(self, definition, first, last):
        self.definition = definition
        self.first = first
        self.last = last
        self.name = definition.lines[first].split()[1]

    def words(self):
        return "".join(self.definition.lines[self.first:self.last + 1]).split()

    def cursor(self):
        words, numbers = [], []
        for number in range(self.first, self.last + 1):
            line = self.definition.lines[number].split()
            words.extend(line)
            numbers.extend([number + 1] * len(line))
        return Cursor(words, numbers, self.definition.path, self.name)

    def text(self):
        return "".join(self.definition.lines[self.first:self.last + 1])


class DefFile:
    def __init__(self, path):
        self.path = path
        with open(path, encoding="latin-1", newline="") as text:
            self.lines = text.read().splitlines(keepends=True)
        self.sections = {}
        opened = None
        for number, line in enumerate(self.lines):
            start = SECTION_START.match(line)
            end = SECTION_END.match(line)
            if opened is None and start and start.group(1) in SECTIONS:
                opened = (start.group(1), number, start.group(2))
            elif opened and end and end.group(1) == opened[0]:
                self.sections[opened[0]] = (opened[1], number, int(opened[2]))
                opened = None
        if opened:
            raise Stop(f"{path}: {opened[0]} has no END")
        if "NETS" not in self.sections:
            raise Stop(f"{path}: no NETS section")
        units = [UNITS.match(line) for line in self.lines[:self.sections["NETS"][0]]]
        units = [match for match in units if match]
        if not units:
            raise Stop(f"{path}: no UNITS line")
        self.units = int(units[0].group(1))

    def statements(self, section):
        if section not in self.sections:
            return []
        start, end, _ = self.sections[section]
        found, first = [], None
        for number in range(start + 1, end):
            words = self.lines[number].split()
            if not words or (first is None and words[0].startswith("#")):
                continue
            if first is None:
                if words[0] != "-" or len(words) < 2:
                    raise Stop(f"{self.path}:{number + 1}: expected a statement starting with '-'")
                first = number
            if '"' in self.lines[number] or ";" in words[:-1]:
                raise Stop(f"{self.path}:{number + 1}: cannot parse this line")
            if words[-1] == ";":
                found.append(Statement(self, first, number))
                first = None
        if first is not None:
            raise Stop(f"{self.path}:{first + 1}: statement has no ';' before END {section}")
        return found

    def count_line(self, section, count):
        return re.sub(r"\d+", str(count), self.lines[self.sections[section][0]], count=1)


class Cursor:
    def __init__(self, words, numbers, path, net, start=0, end=None):
        self.words = words
        self.numbers = numbers
        self.path = path
        self.net = net
        self.index = start
        self.end = len(words) if end is None else end

    def part(self, start, end):
        return Cursor(self.words, self.numbers, self.path, self.net, start, end)

    def peek(self, ahead=0):
        position = self.index + ahead
        return self.words[position] if position < self.end else None

    def next(self):
        if self.index >= self.end:
            self.fail("statement ends early", back=1)
        self.index += 1
        return self.words[self.index - 1]

    def expect(self, word):
        if self.next() != word:
            self.fail(f"expected '{word}'", back=1)

    def integer(self):
        try:
            return int(self.next())
        except ValueError:
            self.fail("expected a number", back=1)

    def fail(self, message, back=0):
        position = min(max(self.index - back, 0), len(self.words) - 1)
        raise Stop(f"{self.path}:{self.numbers[position]}: net {self.net}: {message} "
                   f"at '{self.words[position]}'")


# Widths and extensions of default and non-default wires, and the layers of every via

class Rules:
    def __init__(self, technology, definition):
        self.vias = dict(technology.vias)
        self.default = {}
        for layer, width in technology.widths.items():
            self.default[layer] = size(round(width * definition.units), layer)
        self.nondefault = {}
        self.spacing = {}
        for statement in definition.statements("NONDEFAULTRULES"):
            cursor = statement.cursor()
            cursor.expect("-")
            name = cursor.next()
            layers, spacing = {}, {}
            while cursor.peek() != ";":
                cursor.expect("+")
                if cursor.next() != "LAYER":
                    while cursor.peek() not in ("+", ";"):
                        cursor.next()
                    continue
                layer, width = cursor.next(), None
                while cursor.peek() not in ("+", ";"):
                    word = cursor.next()
                    value = cursor.integer()
                    if word == "WIDTH":
                        width = value
                    elif word == "SPACING":
                        spacing[layer] = value
                if width is None:
                    cursor.fail(f"rule {name} gives no width on {layer}")
                layers[layer] = size(width, layer)
            self.nondefault[name] = layers
            self.spacing[name] = spacing
        for statement in definition.statements("VIAS"):
            words = statement.words()
            layers = []
            for position, word in enumerate(words):
                if word == "LAYERS":
                    layers.extend(words[position + 1:position + 4])
                elif word in ("RECT", "POLYGON") and words[position - 1] == "+":
                    layers.append(words[position + 1])
            self.vias[statement.name] = layers

    def wire(self, layer, rule):
        if rule is not None and layer in self.nondefault[rule]:
            return self.nondefault[rule][layer]
        return self.default[layer]

    def other_layer(self, via, layer):
        joined = [name for name in self.vias[via] if name in self.default]
        if len(joined) != 2 or layer not in joined:
            raise Stop(f"via {via} does not join {layer} to one other routing layer")
        return joined[1] if joined[0] == layer else joined[0]


def size(width, layer):
    """Width and end extension of a wire. The reader and the checks ignore a rule's WIREEXT."""
    if width % 2:
        raise Stop(f"wire width {width} on {layer} is odd, so a special wire cannot hold it")
    return width, width // 2


# Net statements, regular or special

class Net:
    def __init__(self, statement, rules, special=False):
        self.name = statement.name
        self.statement = statement
        cursor = statement.cursor()
        self.cursor = cursor
        cursor.expect("-")
        cursor.next()
        self.connections = []
        while cursor.peek() == "(":
            start = cursor.index
            while cursor.next() != ")":
                pass
            self.connections.append(" ".join(cursor.words[start:cursor.index]))
        self.attributes = []
        self.rule = None
        self.wiring = []
        self.routing_line = None
        self.trailing = False
        while cursor.peek() != ";":
            cursor.expect("+")
            key = cursor.next()
            if key in WIRING or (special and key == "RECT"):
                if self.trailing:
                    cursor.fail("wiring after other attributes", back=1)
                if self.routing_line is None:
                    self.routing_line = cursor.numbers[cursor.index - 2]
                if key == "RECT":
                    self.wiring.append(("RECT", [special_rect(cursor)]))
                else:
                    self.wiring.append((key, wiring_statements(cursor, special)))
            elif key == "NONDEFAULTRULE" and not special:
                self.rule = cursor.next()
                if self.rule not in rules.nondefault:
                    cursor.fail("no such rule in NONDEFAULTRULES", back=1)
            elif key in CARRIED or (special and key == "VOLTAGE"):
                self.attributes.append(f"+ {key} {cursor.next()}")
            elif key == "FIXEDBUMP":
                self.attributes.append("+ FIXEDBUMP")
            else:
                cursor.fail("net attribute is not handled", back=1)
            self.trailing = bool(self.wiring) and key not in WIRING | {"RECT"}
        cursor.expect(";")


def wiring_statements(cursor, special):
    words = cursor.words
    found, start = [], cursor.index
    while cursor.index < cursor.end:
        word = words[cursor.index]
        if word == ";" or word == "+" and not (special and cursor.peek(1) in SPECIAL_OPTIONS):
            break
        if word == "NEW":
            found.append(cursor.part(start, cursor.index))
            start = cursor.index + 1
        cursor.index += 1
    found.append(cursor.part(start, cursor.index))
    if any(part.index == part.end for part in found):
        cursor.fail("empty wiring statement")
    return found


def special_rect(cursor):
    layer = cursor.next()
    corners = []
    for _ in range(2):
        cursor.expect("(")
        corners.append((cursor.integer(), cursor.integer()))
        cursor.expect(")")
    (x1, y1), (x2, y2) = corners
    return ("box", layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def point(cursor, previous):
    words, index = cursor.words, cursor.index
    simple = index + 3 < cursor.end and words[index] == "(" and words[index + 3] == ")"
    if simple and previous is not None:
        x, y = words[index + 1], words[index + 2]
        try:
            x = previous[0] if x == "*" else int(x)
            y = previous[1] if y == "*" else int(y)
            cursor.index = index + 4
            return x, y, None
        except ValueError:
            pass
    cursor.expect("(")
    values = []
    while cursor.peek() != ")":
        word = cursor.next()
        if word == "*" and len(values) < 2 and previous is not None:
            values.append(previous[len(values)])
            continue
        try:
            values.append(int(word))
        except ValueError:
            cursor.fail("cannot parse point", back=1)
    cursor.next()
    if len(values) == 2:
        return values[0], values[1], None
    if len(values) == 3:
        return values[0], values[1], values[2]
    cursor.fail("a point has two coordinates and at most an extension", back=1)


def segment_box(cursor, layer, width, extension, start, end):
    half = width // 2
    (x1, y1, e1), (x2, y2, e2) = start, end
    e1 = extension if e1 is None else e1
    e2 = extension if e2 is None else e2
    if (x1, y1) == (x2, y2):
        if e1 != half or e2 != half:
            cursor.fail("zero-length wire with an extension other than half its width", back=1)
        return ("box", layer, x1 - half, y1 - half, x1 + half, y1 + half)
    if y1 == y2:
        (low, low_ext), (high, high_ext) = sorted([(x1, e1), (x2, e2)])
        return ("box", layer, low - low_ext, y1 - half, high + high_ext, y1 + half)
    if x1 == x2:
        (low, low_ext), (high, high_ext) = sorted([(y1, e1), (y2, e2)])
        return ("box", layer, x1 - half, low - low_ext, x1 + half, high + high_ext)
    cursor.fail("diagonal wire", back=1)


def regular_shapes(net, rules, spaced=None):
    """Metal of a regular net's wiring: boxes, and vias by name and place.

    Boxes drawn under a non-default rule that sets a spacing also go to spaced, with it."""
    shapes = []
    for _, parts in net.wiring:
        for cursor in parts:
            layer = cursor.next()
            if layer not in rules.default:
                cursor.fail("not a routing layer", back=1)
            rule = net.rule
            if cursor.peek() == "TAPER":
                cursor.next()
                rule = None
            elif cursor.peek() == "TAPERRULE":
                cursor.next()
                rule = cursor.next()
                if rule not in rules.nondefault:
                    cursor.fail("no such rule in NONDEFAULTRULES", back=1)
            width, extension = rules.wire(layer, rule)
            previous = None
            while cursor.index < cursor.end:
                word = cursor.peek()
                if word == "(":
                    current = point(cursor, previous)
                    if previous is not None:
                        box = segment_box(cursor, layer, width, extension, previous, current)
                        shapes.append(box)
                        space(spaced, rules, rule, box)
                    previous = current
                elif word == "VIRTUAL" and previous is not None:
                    cursor.next()
                    previous = point(cursor, previous)
                elif word == "RECT" and previous is not None:
                    cursor.next()
                    cursor.expect("(")
                    dx1, dy1, dx2, dy2 = (cursor.integer() for _ in range(4))
                    cursor.expect(")")
                    if dx1 == dx2 or dy1 == dy2:
                        cursor.fail("RECT without area", back=1)
                    x, y = previous[0], previous[1]
                    shapes.append(("box", layer, x + min(dx1, dx2), y + min(dy1, dy2),
                                   x + max(dx1, dx2), y + max(dy1, dy2)))
                    space(spaced, rules, rule, shapes[-1])
                elif word in rules.vias and previous is not None:
                    cursor.next()
                    if cursor.peek() in ORIENTS:
                        cursor.fail("via orientation is not handled")
                    shapes.append(("via", layer, word, previous[0], previous[1]))
                    try:
                        layer = rules.other_layer(word, layer)
                    except Stop as error:
                        cursor.fail(str(error), back=1)
                    width, extension = rules.wire(layer, rule)
                    previous = (previous[0], previous[1], None)
                else:
                    cursor.fail("cannot parse routing (no MASK, STYLE or unknown via is handled)")
    return shapes


def space(spaced, rules, rule, box):
    if spaced is not None and rule is not None and box[1] in rules.spacing[rule]:
        spaced.append(box[1:] + (rules.spacing[rule][box[1]],))


def special_shapes(net, rules):
    """Metal of a special net's wiring, in the terms of regular_shapes."""
    shapes = []
    for kind, parts in net.wiring:
        if kind == "RECT":
            shapes.extend(parts)
            continue
        for cursor in parts:
            layer = cursor.next()
            width = cursor.integer()
            while cursor.peek() == "+":
                cursor.next()
                if cursor.next() != "SHAPE":
                    cursor.fail("special wiring option is not handled", back=1)
                cursor.next()
            if width % 2:
                cursor.fail("odd width of a special wire")
            previous = None
            while cursor.index < cursor.end:
                word = cursor.peek()
                if word == "(":
                    current = point(cursor, previous)
                    if previous is not None:
                        start = previous[:2] + (previous[2] or 0,)
                        end = current[:2] + (current[2] or 0,)
                        if start[:2] == end[:2]:
                            cursor.fail("zero-length special wire", back=1)
                        shapes.append(segment_box(cursor, layer, width, 0, start, end))
                    previous = current
                elif word in rules.vias and previous is not None:
                    cursor.next()
                    if cursor.peek() in ORIENTS | {"DO"}:
                        cursor.fail("via orientation and arrays are not handled")
                    shapes.append(("via", layer, word, previous[0], previous[1]))
                    layer = rules.other_layer(word, layer)
                    previous = (previous[0], previous[1], None)
                else:
                    cursor.fail("cannot parse special wiring")
    return shapes


def held_shapes(shapes):
    """Boxes with two odd sides, which no special wire draws, become two that overlap."""
    held = []
    for shape in shapes:
        if shape[0] == "box" and (shape[4] - shape[2]) % 2 and (shape[5] - shape[3]) % 2:
            _, layer, x1, y1, x2, y2 = shape
            if x2 - x1 > 1:
                held.append(("box", layer, x1, y1, x2 - 1, y2))
                held.append(("box", layer, x1 + 1, y1, x2, y2))
            elif y2 - y1 > 1:
                held.append(("box", layer, x1, y1, x2, y2 - 1))
                held.append(("box", layer, x1, y1 + 1, x2, y2))
            else:
                raise Stop(f"a box of one database unit on {layer} at ( {x1} {y1} )")
        else:
            held.append(shape)
    return held


def metal(shapes):
    """Shapes to compare, vias by name and place alone."""
    return collections.Counter(s[:1] + s[2:] if s[0] == "via" else s for s in shapes)


def special_statement(net, shapes):
    kinds = {kind for kind, _ in net.wiring}
    if len(kinds) > 1:
        net.cursor.fail(f"{' and '.join(sorted(kinds))} wiring in one net")
    kind = kinds.pop() if kinds else "ROUTED"
    wires = []
    for shape in held_shapes(shapes):
        if shape[0] == "via":
            _, layer, via, x, y = shape
            wires.append(f"{layer} 0 ( {x} {y} ) {via}")
            continue
        _, layer, x1, y1, x2, y2 = shape
        if x2 - x1 >= y2 - y1 and (y2 - y1) % 2 == 0 or (x2 - x1) % 2:
            middle = (y1 + y2) // 2
            wires.append(f"{layer} {y2 - y1} ( {x1} {middle} ) ( {x2} {middle} )")
        else:
            middle = (x1 + x2) // 2
            wires.append(f"{layer} {x2 - x1} ( {middle} {y1} ) ( {middle} {y2} )")
    lines = [" ".join([f"    - {net.name}"] + net.connections) + "\n"]
    for number, wire in enumerate(wires):
        lines.append(f"      {'NEW' if number else '+ ' + kind} {wire}\n")
    lines.append(" ".join(["     "] + net.attributes + [";"]) + "\n")
    return lines


# Inputs

def technology():
    if "FLOW_HOME" not in os.environ:
        raise Stop("FLOW_HOME is not set, so the technology LEF cannot be found")
    return Technology(os.path.join(os.environ["FLOW_HOME"], TECH_LEF))


def read_net_list(path, nets, empty=False):
    listed = []
    with open(path, encoding="latin-1") as names:
        for number, line in enumerate(names, 1):
            name = line.strip()
            if not name:
                continue
            if name not in nets:
                raise Stop(f"{path}:{number}: net {name} is not in the NETS section")
            if name not in listed:
                listed.append(name)
    if not listed and not empty:
        raise Stop(f"{path}: no nets")
    return listed


# hold

STUB = "__stub"


def read_stubs(path, nets):
    stubs = {}
    if path is None:
        return stubs
    with open(path, encoding="latin-1") as lines:
        for number, line in enumerate(lines, 1):
            words = line.split()
            if not words:
                continue
            if len(words) != 13:
                raise Stop(f"{path}:{number}: expected a net, a driver, its pin and box, and a new cell, "
                           "its pin and box")
            name, driver, driver_pin, cell, pin = words[0], words[1], words[2], words[7], words[8]
            if name not in nets:
                raise Stop(f"{path}:{number}: net {name} is not in the NETS section")
            box = tuple(int(value) for value in words[3:7])
            new_box = tuple(int(value) for value in words[9:13])
            source = f"( {driver} {driver_pin} )"
            if name in stubs and stubs[name][0][0] != source:
                raise Stop(f"{path}:{number}: net {name} has another driver on an earlier line")
            pins = stubs[name][0] if name in stubs else (source,)
            boxes = stubs[name][2] if name in stubs else ()
            stubs[name] = (pins + (f"( {cell} {pin} )",), box, boxes + (new_box,))
    return stubs


def read_cells(path):
    boxes = []
    with open(path, encoding="latin-1") as cells:
        for number, line in enumerate(cells, 1):
            words = line.split()
            if len(words) != 5:
                raise Stop(f"{path}:{number}: expected a name and four coordinates")
            boxes.append(tuple(int(word) for word in words[1:]))
    if not boxes:
        raise Stop(f"{path}: no cells")
    return boxes


PIN_LAYERS = {"Metal1", "Metal2"}


# Boxes are binned on a coarse grid, so that a block with many new cells is searched quickly
BIN = 20000


def bins(x1, y1, x2, y2):
    for column in range(x1 // BIN, x2 // BIN + 1):
        for row in range(y1 // BIN, y2 // BIN + 1):
            yield column, row


def box_index(boxes):
    index = collections.defaultdict(list)
    for box in boxes:
        for key in bins(*box):
            index[key].append(box)
    return index


def over_cells(shapes, index):
    for shape in shapes:
        if shape[1] not in PIN_LAYERS:
            continue
        if shape[0] == "box":
            x1, y1, x2, y2 = shape[2:]
        else:
            x1, y1 = x2, y2 = shape[3:]
        for key in bins(x1, y1, x2, y2):
            for left, bottom, right, top in index.get(key, ()):
                if x1 < right and x2 > left and y1 < top and y2 > bottom:
                    return True
    return False


def hold(patched_path, list_path, scratch_path, cells_path=None, routed_path=None, stubs_path=None):
    patched = DefFile(patched_path)
    rules = Rules(technology(), patched)
    nets = {s.name: s for s in patched.statements("NETS")}
    stubs = read_stubs(stubs_path, nets)
    listed = read_net_list(list_path, nets, empty=bool(stubs))
    boxes = box_index(read_cells(cells_path)) if cells_path not in (None, "-") else {}

    # With nets to route, the branches wait for a round of their own, and Metal2 over their
    # new pins is kept free for them.
    reserved = []
    if stubs and listed:
        reserved = [box for _, _, new_boxes in stubs.values() for box in new_boxes]
        stubs = {}
    if set(stubs) & set(listed):
        raise Stop(f"{stubs_path}: a net to route keeps its wiring: {' '.join(sorted(set(stubs) & set(listed)))}")
    special_names = {s.name for s in patched.statements("SPECIALNETS")}

    # Held nets as special wiring
    held_lines, blockage_lines, counts = [], [], collections.Counter()
    for name, statement in nets.items():
        if name in special_names:
            raise Stop(f"{patched_path}: net {name} is both special and regular")
        if name in listed:
            continue
        net = Net(statement, rules)
        spaced = []
        shapes = regular_shapes(net, rules, spaced)
        if name not in stubs and boxes and over_cells(shapes, boxes):
            listed.append(name)
            counts["opened"] += 1
            continue
        if name in stubs:
            pins = stubs[name][0]
            for pin in pins:
                if pin not in net.connections:
                    raise Stop(f"{patched_path}: net {name} has no pin {pin}")
            net.connections = [pin for pin in net.connections if pin not in pins]
        held_lines.extend(special_statement(net, shapes))
        counts.update(shape[0] for shape in shapes)
        counts["held"] += 1
        counts["unrouted"] += not shapes
        counts["rule"] += net.rule is not None

        # The router keeps a rule's spacing from regular wires alone, so a blockage that asks
        # for it lies over every held wire drawn under the rule.
        for layer, x1, y1, x2, y2, spacing in spaced:
            blockage_lines.append(f"    - LAYER {layer} + SPACING {spacing} "
                                  f"RECT ( {x1} {y1} ) ( {x2} {y2} ) ;\n")

    # Listed nets without their wiring, and the branches of the stub nets
    listed_lines = []
    for name in listed:
        net = Net(nets[name], rules)
        rule = [f"+ NONDEFAULTRULE {net.rule}"] if net.rule else []
        words = [f"    - {name}"] + net.connections + net.attributes + rule + [";"]
        listed_lines.append(" ".join(words) + "\n")
    for name, (pins, _, _) in stubs.items():
        net = Net(nets[name], rules)
        rule = [f"+ NONDEFAULTRULE {net.rule}"] if net.rule else []
        words = [f"    - {name}{STUB}"] + list(pins) + net.attributes + rule + [";"]
        listed_lines.append(" ".join(words) + "\n")

    for x1, y1, x2, y2 in reserved:
        blockage_lines.append(f"    - LAYER Metal2 RECT ( {x1} {y1} ) ( {x2} {y2} ) ;\n")

    # Scratch DEF: blockages and special nets grow, NETS keeps the listed nets alone
    nets_start, nets_end = patched.sections["NETS"][:2]
    before, replaced = collections.defaultdict(list), {}
    grown = [("BLOCKAGES", blockage_lines, len(blockage_lines)),
             ("SPECIALNETS", held_lines, counts["held"])]
    for section, extra, added in grown:
        if section in patched.sections:
            start, end, count = patched.sections[section]
            replaced[start] = [patched.count_line(section, count + added)]
            before[end] += extra
        elif extra:
            before[nets_start] += [f"{section} {added} ;\n"] + extra + [f"END {section}\n"]
    replaced[nets_start] = [patched.count_line("NETS", len(listed) + len(stubs))] + listed_lines
    replaced.update((number, []) for number in range(nets_start + 1, nets_end))
    with open(scratch_path, "w", encoding="latin-1", newline="") as scratch:
        for number, line in enumerate(patched.lines):
            scratch.writelines(before.get(number, ()))
            scratch.writelines(replaced.get(number, (line,)))
    print(f"hold: {counts['held']} nets held as special wiring ({counts['box']} boxes, "
          f"{counts['via']} vias, {counts['unrouted']} nets without wires), "
          f"{counts['rule']} of them on non-default rules under {len(blockage_lines)} "
          f"spaced blockages, {len(listed)} nets left to route, {counts['opened']} of them "
          "over new cells" + (f", and {len(stubs)} branches of held nets" if stubs else "")
          + (f", Metal2 kept free over {len(reserved)} pins of branches to come" if reserved else ""))
    if routed_path:
        with open(routed_path, "w", encoding="latin-1") as routed:
            routed.writelines(name + "\n" for name in listed)


# splice

def component_places(definition):
    places = {}
    for statement in definition.statements("COMPONENTS"):
        words = statement.words()
        place = ()
        for position, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER", "UNPLACED") and words[position - 1] == "+":
                place = tuple(words[position:position + 6])
        places[statement.name] = (words[2], place)
    return places


def split_lines(net, what):
    """A net's lines up to its wiring, and its wiring lines with the closing ';'."""
    statement = net.statement
    lines = statement.definition.lines
    if not net.wiring:
        return lines[statement.first:statement.last + 1], []
    first = net.routing_line - 1
    if lines[first].split()[1:2] not in (["ROUTED"], ["FIXED"], ["COVER"]) or net.trailing:
        raise Stop(f"{statement.definition.path}:{net.routing_line}: {what} net {net.name}: "
                   "the wiring does not stand on lines of its own at the end of the net")
    return lines[statement.first:first], lines[first:statement.last + 1]


def other_lines(definition, nets, listed):
    dropped = set()
    for statement in nets:
        if statement.name in listed:
            dropped.update(range(statement.first, statement.last + 1))
    return [line for number, line in enumerate(definition.lines) if number not in dropped]


VIA_LINE = re.compile(r"^\s*NEW\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)\s*(;?)\s*$")


def without_repeated_vias(lines, shapes):
    """A branch's wiring lines without the vias that the net already has in the same place.

    A second via on the spot of one of the net's own would leave the extraction two nodes
    there, one of them without the net."""
    vias = {(shape[1], shape[2], shape[3], shape[4]) for shape in shapes if shape[0] == "via"}
    kept = []
    for line in lines:
        match = VIA_LINE.match(line)
        if match and (match.group(1), match.group(4), int(match.group(2)), int(match.group(3))) in vias:
            if match.group(5):
                kept.append("      ;\n")
            continue
        kept.append(line)
    return kept


def path_nodes(line, rules):
    """Layer and first point of a wiring line, and every point that it reaches, by layer."""
    words = line.replace(";", " ").split()
    while words and words[0] in ("+", "NEW", "ROUTED", "FIXED", "COVER"):
        words.pop(0)
    if not words:
        return None, set()
    layer = words[0]
    first, nodes, previous, index = None, set(), None, 1
    while index < len(words):
        word = words[index]
        if word == "(" and words[index + 3] == ")":
            x, y = words[index + 1], words[index + 2]
            x = previous[0] if x == "*" else int(x)
            y = previous[1] if y == "*" else int(y)
            previous = (x, y)
            nodes.add((layer, x, y))
            if first is None:
                first = (layer, x, y)
            index += 4
        elif word == "(":
            index = words.index(")", index) + 1
        elif word == "RECT":
            index = words.index(")", index) + 1
        elif word in rules.vias and previous is not None:
            layer = rules.other_layer(word, layer)
            nodes.add((layer,) + previous)
            index += 1
        else:
            index += 1
    return first, nodes


def joined_order(wiring, added, rules, name, pin_box):
    """The branch's wiring lines in an order in which each starts on a point already drawn.

    A wiring line that starts nowhere on the net begins a tree of its own, and the
    extraction then leaves that part apart from the driver. A branch may also start on the
    driver's pin (pin_box, on Metal1), where it joins the net through the pin. A line of one
    segment may be drawn the other way round, and a lone via from its other layer. Patches
    (RECT) join nothing and come last."""
    left, bottom, right, top = pin_box

    def on_pin(start):
        return start is not None and start[0] == "Metal1" and left <= start[1] <= right and bottom <= start[2] <= top

    nodes = set()
    for line in wiring:
        nodes |= path_nodes(line, rules)[1]
    closing = ";" in added[-1] if added else False
    remaining = [line.replace(";", "").rstrip() + "\n" for line in added if line.replace(";", "").strip()]
    patches = [line for line in remaining if "RECT" in line.split()]
    remaining = [line for line in remaining if line not in patches]
    ordered = []
    while remaining:
        for line in remaining:
            start, reached = path_nodes(line, rules)
            choice = line if start in nodes or on_pin(start) else None
            # TAPER or TAPERRULE NAME may stand between the layer and the first point
            words = line.split()
            first = words.index("(") if "(" in words else len(words)
            taper = " ".join(words[2:first] + [""])
            words = words[:2] + words[first:]
            if choice is None and len(words) == 7 and words[6] in rules.vias:
                other = rules.other_layer(words[6], words[1])
                if (other, int(words[3]), int(words[4])) in nodes:
                    choice = f"      NEW {other} {taper}( {words[3]} {words[4]} ) {words[6]}\n"
            if choice is None and len(words) == 10 and words[6] == "(":
                x1, y1 = int(words[3]), int(words[4])
                x2 = x1 if words[7] == "*" else int(words[7])
                y2 = y1 if words[8] == "*" else int(words[8])
                if (words[1], x2, y2) in nodes:
                    choice = f"      NEW {words[1]} {taper}( {x2} {y2} ) ( {x1} {y1} )\n"
            if choice is not None:
                ordered.append(choice)
                nodes |= reached
                remaining.remove(line)
                break
        else:
            raise Stop(f"the branch of {name} does not join the net's wiring: {remaining[0].strip()}")
    ordered += patches
    if closing and ordered:
        ordered[-1] = ordered[-1].rstrip() + " ;\n"
    return ordered


def splice(patched_path, routed_path, list_path, out_path, stubs_path=None):
    patched = DefFile(patched_path)
    routed = DefFile(routed_path)
    rules = Rules(technology(), patched)
    nets = {s.name: s for s in patched.statements("NETS")}
    stubs = read_stubs(stubs_path, nets)
    listed = read_net_list(list_path, nets, empty=bool(stubs))

    # The router's output: only the listed nets and the branches are regular, and nothing
    # else moved
    routed_nets = {s.name: s for s in routed.statements("NETS")}
    extra = sorted(set(routed_nets) - set(listed) - {name + STUB for name in stubs})
    if extra:
        raise Stop(f"{routed_path}: regular nets that were not to be routed: "
                   f"{' '.join(extra[:10])}")
    if component_places(patched) != component_places(routed):
        raise Stop(f"{routed_path}: the router added, removed or moved cells")
    routed_special = {s.name: s for s in routed.statements("SPECIALNETS")}
    moved = []
    for name, statement in nets.items():
        if name in listed:
            continue
        if name not in routed_special:
            raise Stop(f"{routed_path}: held net {name} is missing")
        held = Net(statement, rules)
        kept = Net(routed_special[name], rules, special=True)
        shapes = regular_shapes(held, rules)
        if name in stubs:
            held.connections = [pin for pin in held.connections if pin not in stubs[name][0]]
        if sorted(held.connections) != sorted(kept.connections):
            raise Stop(f"{routed_path}: held net {name} has other connections")
        if metal(held_shapes(shapes)) != metal(special_shapes(kept, rules)):
            moved.append(name)
    if moved:
        raise Stop(f"{routed_path}: the wiring of {len(moved)} held nets changed: "
                   f"{' '.join(moved[:10])}")

    # Listed nets: PATCHED.def's lines up to the wiring, then the router's wiring
    replaced = {}
    for name in listed:
        net = Net(nets[name], rules)
        result = Net(routed_nets[name], rules) if name in routed_nets else None
        if result is None or not regular_shapes(result, rules):
            raise Stop(f"{routed_path}: net {name} is left unrouted")
        if sorted(net.connections) != sorted(result.connections) or net.rule != result.rule:
            raise Stop(f"{routed_path}: net {name} has other connections or another rule")
        header, _ = split_lines(net, "patched")
        _, wiring = split_lines(result, "routed")
        header = list(header)
        if not net.wiring:
            header[-1] = re.sub(r"\s*;(\s*)$", r"\1", header[-1])
        replaced[nets[name].first] = (nets[name].last, header + wiring)

    # Stub nets: PATCHED.def's lines with their wiring, then the branch's wiring
    for name, (pins, _, _) in stubs.items():
        net = Net(nets[name], rules)
        branch_name = name + STUB
        branch = Net(routed_nets[branch_name], rules) if branch_name in routed_nets else None
        if branch is None or not regular_shapes(branch, rules):
            raise Stop(f"{routed_path}: the branch of {name} is left unrouted")
        if sorted(branch.connections) != sorted(pins) or branch.rule != net.rule:
            raise Stop(f"{routed_path}: the branch of {name} has other connections or another rule")
        if not net.wiring:
            raise Stop(f"{patched_path}: net {name} keeps no wiring to add a branch to")
        header, wiring = split_lines(net, "patched")
        _, added = split_lines(branch, "routed")
        wiring = list(wiring)
        wiring[-1] = re.sub(r"\s*;(\s*)$", r"\1", wiring[-1])
        added = list(added)
        added[0] = re.sub(r"\+\s*(ROUTED|FIXED|COVER)\b", "NEW", added[0], count=1)
        added = without_repeated_vias(added, regular_shapes(net, rules))
        added = joined_order(wiring, added, rules, name, stubs[name][1])
        replaced[nets[name].first] = (nets[name].last, list(header) + wiring + added)

    out, number = [], 0
    while number < len(patched.lines):
        if number in replaced:
            last, lines = replaced[number]
            out.extend(lines)
            number = last + 1
        else:
            out.append(patched.lines[number])
            number += 1
    with open(out_path, "w", encoding="latin-1", newline="") as result:
        result.writelines(out)
    compare(patched, nets, listed + list(stubs), rules, out_path)


def compare(patched, nets, listed, rules, out_path):
    """Read OUT.def back: every line but those of the listed nets must be as in PATCHED.def."""
    written = DefFile(out_path)
    before = list(nets.values())
    after = written.statements("NETS")
    if [s.name for s in before] != [s.name for s in after]:
        raise Stop(f"{out_path}: the nets are not those of {patched.path}")
    differ = [b.name for b, a in zip(before, after) if b.text() != a.text()]
    others = [name for name in differ if name not in listed]
    print(f"splice: wiring differs in {len(differ)} nets between {patched.path} and {out_path}, "
          f"{len(differ) - len(others)} of the {len(listed)} listed")
    if others:
        raise Stop(f"{out_path}: nets not listed differ: {' '.join(others[:10])}")
    if other_lines(patched, before, listed) != other_lines(written, after, listed):
        raise Stop(f"{out_path}: lines outside the nets differ from {patched.path}")
    for statement in after:
        if statement.name in listed and not Net(statement, rules).wiring:
            raise Stop(f"{out_path}: net {statement.name} is left unrouted")


def main():
    try:
        if len(sys.argv) in (5, 7, 8) and sys.argv[1] == "hold":
            hold(*sys.argv[2:])
        elif len(sys.argv) in (6, 7) and sys.argv[1] == "splice":
            splice(*sys.argv[2:])
        else:
            sys.exit(__doc__.split("\n", 2)[2].rstrip())
    except Stop as error:
        sys.exit(f"eco_route.py {sys.argv[1]}: {error}")
    except OSError as error:
        sys.exit(f"eco_route.py: {error}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# Copies of the hand-off views with one planted fault, for the view checks' self-test

import re
import sys
from pathlib import Path


class BadInputError(Exception):
    pass


def faster_input(sdc, output):
    """The cube write stream's late input delay 0.2 ns earlier than resolved"""
    text = Path(sdc).read_text()
    found = re.search(r"^set_input_delay -clock clk_core -max ([\d.]+) \[get_ports \{cw_valid ", text, re.M)
    if not found:
        raise BadInputError(f"{sdc} has no late input delay of the cube write stream")
    changed = f"{float(found.group(1)) - 0.2:.3f}"
    Path(output).write_text(text[:found.start(1)] + changed + text[found.end(1):])
    print(f"cube write stream: -max {found.group(1)} became {changed}")


def buried_pin(lef, output, pin):
    """The pin's shape moved 10 um into the block, under its obstructions"""
    text = Path(lef).read_text()
    block = re.search(rf"^  PIN {re.escape(pin)}\n.*?^  END {re.escape(pin)}\n", text, re.S | re.M)
    if not block:
        raise BadInputError(f"{lef} has no pin {pin}")
    rects = list(re.finditer(r"RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;", block.group(0)))
    if len(rects) != 1:
        raise BadInputError(f"{pin} has {len(rects)} shapes, not one")
    x0, y0, x1, y1 = map(float, rects[0].groups())
    if y0 <= x0:
        y0, y1 = y0 + 10, y1 + 10
    else:
        x0, x1 = x0 + 10, x1 + 10
    moved = block.group(0).replace(rects[0].group(0), f"RECT  {x0:g} {y0:g} {x1:g} {y1:g} ;")
    Path(output).write_text(text[:block.start()] + moved + text[block.end():])
    print(f"{pin}: moved from ({rects[0].group(1)}, {rects[0].group(2)}) to ({x0:g}, {y0:g})")


def pin_off_track(lef, output, pin, tech_lef):
    """The pin's shape moved along its edge by one routing track of its layer"""
    text = Path(lef).read_text()
    block = re.search(rf"^  PIN {re.escape(pin)}\n.*?^  END {re.escape(pin)}\n", text, re.S | re.M)
    if not block:
        raise BadInputError(f"{lef} has no pin {pin}")
    layer = re.search(r"^\s*LAYER (\S+) ;", block.group(0), re.M)
    rects = list(re.finditer(r"RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;", block.group(0)))
    if layer is None or len(rects) != 1:
        raise BadInputError(f"{pin} has {len(rects)} shapes, not one on one layer")
    rule = re.search(rf"^LAYER {re.escape(layer.group(1))}\n(.*?)^END {re.escape(layer.group(1))}\n",
                     Path(tech_lef).read_text(), re.S | re.M)
    pitch = re.search(r"^\s*PITCH\s+([\d.]+)\s*;", rule.group(1), re.M) if rule else None
    if pitch is None:
        raise BadInputError(f"{tech_lef} gives no single pitch for {layer.group(1)}")
    step = float(pitch.group(1))
    x0, y0, x1, y1 = map(float, rects[0].groups())
    if y0 <= x0:
        x0, x1 = x0 + step, x1 + step
    else:
        y0, y1 = y0 + step, y1 + step
    moved = block.group(0).replace(rects[0].group(0), f"RECT  {x0:g} {y0:g} {x1:g} {y1:g} ;")
    Path(output).write_text(text[:block.start()] + moved + text[block.end():])
    print(f"{pin}: moved one {layer.group(1)} track ({step:g} um) from ({rects[0].group(1)}, "
          f"{rects[0].group(2)}) to ({x0:g}, {y0:g})")


def top_obstruction(lef, output):
    """One TopMetal2 obstruction across the block, between the first two bands of supply pins"""
    text = Path(lef).read_text()
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M)
    bands = set()
    for pin in re.finditer(r"^  PIN (VDD|VSS)\n(.*?)^  END \1\n", text, re.S | re.M):
        for rect in re.finditer(r"RECT\s+[-\d.]+ ([-\d.]+) [-\d.]+ ([-\d.]+) ;", pin.group(2)):
            bands.add((float(rect.group(1)), float(rect.group(2))))
    end = text.find("\n  END\nEND ")
    if size is None or len(bands) < 2 or end < 0:
        raise BadInputError(f"{lef} has no size, no two bands of supply pins or no obstructions")
    first, second = sorted(bands)[:2]
    bottom, top = first[1] + 5, second[0] - 5
    rect = f"    LAYER TopMetal2 ;\n     RECT  0 {bottom:g} {size.group(1)} {top:g} ;"
    Path(output).write_text(text[:end + 1] + rect + text[end:])
    print(f"TopMetal2 obstruction across the block from y = {bottom:g} to {top:g} um")


def top_metal_shape(gds, output, layer_map):
    """One TopMetal2 rectangle of 10 x 10 um in the middle of the top cell"""
    import klayout.db as db

    drawn = None
    for line in Path(layer_map).read_text().splitlines():
        words = line.split("#")[0].split()
        if len(words) == 4 and words[0] == "TopMetal2" and "NET" in words[1].split(","):
            drawn = (int(words[2]), int(words[3]))
    if drawn is None:
        raise BadInputError(f"{layer_map} gives no drawn layer for TopMetal2")
    layout = db.Layout()
    layout.read(gds)
    top = layout.top_cell()
    centre = top.bbox().center()
    half = int(round(5.0 / layout.dbu))
    top.shapes(layout.layer(*drawn)).insert(db.Box(centre.x - half, centre.y - half, centre.x + half, centre.y + half))
    layout.write(output)
    print(f"TopMetal2 ({drawn[0]}/{drawn[1]}) rectangle added in {top.name} at {centre.to_dtype(layout.dbu)} um")


def dropped_arc(liberty, output, pin):
    """The pin's setup arc taken out of the Liberty view"""
    text = Path(liberty).read_text()
    block = re.search(rf'^    pin\("{re.escape(pin)}"\) \{{\n.*?^    \}}\n', text, re.S | re.M)
    if not block:
        raise BadInputError(f"{liberty} has no pin {pin}")
    body = block.group(0)
    for timing in re.finditer(r"^      timing\(\) \{\n.*?^      \}\n", body, re.S | re.M):
        if "timing_type : setup_rising;" in timing.group(0):
            body = body[:timing.start()] + body[timing.end():]
            Path(output).write_text(text[:block.start()] + body + text[block.end():])
            print(f"{pin}: setup arc taken out")
            return
    raise BadInputError(f"{pin} has no setup arc in {liberty}")


def reset_arc(liberty, output, reset, pin):
    """The pin's setup arc copied to a reset, which must have none"""
    text = Path(liberty).read_text()
    source = re.search(rf'^    pin\("{re.escape(pin)}"\) \{{\n.*?^    \}}\n', text, re.S | re.M)
    target = re.search(rf'^    pin\("{re.escape(reset)}"\) \{{\n.*?(?=^    \}}\n)', text, re.S | re.M)
    if not source or not target:
        raise BadInputError(f"{liberty} lacks pin {pin} or {reset}")
    arcs = [arc.group(0) for arc in re.finditer(r"^      timing\(\) \{\n.*?^      \}\n", source.group(0), re.S | re.M)
            if "timing_type : setup_rising;" in arc.group(0)]
    if not arcs:
        raise BadInputError(f"{pin} has no setup arc in {liberty}")
    Path(output).write_text(text[:target.end()] + arcs[0] + text[target.end():])
    print(f"{reset}: setup arc of {pin} copied in")


def outputs_without_derates(liberty, output):
    """The clock-to-output arcs without the 5% derates, as the timing tool writes them"""
    text = Path(liberty).read_text()
    count = 0

    def scaled(group):
        nonlocal count
        body = group.group(0)
        if "timing_type : rising_edge;" not in body:
            return body
        count += 1
        factor = 1 / 0.95 if "sdf_cond :" in body else 1 / 1.05
        return re.sub(r"(cell_(?:rise|fall)\(\w+\) \{\n\s*values\()([^)]*)\)", lambda table: table.group(1)
                      + re.sub(r"-?\d+\.?\d*", lambda value: f"{float(value.group(0)) * factor:.5f}",
                               table.group(2)) + ")", body)

    changed = re.sub(r"^(\s+)timing\(\) \{\n.*?^\1\}\n", scaled, text, flags=re.S | re.M)
    if not count:
        raise BadInputError(f"{liberty} has no clock-to-output arc")
    Path(output).write_text(changed)
    print(f"{count} clock-to-output timing groups lost their derates")


if __name__ == "__main__":
    faults = {"sdc": faster_input, "lef": buried_pin, "track": pin_off_track, "liberty": dropped_arc,
              "obstruction": top_obstruction, "gds": top_metal_shape, "reset": reset_arc,
              "derates": outputs_without_derates}
    try:
        faults[sys.argv[1]](*sys.argv[2:])
    except (BadInputError, OSError, KeyError, IndexError, TypeError, RuntimeError) as error:
        print(f"bad inputs: {error}")
        print("usage: view_bad_inputs.py sdc SDC OUT | lef LEF OUT PIN | track LEF OUT PIN TECH_LEF | "
              "liberty LIB OUT PIN | obstruction LEF OUT | gds GDS OUT MAP | reset LIB OUT RESET PIN | "
              "derates LIB OUT")
        sys.exit(1)

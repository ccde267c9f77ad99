#!/usr/bin/env python3
"""Each SRAM's read, input and read-register slacks at both corners, from a sign-off run

macro_clock_table.py SIGNOFF_RUN [CTS_REPORT]
"""
import collections
import os
import re
import sys

CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
MACRO = re.compile(r"^(\S+\.u_sram\.u_macro)(/|\s|$)")
EXPECTED = 7


def slacks(path):
    worst = collections.defaultdict(lambda: None)
    with open(path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) < 7:
                raise SystemExit(f"{path}: unparsed slack line: {line.strip()}")
            kind, slack, endpoint, startpoint = fields[1], float(fields[4]), fields[5], fields[6]
            into, out_of = MACRO.match(endpoint), MACRO.match(startpoint)
            if into:
                macro, key = into.group(1), "input setup" if kind == "max" else "input hold"
            elif out_of and "/A_DOUT" in startpoint:
                macro, key = out_of.group(1), "read setup" if kind == "max" else "read hold"
            else:
                continue
            if worst[(macro, key)] is None or slack < worst[(macro, key)]:
                worst[(macro, key)] = slack
    return worst


def offsets(path):
    found = {}
    with open(path) as report:
        for line in report:
            macro = MACRO.match(line)
            if macro:
                fields = line.split()
                found[macro.group(1)] = (float(fields[1]), float(fields[5]))
    return found


def main():
    if len(sys.argv) not in (2, 3):
        raise SystemExit(__doc__)
    run = sys.argv[1]
    tables = {}
    for corner, name in CORNERS.items():
        path = os.path.join(run, "timing", "func", name, "sta.tsv")
        if not os.path.exists(path):
            raise SystemExit(f"missing {path}")
        tables[corner] = slacks(path)
    built = offsets(sys.argv[2]) if len(sys.argv) == 3 else {}
    columns = [("read setup", "slow"), ("input setup", "slow"), ("input setup", "fast"),
               ("input hold", "slow"), ("input hold", "fast"), ("read hold", "slow"), ("read hold", "fast")]
    print("\t".join(["macro", "designed", "built"] + [f"{key} {corner}" for key, corner in columns]))
    macros = sorted({macro for table in tables.values() for macro, _ in table})
    if len(macros) != EXPECTED:
        raise SystemExit(f"expected {EXPECTED} SRAMs, found {macros}")
    for macro in macros:
        designed, offset = built.get(macro, (None, None))
        row = [macro, "-" if designed is None else f"{designed:.3f}", "-" if offset is None else f"{offset:.3f}"]
        for key, corner in columns:
            value = tables[corner][(macro, key)]
            if value is None:
                raise SystemExit(f"{macro}: no {key} path at the {corner} corner")
            row.append(f"{value:+.3f}")
        print("\t".join(row))


main()

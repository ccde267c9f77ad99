#!/usr/bin/env python3
"""Each cube bank's read, input and read-register slacks at both corners, from a sign-off run

macro_clock_table.py SIGNOFF_RUN [CTS_REPORT]
"""
import collections
import os
import re
import sys

CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
BANK = re.compile(r"^(g_bank\[\d+\])\.u_bank\.")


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
            bank = BANK.match(endpoint) or BANK.match(startpoint)
            if not bank:
                continue
            name = bank.group(1)
            macro = f"{name}.u_bank.u_sram.u_macro"
            if endpoint.startswith(macro + "/"):
                key = "input setup" if kind == "max" else "input hold"
            elif startpoint.startswith(macro + "/") and ".read_data[" in endpoint:
                key = "read setup" if kind == "max" else "read hold"
            else:
                continue
            if worst[(name, key)] is None or slack < worst[(name, key)]:
                worst[(name, key)] = slack
    return worst


def offsets(path):
    found = {}
    with open(path) as report:
        for line in report:
            bank = BANK.match(line)
            if bank:
                fields = line.split()
                found[bank.group(1)] = (float(fields[1]), float(fields[5]))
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
    header = ["bank", "designed", "built"] + [f"{key} {corner}" for key, corner in columns]
    print("\t".join(header))
    banks = sorted({bank for table in tables.values() for bank, _ in table}, key=lambda b: int(b[7:-1]))
    if len(banks) != 4:
        raise SystemExit(f"expected 4 banks, found {banks}")
    for bank in banks:
        designed, offset = built.get(bank, (None, None))
        row = [bank, "-" if designed is None else f"{designed:.3f}", "-" if offset is None else f"{offset:.3f}"]
        for key, corner in columns:
            value = tables[corner][(bank, key)]
            if value is None:
                raise SystemExit(f"{bank}: no {key} path at the {corner} corner")
            row.append(f"{value:+.3f}")
        print("\t".join(row))


main()

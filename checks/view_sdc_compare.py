#!/usr/bin/env python3
# Slacks of the routed block under the hand-off SDC of each corner against those under the
# project's own

import argparse
import sys
from pathlib import Path

# The delays are rounded to 1 ps on the pessimistic side, the reports to 0.1 ps, and the
# register that at_mean_arrival picks may differ between timers by a ps or so.
SAME_NS = 0.002
REPORT_NS = 0.0005

# An output delay counted from a reference register takes a common-path credit between that
# register and the port register, which a number can't carry. With 5% derates on a tree of
# under 2 ns, that credit stays below 0.2 ns. A group's worst path may be such an output.
OUTPUT_CREDIT_NS = 0.2


# Differences of two slacks printed to 0.1 ps are compared with room for the float's last digit
ROUNDING_NS = 1e-9


def verdict(change, low):
    if change > REPORT_NS + ROUNDING_NS or change < low - ROUNDING_NS:
        return "FAIL"
    return "same" if change >= -SAME_NS else "lower"


class CheckError(Exception):
    pass


def slack_text(value):
    return "none" if value is None else f"{value:.4f}"


def read_table(path):
    rows = {}
    lines = Path(path).read_text().splitlines()
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if len(fields) != 6 or fields[0] not in ("group", "port"):
            raise CheckError(f"{path}:{number}: cannot read '{line}'")
        kind, name, direction, check, corner, slack = fields
        value = None if slack == "none" else float(slack)
        rows[(kind, name, check, corner)] = (direction, value)
    if not any(key[0] == "group" for key in rows) or not any(key[0] == "port" for key in rows):
        raise CheckError(f"{path} has no path groups or no ports")
    return rows


def compare(project, hand_off, mode):
    failures = []
    missing = sorted(set(project) - set(hand_off))
    for key in missing:
        failures.append(f"{' '.join(key)}: missing under the hand-off SDC")

    print(f"{mode}: worst slack per path group (ns)")
    print(f"  {'group':<14}{'check':<7}{'corner':<7}{'project':>10}{'hand-off':>10}{'change':>9}")
    for key in sorted(k for k in project if k[0] == "group" and k in hand_off):
        _, name, check, corner = key
        before, after = project[key][1], hand_off[key][1]
        if before is None or after is None:
            change, result = "", "same" if before == after else "FAIL"
        else:
            change = f"{after - before:+.4f}"
            result = verdict(after - before, -OUTPUT_CREDIT_NS)
        print(f"  {name:<14}{check:<7}{corner:<7}{slack_text(before):>10}{slack_text(after):>10}"
              f"{change:>9}  {result}")
        if result == "FAIL":
            failures.append(f"group {name} {check} {corner}: {before} under the project's SDC, "
                            f"{after} under the hand-off SDC")

    widest = {}
    untimed = set()
    for key in sorted(k for k in project if k[0] == "port" and k in hand_off):
        _, name, check, corner = key
        direction, before = project[key]
        after = hand_off[key][1]
        if before is None:
            untimed.add(name)
            continue
        if after is None:
            failures.append(f"port {name} {check} {corner}: untimed under the hand-off SDC")
            continue
        change = after - before
        slot = (direction, check, corner)
        if slot not in widest or abs(change) > abs(widest[slot][1]):
            widest[slot] = (name, change)
        low = -OUTPUT_CREDIT_NS if direction == "output" else -SAME_NS
        if verdict(change, low) == "FAIL":
            failures.append(f"port {name} {check} {corner}: {before:.4f} under the project's SDC, "
                            f"{after:.4f} under the hand-off SDC")

    print(f"{mode}: largest change of a port's slack (ns), {len(untimed)} ports untimed under both")
    for (direction, check, corner), (name, change) in sorted(widest.items()):
        print(f"  {direction:<7}{check:<6}{corner:<5}{change:+.4f} at {name}")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--mode", required=True)
    parser.add_argument("--project", nargs="+", required=True, help="slack tables, one a corner")
    parser.add_argument("--hand-off", nargs="+", required=True,
                        help="slack tables, one a corner, each under that corner's hand-off SDC")
    arguments = parser.parse_args()
    try:
        project, hand_off = {}, {}
        for path in arguments.project:
            project.update(read_table(path))
        for path in arguments.hand_off:
            hand_off.update(read_table(path))
        for label, rows in (("project's", project), ("hand-off", hand_off)):
            corners = {key[3] for key in rows}
            if corners != {"slow", "fast"}:
                raise CheckError(f"the {label} tables cover {sorted(corners)}, not slow and fast")
        failures = compare(project, hand_off, arguments.mode)
    except (CheckError, OSError, ValueError) as error:
        print(f"VIEW SDC FAIL {arguments.mode}: {error}")
        return 1
    for failure in failures[:20]:
        print(f"FAIL  {failure}")
    if failures:
        print(f"VIEW SDC FAIL {arguments.mode}: {len(failures)} differences")
        return 1
    print(f"VIEW SDC PASS {arguments.mode}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

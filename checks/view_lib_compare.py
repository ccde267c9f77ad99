#!/usr/bin/env python3
# Port arcs of the Liberty view against the port timing of the flat block and of sign-off

import argparse
import re
import sys
from pathlib import Path

DERATE_EARLY, DERATE_LATE = 0.95, 1.05
ARCS = {("input", "setup"): "setup", ("input", "hold"): "hold",
        ("output", "setup"): "clock-to-output, late", ("output", "hold"): "clock-to-output, early"}


class CheckError(Exception):
    pass


def port_pattern(pattern):
    return re.compile(re.escape(pattern).replace(r"\*", ".*") + "$")


def read_sdc(path):
    """Clocks (period, uncertainties) and, by port, its clock and delays"""
    clocks, delays = {}, {}
    for line in Path(path).read_text().splitlines():
        line = line.split("#")[0]
        clock = re.search(r"create_clock -name (\S+) -period ([\d.]+)", line)
        if clock:
            clocks[clock.group(1)] = {"period": float(clock.group(2))}
        uncertainty = re.search(r"set_clock_uncertainty -(setup|hold) ([\d.]+) (?:\[get_clocks )?\{?(\w+)", line)
        if uncertainty:
            clocks[uncertainty.group(3)][uncertainty.group(1)] = float(uncertainty.group(2))
        delay = re.search(r"set_(input|output)_delay (.*)\[get_ports (?:\{([^}]*)\}|(\S+?))\]\s*$", line)
        if not delay:
            continue
        words = delay.group(2).replace("[get_clocks {", "").replace("}]", "").split()
        clock = words[words.index("-clock") + 1]
        side = "max" if "-max" in words else "min"
        value = next(float(word) for word in words if re.fullmatch(r"-?\d+(\.\d+)?", word))
        reference = "-reference_pin" in words
        for pattern in (delay.group(3) or delay.group(4)).split():
            delays.setdefault(pattern, {}).update(
                {"direction": delay.group(1), "clock": clock, side: value, "reference": reference})
    return clocks, delays


def port_delays(delays, port):
    found = {}
    for pattern, entry in delays.items():
        if port_pattern(pattern).match(port):
            found.update(entry)
    return found


# Each slack is turned into the arc that it implies, counted from the clock edge at the
# block's clock port. Sign-off's port delays count from a reference register, whose arrival
# its sta.tsv gives without derates, so the 5% derates are put back here.
def arc(direction, check, slack, clock, delays, early, late):
    """The arc that a slack implies; early and late are the reference's arrivals, 0 without one"""
    period, setup, hold = clock["period"], clock.get("setup", 0.0), clock.get("hold", 0.0)
    if direction == "input" and check == "setup":
        return period - setup - (late + delays["max"]) - slack
    if direction == "input":
        return (early + delays["min"]) - hold - slack
    if check == "setup":
        return period - setup - (delays["max"] - early) - slack
    return slack - (delays["min"] - late) + hold


def read_slack_table(path):
    slacks = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        if len(fields) != 6:
            raise CheckError(f"{path}: cannot read '{line}'")
        if fields[0] == "port" and fields[5] != "none":
            slacks[(fields[1], fields[3])] = (fields[2], float(fields[5]))
    return slacks


def read_signoff(folder):
    """Worst slack from each input and at each output, and each clock's reference arrival"""
    slacks, references = {}, {}
    for line in (Path(folder) / "sta.tsv").read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "reference":
            references[fields[1]] = float(fields[3])
        elif fields[0] == "slack" and fields[2] in ("setup", "hold", "output setup", "output hold"):
            check = fields[2].split()[-1]
            port = fields[5] if fields[2].startswith("output") else fields[6]
            direction = "output" if fields[2].startswith("output") else "input"
            if direction == "input" and "/" in port:
                continue
            key = (port, check)
            value = float(fields[4])
            if key not in slacks or value < slacks[key][1]:
                slacks[key] = (direction, value)
    if not slacks or not references:
        raise CheckError(f"{folder}/sta.tsv has no port slacks or no reference arrivals")
    return slacks, references


def arcs_of(slacks, clocks, delays, references, skip):
    found = {}
    for (port, check), (direction, slack) in slacks.items():
        if port in skip:
            continue
        entry = port_delays(delays, port)
        if "max" not in entry or "min" not in entry:
            continue
        mid = references.get(entry["clock"], 0.0) if entry["reference"] else 0.0
        found[(port, direction, check)] = arc(direction, check, slack, clocks[entry["clock"]], entry,
                                              mid * DERATE_EARLY, mid * DERATE_LATE)
    return found


def summary(label, view, other, tolerance, guard_band):
    rows, failures = [], []
    for (direction, check), name in ARCS.items():
        guard = guard_band if direction == "input" else 0.0
        changes = [(view[key] - guard - other[key], key[0]) for key in view
                   if key in other and key[1:] == (direction, check)]
        if not changes:
            rows.append(f"  {name:<24}{'none compared':>10}")
            continue
        worst = max(changes, key=lambda change: abs(change[0]))
        sizes = sorted(abs(change) for change, _ in changes)
        mean = sum(sizes) / len(sizes)
        tenth = sizes[int(0.9 * (len(sizes) - 1))]
        rows.append(f"  {name:<24}{len(changes):>6}{mean:>9.4f}{tenth:>9.4f}{worst[0]:>+9.4f}  {worst[1]}")
        if abs(worst[0]) > tolerance:
            failures.append(f"{label}: {name} differs by {worst[0]:+.4f} ns at {worst[1]}")
    print(f"{label}\n  {'arc':<24}{'ports':>6}{'mean':>9}{'90%':>9}{'worst':>9}  at")
    print("\n".join(rows))
    return failures


# Against sign-off, a positive change is pessimistic: a longer setup, hold or late
# clock-to-output arc, or a shorter early one. Sign-off's table keeps the worst path of each
# endpoint only, so an input whose own worst path ends where another start is worse has no
# figure there. Where the flat block's arc is longer than the one that the table implies
# by more than twice the extraction's difference, the table lacks the input's worst path,
# and the input is judged against the flat block alone for pessimism.
UNLISTED_NS = 0.1


def signoff_summary(label, view, signoff, flat, optimism, pessimism):
    rows, failures = [], []
    unlisted = sorted(key[0] for key in view if key in signoff and key in flat and key[1] == "input"
                      and flat[key] - signoff[key] > UNLISTED_NS)
    for (direction, check), name in ARCS.items():
        sign = -1 if (direction, check) == ("output", "hold") else 1
        changes = sorted((sign * (view[key] - signoff[key]), key[0]) for key in view
                         if key in signoff and key[1:] == (direction, check))
        if not changes:
            rows.append(f"  {name:<24}{'none compared':>10}")
            continue
        low, high = changes[0], changes[-1]
        rows.append(f"  {name:<24}{len(changes):>6}{low[0]:>+9.4f} {low[1]:<16}{high[0]:>+9.4f} {high[1]}")
        if low[0] < -optimism:
            failures.append(f"{label}: {name} is {-low[0]:.4f} ns optimistic at {low[1]}")
        judged = [change for change in changes if change[1] not in unlisted or direction == "output"]
        if judged and judged[-1][0] > pessimism:
            failures.append(f"{label}: {name} is {judged[-1][0]:.4f} ns pessimistic at {judged[-1][1]}")
    print(f"{label}, positive where the view is pessimistic\n"
          f"  {'arc':<24}{'ports':>6}{'least':>9} {'at':<16}{'most':>9} at")
    print("\n".join(rows))
    if unlisted:
        print(f"  inputs whose worst path sign-off's table lacks, judged for pessimism against the flat block: "
              f"{' '.join(sorted(set(unlisted)))}")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", required=True)
    parser.add_argument("--sdc", required=True, help="the hand-off SDC of the corner")
    parser.add_argument("--view", required=True, help="slacks of the top that holds the Liberty view")
    parser.add_argument("--flat", required=True, help="slacks of the flat block under the hand-off SDC")
    parser.add_argument("--signoff", required=True, help="sign-off's timing folder of the mode and corner")
    parser.add_argument("--skip", nargs="*", default=[], help="ports left out, with the reason given where run")
    parser.add_argument("--tolerance", type=float, required=True, help="ns, view against flat")
    parser.add_argument("--guard-band", type=float, required=True, help="ns, added to the setup and hold arcs")
    parser.add_argument("--signoff-bounds", type=float, nargs=2, required=True, metavar=("OPTIMISM", "PESSIMISM"),
                        help="ns, view against sign-off")
    arguments = parser.parse_args()
    optimism, pessimism = arguments.signoff_bounds
    try:
        clocks, delays = read_sdc(arguments.sdc)
        skip = set(arguments.skip)
        view = arcs_of(read_slack_table(arguments.view), clocks, delays, {}, skip)
        flat = arcs_of(read_slack_table(arguments.flat), clocks, delays, {}, skip)
        signoff_slacks, references = read_signoff(arguments.signoff)
        signoff_clocks, signoff_delays = read_sdc(Path(arguments.signoff) / "effective.sdc")
        signoff = arcs_of(signoff_slacks, signoff_clocks, signoff_delays, references, skip)
        failures = [f"{port}: no {ARCS[(direction, check)]} arc in the view"
                    for port, direction, check in sorted(set(flat) | set(signoff))
                    if (port, direction, check) not in view]
        failures += summary(f"{arguments.corner}: view less its guard band against the flat block (ns)",
                            view, flat, arguments.tolerance, arguments.guard_band)
        failures += signoff_summary(f"{arguments.corner}: view against sign-off (ns)", view, signoff, flat,
                                    optimism, pessimism)
    except (CheckError, OSError, ValueError, KeyError, StopIteration) as error:
        print(f"VIEW LIBERTY FAIL {arguments.corner}: {error}")
        return 1
    for failure in failures[:20]:
        print(f"FAIL  {failure}")
    if failures:
        print(f"VIEW LIBERTY FAIL {arguments.corner}: {len(failures)} faults")
        return 1
    print(f"VIEW LIBERTY PASS {arguments.corner}: every arc within {arguments.tolerance} ns of the flat block "
          f"with the {arguments.guard_band} ns guard band, "
          f"and at most {optimism} ns optimistic and {pessimism} ns pessimistic against sign-off")
    return 0


if __name__ == "__main__":
    sys.exit(main())

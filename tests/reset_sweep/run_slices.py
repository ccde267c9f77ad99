#!/usr/bin/env python3
"""Run both scenarios of the reset sweep in slices side by side and judge them from their logs"""

import argparse
import re
import subprocess
import sys
import time
from pathlib import Path

SUMMARY = re.compile(r"^RESET SWEEP (?:RELEASE )?SLICE (-?\d+) to (-?\d+) ps: (\d+) trials, (\d+) failed$")
OUTCOMES = re.compile(r"^RESET SWEEP RELEASE EDGE (\d+): (\d+) refused(?:, lead (-?\d+) to (-?\d+) ps)?; "
                      r"(\d+) carried out(?:, lead (-?\d+) to (-?\d+) ps)?; (\d+) failed$")

# The second scenario runs three trials at each offset, with the access phase at edge 3, 4 and 5.
RELEASE_EDGES = (3, 4, 5)


class Scenario:
    def __init__(self, name, first, last, step, slice_count, per_step, log_prefix):
        self.name = name
        self.step = step
        self.per_step = per_step
        self.log_prefix = log_prefix
        self.ranges = slices(first, last, step, slice_count)


def slices(first, last, step, count):
    trials = (last - first) // step + 1
    size = -(-trials // count)
    ranges = []
    for start in range(0, trials, size):
        end = min(start + size, trials) - 1
        ranges.append((first + start * step, first + end * step))
    return ranges


class Outcome:
    """Count of one outcome at one access edge, with the range of the lead of the fall of rst_n"""

    def __init__(self):
        self.count = 0
        self.low = None
        self.high = None

    def add(self, count, low, high):
        self.count += count
        if count:
            self.low = low if self.low is None else min(self.low, low)
            self.high = high if self.high is None else max(self.high, high)

    def text(self, name, edge):
        if not self.count:
            return f"0 {name}"
        return f"{self.count} {name}, rst_n fell {self.low} to {self.high} ps before edge {edge - 2}"


def add_outcomes(outcomes, lines, name, first, last, count):
    """Add a slice's outcome lines to the totals; 1 if one is missing or they miss a trial"""
    found = {}
    for line in lines:
        match = OUTCOMES.match(line)
        if match:
            found[int(match.group(1))] = [None if value is None else int(value) for value in match.groups()[1:]]
    if sorted(found) != sorted(outcomes):
        print(f"{name} slice {first} to {last} ps: outcome lines for edges {sorted(found)}")
        return 1
    counted = sum(values[0] + values[3] + values[6] for values in found.values())
    if counted != count:
        print(f"{name} slice {first} to {last} ps: outcomes for {counted} of {count} trials")
        return 1
    for edge, values in found.items():
        outcomes[edge][0].add(*values[0:3])
        outcomes[edge][1].add(*values[3:6])
        outcomes[edge][2] += values[6]
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--from-ps", type=int, required=True)
    parser.add_argument("--to-ps", type=int, required=True)
    parser.add_argument("--step-ps", type=int, default=10)
    parser.add_argument("--release-from-ps", type=int, default=-42000,
                        help="E1 - t of the second scenario")
    parser.add_argument("--release-to-ps", type=int, default=42000)
    parser.add_argument("--release-step-ps", type=int, default=10)
    parser.add_argument("--slices", type=int, default=4)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=900, help="seconds a slice")
    parser.add_argument("--logs", type=Path, required=True)
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if (not command or args.to_ps < args.from_ps or args.step_ps <= 0
            or args.release_to_ps < args.release_from_ps or args.release_step_ps <= 0):
        parser.error("give the ranges, the steps and the simulator's command after --")

    scenarios = [
        Scenario("access", args.from_ps, args.to_ps, args.step_ps, args.slices, 1, "slice"),
        Scenario("apb_release", args.release_from_ps, args.release_to_ps, args.release_step_ps,
                 args.slices, len(RELEASE_EDGES), "release_slice"),
    ]

    args.logs.mkdir(parents=True, exist_ok=True)
    pending = [(scenario, first, last) for scenario in scenarios for first, last in scenario.ranges]
    running = {}
    status = {}
    started = time.monotonic()
    while pending or running:
        while pending and len(running) < args.jobs:
            scenario, first, last = pending.pop(0)
            key = (scenario.name, first, last)
            log = args.logs / f"{scenario.log_prefix}_{first}_{last}.log"
            words = command + [f"+scenario={scenario.name}", f"+from_ps={first}", f"+to_ps={last}",
                               f"+step_ps={scenario.step}"]
            handle = log.open("w")
            try:
                process = subprocess.Popen(words, stdout=handle, stderr=subprocess.STDOUT)
            except OSError as error:
                handle.write(f"{error}\n")
                handle.close()
                status[key] = "not started"
                continue
            running[key] = (process, handle, time.monotonic())
        time.sleep(0.2)
        for key, (process, handle, begun) in list(running.items()):
            if process.poll() is None and time.monotonic() - begun > args.timeout:
                process.kill()
                process.wait()
                status[key] = "timed out"
            elif process.poll() is not None:
                status.setdefault(key, process.returncode)
            else:
                continue
            handle.close()
            del running[key]

    # A slice counts only with its summary line for exactly the trials of its range, and with
    # status 0 unless a trial failed. A slice of the second scenario also needs its outcome
    # line for each access edge.
    trials = 0
    failed = 0
    broken = 0
    outcomes = {edge: [Outcome(), Outcome(), 0] for edge in RELEASE_EDGES}
    for scenario in scenarios:
        scenario_trials = 0
        scenario_failed = 0
        for first, last in scenario.ranges:
            key = (scenario.name, first, last)
            log = args.logs / f"{scenario.log_prefix}_{first}_{last}.log"
            lines = log.read_text(errors="replace").splitlines()
            for line in lines:
                if line.startswith("FAIL  "):
                    print(line)
            summaries = [SUMMARY.match(line) for line in lines if SUMMARY.match(line)]
            expected = ((last - first) // scenario.step + 1) * scenario.per_step
            if len(summaries) != 1:
                print(f"{scenario.name} slice {first} to {last} ps: no summary (status {status[key]}), see {log}")
                broken += 1
                continue
            summary = summaries[0]
            count, failures = int(summary.group(3)), int(summary.group(4))
            print(summary.group(0))
            scenario_trials += count
            scenario_failed += failures
            if count != expected or (int(summary.group(1)), int(summary.group(2))) != (first, last):
                print(f"{scenario.name} slice {first} to {last} ps: ran {count} trials of {expected}")
                broken += 1
            elif status[key] != 0 and failures == 0:
                print(f"{scenario.name} slice {first} to {last} ps: status {status[key]} without a failed trial, "
                      f"see {log}")
                broken += 1
            if scenario.per_step > 1:
                broken += add_outcomes(outcomes, lines, scenario.name, first, last, count)
        trials += scenario_trials
        failed += scenario_failed
        print(f"reset sweep, scenario {scenario.name}: {len(scenario.ranges)} slices, {scenario_trials} trials, "
              f"{scenario_failed} failed")

    for edge, (refused, taken, failures) in outcomes.items():
        print(f"access at edge {edge}: {refused.text('refused', edge)}; {taken.text('carried out', edge)}; "
              f"{failures} failed")
    print(f"reset sweep: {sum(len(scenario.ranges) for scenario in scenarios)} slices, "
          f"{time.monotonic() - started:.0f} s")
    if failed or broken or trials == 0:
        extra = f", {broken} slices broken" if broken else ""
        print(f"RESET SWEEP FAIL: {failed} of {trials} trials{extra}")
        return 1
    print(f"RESET SWEEP PASS: {trials} trials")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Run the reset sweep in slices side by side and judge it from their logs"""

import argparse
import re
import subprocess
import sys
import time
from pathlib import Path

SUMMARY = re.compile(r"^RESET SWEEP SLICE (-?\d+) to (-?\d+) ps: (\d+) trials, (\d+) failed$")


def slices(first, last, step, count):
    trials = (last - first) // step + 1
    size = -(-trials // count)
    ranges = []
    for start in range(0, trials, size):
        end = min(start + size, trials) - 1
        ranges.append((first + start * step, first + end * step))
    return ranges


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--from-ps", type=int, required=True)
    parser.add_argument("--to-ps", type=int, required=True)
    parser.add_argument("--step-ps", type=int, default=10)
    parser.add_argument("--slices", type=int, default=4)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=900, help="seconds a slice")
    parser.add_argument("--logs", type=Path, required=True)
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command or args.to_ps < args.from_ps or args.step_ps <= 0:
        parser.error("give a range, a step and the simulator's command after --")

    args.logs.mkdir(parents=True, exist_ok=True)
    pending = slices(args.from_ps, args.to_ps, args.step_ps, args.slices)
    running = {}
    status = {}
    started = time.monotonic()
    while pending or running:
        while pending and len(running) < args.jobs:
            first, last = pending.pop(0)
            log = args.logs / f"slice_{first}_{last}.log"
            words = command + [f"+from_ps={first}", f"+to_ps={last}", f"+step_ps={args.step_ps}"]
            handle = log.open("w")
            try:
                process = subprocess.Popen(words, stdout=handle, stderr=subprocess.STDOUT)
            except OSError as error:
                handle.write(f"{error}\n")
                handle.close()
                status[(first, last)] = "not started"
                continue
            running[(first, last)] = (process, handle, time.monotonic())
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
    # status 0 unless a trial failed.
    trials = 0
    failed = 0
    broken = 0
    for first, last in slices(args.from_ps, args.to_ps, args.step_ps, args.slices):
        log = args.logs / f"slice_{first}_{last}.log"
        lines = log.read_text(errors="replace").splitlines()
        for line in lines:
            if line.startswith("FAIL  "):
                print(line)
        summaries = [SUMMARY.match(line) for line in lines if SUMMARY.match(line)]
        expected = (last - first) // args.step_ps + 1
        if len(summaries) != 1:
            print(f"slice {first} to {last} ps: no summary (status {status[(first, last)]}), see {log}")
            broken += 1
            continue
        summary = summaries[0]
        count, failures = int(summary.group(3)), int(summary.group(4))
        print(summary.group(0))
        trials += count
        failed += failures
        if count != expected or (int(summary.group(1)), int(summary.group(2))) != (first, last):
            print(f"slice {first} to {last} ps: ran {count} trials of {expected}")
            broken += 1
        elif status[(first, last)] != 0 and failures == 0:
            print(f"slice {first} to {last} ps: status {status[(first, last)]} without a failed trial, see {log}")
            broken += 1

    print(f"reset sweep: {len(slices(args.from_ps, args.to_ps, args.step_ps, args.slices))} slices, "
          f"{time.monotonic() - started:.0f} s")
    if failed or broken or trials == 0:
        extra = f", {broken} slices broken" if broken else ""
        print(f"RESET SWEEP FAIL: {failed} of {trials} trials{extra}")
        return 1
    print(f"RESET SWEEP PASS: {trials} trials")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Transitions at the slices' input pins in the top's sign-off timing: write the slice's transition budget from them,
or check them against a budget."""
import argparse
import csv
import math
import os
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from flat_timing import CORNERS, effective_constraints  # noqa: E402

SESSION_SECONDS = 900
HEADER = ["pin", "corner", "smallest_ns", "largest_ns"]


class CheckError(Exception):
    pass


def core_period():
    value = os.environ.get("MCE_CORE_PERIOD", "")
    try:
        return float(value)
    except ValueError:
        raise CheckError(f"MCE_CORE_PERIOD '{value}' is no period in ns")


def measure(signoff, mode, corner, out, threads):
    """{(instance, pin): (min rise, min fall, max rise, max fall)} of one mode and corner."""
    sdc, units = effective_constraints(signoff, mode, corner, core_period())
    table = os.path.join(out, f"{mode}_{corner}.tsv")
    log = os.path.join(out, f"{mode}_{corner}.log")
    environment = dict(os.environ, TRANSITIONS_OUT=table, TRANSITIONS_SDC=str(sdc), TRANSITIONS_UNITS=units,
                       TRANSITIONS_SESSION=os.path.join(signoff, "timing", mode, CORNERS[corner], "sta.tcl"))
    command = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(threads),
               os.path.join(os.path.dirname(os.path.abspath(__file__)), "slice_transitions.tcl")]
    try:
        with open(log, "w") as text:
            result = subprocess.run(command, env=environment, stdout=text, stderr=subprocess.STDOUT,
                                    timeout=SESSION_SECONDS)
    except FileNotFoundError:
        raise CheckError("openroad is not on PATH")
    except subprocess.TimeoutExpired:
        raise CheckError(f"{mode} {corner}: the session ran past {SESSION_SECONDS} s, see {log}")
    if result.returncode != 0 or not os.path.isfile(table):
        raise CheckError(f"{mode} {corner}: the session stopped (exit {result.returncode}), see {log}")

    found = {}
    ended = None
    with open(table) as text:
        for number, line in enumerate(text, 1):
            words = line.rstrip("\n").split("\t")
            try:
                if words[0] == "pin" and len(words) == 7:
                    found[(words[1], words[2])] = tuple(float(value) for value in words[3:])
                    continue
                if words[0] == "end" and len(words) == 2:
                    ended = int(words[1])
                    continue
            except ValueError:
                pass
            raise CheckError(f"{table}:{number}: cannot read '{line.strip()}'")
    if ended is None or ended != len(found) or not found:
        raise CheckError(f"{table} is incomplete")
    return found


def ranges(measured):
    """{(pin, corner): (smallest, largest, where smallest, where largest)} over instances, modes and edges."""
    result = {}
    for (mode, corner), pins in measured.items():
        for (instance, pin), (min_rise, min_fall, max_rise, max_fall) in pins.items():
            low = min(min_rise, min_fall)
            high = max(max_rise, max_fall)
            where = f"{instance} {mode}"
            smallest, largest, low_at, high_at = result.get((pin, corner), (math.inf, -math.inf, "", ""))
            if low < smallest:
                smallest, low_at = low, where
            if high > largest:
                largest, high_at = high, where
            result[(pin, corner)] = (smallest, largest, low_at, high_at)
    return result


def read_budget(path):
    budget = {}
    with open(path) as text:
        rows = [line for line in text if not line.startswith("#")]
    reader = csv.reader(rows)
    if next(reader, None) != HEADER:
        raise CheckError(f"{path} has no header {','.join(HEADER)}")
    for number, words in enumerate(reader, 2):
        try:
            if len(words) != 4 or (words[0], words[1]) in budget:
                raise ValueError
            budget[(words[0], words[1])] = (float(words[2]), float(words[3]))
        except ValueError:
            raise CheckError(f"{path}: cannot read row {number}: {','.join(words)}")
    if not budget:
        raise CheckError(f"{path} gives no budget")
    return budget


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-signoff", required=True, help="the top's sign-off run")
    parser.add_argument("--modes", default="func,shift,mbist")
    parser.add_argument("--corners", default="slow,typ,fast")
    parser.add_argument("--out", required=True, help="folder for the sessions' tables and logs")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--jobs", type=int, default=3)
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--write", help="write the budget, each end moved outward to the next 0.01 ps step, to this file")
    action.add_argument("--budget", help="check every measured transition against this budget")
    args = parser.parse_args()

    try:
        modes = args.modes.split(",")
        corners = args.corners.split(",")
        for corner in corners:
            if corner not in CORNERS:
                raise CheckError(f"unknown corner {corner}")
        os.makedirs(args.out, exist_ok=True)
        pairs = [(mode, corner) for corner in corners for mode in modes]
        with ThreadPoolExecutor(max_workers=args.jobs) as pool:
            results = list(pool.map(lambda pair: measure(args.top_signoff, *pair, args.out, args.threads), pairs))
        measured = dict(zip(pairs, results))
        pins = {pair: set(found) for pair, found in measured.items()}
        if len({frozenset(found) for found in pins.values()}) != 1:
            raise CheckError("the modes and corners time different slice pins")
        found = ranges(measured)

        with open(os.path.join(args.out, "measured.csv"), "w", newline="") as out:
            writer = csv.writer(out)
            writer.writerow(["pin", "corner", "smallest_ns", "largest_ns", "smallest_at", "largest_at"])
            for (pin, corner), (low, high, low_at, high_at) in sorted(found.items()):
                writer.writerow([pin, corner, f"{low:.6f}", f"{high:.6f}", low_at, high_at])

        if args.write:
            with open(args.write, "w", newline="") as out:
                out.write(f"# generated by scripts/slice_transitions.py from the top's sign-off run "
                          f"{os.path.basename(os.path.normpath(args.top_signoff))}: the smallest and largest transition "
                          f"at each slice input pin over the four instances, both edges and the modes "
                          f"{', '.join(modes)}, in ns, each end moved outward to the next 0.01 ps step\n")
                writer = csv.writer(out)
                writer.writerow(HEADER)
                for (pin, corner), (low, high, _, _) in sorted(found.items()):
                    # the sessions print 1 fs steps; each end moves to the 10 fs step beyond
                    low_steps, high_steps = round(low * 1e6), round(high * 1e6)
                    writer.writerow([pin, corner, f"{(-(-low_steps // 10) - 1) / 1e5:.5f}", f"{(high_steps // 10 + 1) / 1e5:.5f}"])
            print(f"slice_transitions: budget of {len(found)} pins and corners written to {args.write}")
            return

        budget = read_budget(args.budget)
        failures = []
        for key in sorted(set(budget) | set(found)):
            pin, corner = key
            if corner not in corners and key in budget:
                continue
            if key not in budget:
                failures.append(f"{pin} at {corner} has no budget")
                continue
            if key not in found:
                failures.append(f"{pin} at {corner} is budgeted but not measured")
                continue
            smallest, largest = budget[key]
            low, high, low_at, high_at = found[key]
            if low < smallest:
                failures.append(f"{pin} at {corner}: {low:.5f} ns ({low_at}) below the smallest budgeted {smallest:.5f} ns")
            if high > largest:
                failures.append(f"{pin} at {corner}: {high:.5f} ns ({high_at}) above the largest budgeted {largest:.5f} ns")
        checked = sum(1 for key in found if key in budget)
        if failures:
            for line in failures[:40]:
                print(f"slice_transitions: {line}")
            raise CheckError(f"FAIL, {len(failures)} pins outside the budget of {args.budget}")
        print(f"slice_transitions: PASS, {checked} pins and corners within {args.budget} on all four slices in "
              f"{', '.join(modes)}")
    except (OSError, ValueError, CheckError) as error:
        sys.exit(f"slice_transitions: {error}")


if __name__ == "__main__":
    main()

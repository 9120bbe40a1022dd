#!/usr/bin/env python3
"""Flat setup and hold of the top with its four slices, one sta session per mode and corner."""
import argparse
import os
import pathlib
import re
import subprocess
import sys

CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
LINE = re.compile(r"^(\w+)\s+(\w+)\s+(setup|hold)\s+wns\s+(-?\d+\.\d+)\s+tns\s+(-?\d+\.\d+)\s+violators\s+(\d+)$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", default="build/signoff/mce_top", help="sign-off folder of the top")
    parser.add_argument("--slice", default="build/signoff/mce_slice", help="sign-off folder of the slice")
    parser.add_argument("--top-netlist", help="default: TOP/layout/final.v")
    parser.add_argument("--slice-netlist", help="default: SLICE/layout/final.v")
    parser.add_argument("--modes", default="func,shift,mbist")
    parser.add_argument("--corners", default="slow,fast")
    parser.add_argument("--out", default="build/checks/flat")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds a session")
    parser.add_argument("--estimate", action="store_true",
                        help="no parasitics and ideal clocks, for databases before routing; never a sign-off result")
    args = parser.parse_args()

    top_netlist = pathlib.Path(args.top_netlist or f"{args.top}/layout/final.v")
    slice_netlist = pathlib.Path(args.slice_netlist or f"{args.slice}/layout/final.v")
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    problems = []
    rows = []
    for corner in args.corners.split(","):
        if corner not in CORNERS:
            sys.exit(f"flat_timing: unknown corner {corner}")
        top_spef = pathlib.Path(f"{args.top}/parasitics/{CORNERS[corner]}.spef")
        slice_spef = pathlib.Path(f"{args.slice}/parasitics/{CORNERS[corner]}.spef")
        needed = [top_netlist, slice_netlist] + ([] if args.estimate else [top_spef, slice_spef])
        missing = [str(path) for path in needed if not path.is_file()]
        if missing:
            problems.append(f"{corner}: missing {', '.join(missing)}")
            continue

        for mode in args.modes.split(","):
            name = f"{mode}_{corner}"
            summary = out / f"{name}.txt"
            summary.unlink(missing_ok=True)
            environment = dict(os.environ, FLAT_MODE=mode, FLAT_CORNER=corner, FLAT_OUT=str(out),
                               FLAT_TOP_NETLIST=str(top_netlist), FLAT_SLICE_NETLIST=str(slice_netlist),
                               FLAT_TOP_SPEF=str(top_spef), FLAT_SLICE_SPEF=str(slice_spef),
                               FLAT_ESTIMATE="1" if args.estimate else "0")
            command = ["sta", "-no_init", "-no_splash", "-exit", "-threads", str(args.threads),
                       str(pathlib.Path(__file__).with_name("flat_timing.tcl"))]
            with open(out / f"{name}.log", "w") as log:
                try:
                    status = subprocess.run(command, env=environment, stdout=log, stderr=subprocess.STDOUT,
                                            timeout=args.timeout).returncode
                except subprocess.TimeoutExpired:
                    problems.append(f"{name}: sta timed out after {args.timeout} s")
                    continue
            if not summary.is_file():
                problems.append(f"{name}: sta stopped with status {status} before its summary, see {out}/{name}.log")
                continue

            checks = set()
            for text in summary.read_text().splitlines():
                found = LINE.match(text.strip())
                if not found or found.group(1) != mode or found.group(2) != corner:
                    problems.append(f"{name}: unreadable summary line '{text}'")
                    continue
                check, worst, total, count = found.group(3), float(found.group(4)), float(found.group(5)), int(found.group(6))
                checks.add(check)
                rows.append((mode, corner, check, worst, total, count))
                if worst < 0:
                    problems.append(f"{name}: {check} wns {worst:.3f} ns, tns {total:.3f} ns, {count} endpoints")
            if checks != {"setup", "hold"}:
                problems.append(f"{name}: summary lacks {', '.join(sorted({'setup', 'hold'} - checks))}")
            elif status != 0 and not any(row[3] < 0 for row in rows if row[:2] == (mode, corner)):
                problems.append(f"{name}: sta stopped with status {status}, see {out}/{name}.log")

    print(f"{'mode':6} {'corner':6} {'check':5} {'wns ns':>8} {'tns ns':>10} {'endpoints':>9}")
    for mode, corner, check, worst, total, count in rows:
        print(f"{mode:6} {corner:6} {check:5} {worst:8.3f} {total:10.3f} {count:9d}")
    if args.estimate:
        print("flat_timing: estimate run without parasitics and with ideal clocks, not a sign-off result")
    for problem in problems:
        print(f"FAIL {problem}")
    if problems or not rows:
        sys.exit(1)
    print("flat_timing: PASS")


if __name__ == "__main__":
    main()

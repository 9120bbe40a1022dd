#!/usr/bin/env python3
"""Flat setup and hold of the top with its four slices, one sta session per mode and corner."""
import argparse
import os
import pathlib
import re
import subprocess
import sys

CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
LINE = re.compile(r"^(\w+)\s+(\w+)\s+(setup|hold)\s+wns\s+(-?\d+\.\d+)\s+tns\s+(-?\d+\.\d+)\s+violators\s+(\d+)$")
PORT_HEADER = ["port", "direction", "setup_ns", "hold_ns"]
ROOT = pathlib.Path(__file__).resolve().parent.parent


def mode_constraints(mode):
    path = ROOT / "constraints" / "mce_top" / f"{mode}.sdc"
    text = path.read_text()
    for name in re.findall(r"^source constraints/mce_top/(\w+)\.sdc$", text, re.M):
        text += mode_constraints(name)
    return text


def fingerprint(text):
    clocks = sorted(re.findall(r"^\s*create_(?:generated_)?clock\b.*?-name (\S+)", text, re.M))
    return clocks, len(re.findall(r"^\s*set_case_analysis\b", text, re.M))


def effective_constraints(top, mode, corner, period):
    """The top's constraints of one mode and corner as its sign-off session resolved and wrote them, with their units."""
    folder = pathlib.Path(top) / "timing" / mode / CORNERS[corner]
    sdc = folder / "effective.sdc"
    script = folder / "sta.tcl"
    missing = [str(path) for path in (sdc, script) if not path.is_file()]
    if missing:
        raise ValueError(f"missing {', '.join(missing)}")

    text = sdc.read_text()
    head = text.splitlines()[:4]
    if "# Created by write_sdc" not in head or "current_design mce_top" not in text.splitlines():
        raise ValueError(f"{sdc} is no write_sdc output of mce_top")

    # the session that wrote it
    session = script.read_text()
    variables = dict(re.findall(r'"(SIGNOFF_\w+)" "([^"]*)"', session))
    sources = re.search(r"^set ::so::sdc \[list (.*)\]$", session, re.M)
    sources = re.findall(r'"([^"]+)"', sources.group(1)) if sources else []
    if (variables.get("SIGNOFF_MODE"), variables.get("SIGNOFF_CORNER")) != (mode, CORNERS[corner]) or \
            len(sources) != 1 or not sources[0].endswith(f"constraints/mce_top/{mode}.sdc"):
        raise ValueError(f"{script} times {variables.get('SIGNOFF_MODE')} {variables.get('SIGNOFF_CORNER')} from {sources}, "
                         f"not {mode} {CORNERS[corner]}")
    # write_sdc gives values in the session's command units and names none of them
    written = session.find("constraints effective.sdc")
    units = re.findall(r"^\s*set_cmd_units ((?:-\w+ \w+ ?)+)$", session[:written], re.M) if written >= 0 else []
    if not units:
        raise ValueError(f"{script}: no set_cmd_units ahead of write_sdc")

    # Clock names and the count of case settings tell the modes apart. The mode files set one object a command.
    if fingerprint(text) != fingerprint(mode_constraints(mode)):
        raise ValueError(f"{sdc} holds clocks and case settings {fingerprint(text)}, "
                         f"constraints/mce_top/{mode}.sdc {fingerprint(mode_constraints(mode))}")

    # The core period, and the reset pins' bound of one core period in every mode, must be the grade's.
    joined = text.replace("\\\n", " ")
    found = re.findall(r"^create_clock -name core_clk -period ([\d.]+)", joined, re.M) + \
        re.findall(r"^set_max_delay .*\s(-?[\d.]+)$", joined, re.M)
    if not found or any(abs(float(value) - float(period)) > 1e-6 for value in found):
        raise ValueError(f"{sdc} was written at core period {sorted(set(found))} ns, not {period} ns")
    return sdc, units[-1].strip()


def port_table_problems(path):
    """What is wrong with a port table that the session wrote, if anything."""
    if not path.is_file():
        return [f"{path}: missing"]
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != PORT_HEADER:
        return [f"{path}: no header {' '.join(PORT_HEADER)}"]
    problems = []
    for number, line in enumerate(lines[1:], 2):
        words = line.split("\t")
        if len(words) != 4 or words[1] not in ("input", "output") or \
                not all(value == "none" or re.fullmatch(r"-?\d+\.\d+", value) for value in words[2:]):
            problems.append(f"{path}:{number}: unreadable line '{line}'")
    if len(lines) < 2:
        problems.append(f"{path}: no port")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", default="build/signoff/mce_top", help="sign-off folder of the top")
    parser.add_argument("--slice", default="build/signoff/mce_slice", help="sign-off folder of the slice")
    parser.add_argument("--top-netlist", help="default: TOP/layout/final.v")
    parser.add_argument("--slice-netlist", help="default: SLICE/layout/final.v")
    parser.add_argument("--modes", default="func,shift,mbist")
    parser.add_argument("--corners", default="slow,fast", help="of slow, typ and fast")
    parser.add_argument("--out", default="build/checks/flat")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds a session")
    parser.add_argument("--trace", default="",
                        help="endpoints (pins, separated by spaces) whose worst setup and hold paths are written in full")
    parser.add_argument("--estimate", action="store_true",
                        help="no parasitics and ideal clocks, for databases before routing; never a sign-off result")
    args = parser.parse_args()

    top_netlist = pathlib.Path(args.top_netlist or f"{args.top}/layout/final.v")
    slice_netlist = pathlib.Path(args.slice_netlist or f"{args.slice}/layout/final.v")
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    # The grade's period comes from the environment only (constraints/grade.tcl), never from this script.
    period = os.environ.get("MCE_CORE_PERIOD")
    if not period:
        sys.exit("flat_timing: MCE_CORE_PERIOD is not set (8.68 for releases 1.0 and 1.1, 8.333 for the 120 MHz grade)")
    print(f"flat_timing: MCE_CORE_PERIOD {period} ns")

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
            ports = out / f"{name}_ports.tsv"
            summary.unlink(missing_ok=True)
            ports.unlink(missing_ok=True)
            environment = dict(os.environ, FLAT_MODE=mode, FLAT_CORNER=corner, FLAT_OUT=str(out),
                               FLAT_TOP_NETLIST=str(top_netlist), FLAT_SLICE_NETLIST=str(slice_netlist),
                               FLAT_TOP_SPEF=str(top_spef), FLAT_SLICE_SPEF=str(slice_spef),
                               FLAT_ESTIMATE="1" if args.estimate else "0", FLAT_TRACE=args.trace,
                               FLAT_EFFECTIVE_SDC="", FLAT_EFFECTIVE_UNITS="")

            # The top's sign-off resolved every port budget against the mean clock arrival at its own registers.
            # The flat design holds the slice registers and SRAM clock pins too, so the mode's SDC would pick
            # another reference pin here. The session therefore reads the constraints that sign-off wrote.
            # An estimate run has no sign-off to follow and keeps the mode's SDC.
            if not args.estimate:
                try:
                    sdc, units = effective_constraints(args.top, mode, corner, period)
                except (ValueError, OSError) as error:
                    problems.append(f"{name}: {error}")
                    continue
                environment.update(FLAT_EFFECTIVE_SDC=str(sdc), FLAT_EFFECTIVE_UNITS=units)
                print(f"flat_timing: {name} constraints {sdc}")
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
                errors = [text.strip() for text in (out / f"{name}.log").read_text(errors="replace").splitlines()
                          if text.startswith("Error")]
                reason = f" ({errors[0]})" if errors else ""
                problems.append(f"{name}: sta stopped with status {status} before its summary{reason}, see {out}/{name}.log")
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
            problems += port_table_problems(ports)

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

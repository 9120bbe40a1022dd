#!/usr/bin/env python3
"""Flat mbist-mode setup and hold along the BIST bus of each slice and on the stream data across the spine."""
import argparse
import os
import pathlib
import re
import subprocess
import sys

sys.path.insert(0, str(pathlib.Path(__file__).parent))
import risk_paths as paths  # noqa: E402

CORNERS = {"slow": ("slow_1p08V_125C", "setup"), "fast": ("fast_1p32V_m40C", "hold")}
SLICES = [f"u_slice{index}" for index in range(4)]
STREAMS = {"vin_data": 32, "vout_data": 48}


def family(names, prefix):
    """Register names without the slice, the mapper's suffix and the bit index."""
    found = []
    for name in names:
        short = re.sub(r"\$.*$", "", name)
        short = re.sub(r"\[\d+\]", "[*]", short)
        if short.startswith(prefix + "/"):
            short = short[len(prefix) + 1:]
        short = re.sub(r"^u_(ref|acc_i|acc_q)/", "*/", short)
        if short not in found:
            found.append(short)
    return ", ".join(sorted(found))


def read_facts(table):
    stages = {}
    streams = {}
    for number, line in enumerate(table.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "stage" and len(fields) == 5 and fields[3].isdigit() and fields[4]:
            stages[(fields[1], fields[2], int(fields[3]))] = fields[4].split(" ")
        elif fields[0] == "stream" and len(fields) == 4 and fields[3].isdigit():
            streams[(fields[1], fields[2])] = int(fields[3])
        else:
            raise paths.ReportError(f"{table}:{number}: unreadable line '{line}'")
    return stages, streams


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", default="build/signoff/mce_top", help="sign-off folder of the top")
    parser.add_argument("--slice", default="build/signoff/mce_slice", help="sign-off folder of the slice")
    parser.add_argument("--top-netlist", help="default: TOP/layout/final.v")
    parser.add_argument("--slice-netlist", help="default: SLICE/layout/final.v")
    parser.add_argument("--out", default="build/risks/spine_bist")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds a session")
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for stale in list(out.glob("*.rpt")) + list(out.glob("*.tsv")):
        stale.unlink()
    top_netlist = args.top_netlist or f"{args.top}/layout/final.v"
    slice_netlist = args.slice_netlist or f"{args.slice}/layout/final.v"

    problems = []
    facts = {}
    for corner, (extraction, check) in CORNERS.items():
        needed = [top_netlist, slice_netlist, f"{args.top}/parasitics/{extraction}.spef",
                  f"{args.slice}/parasitics/{extraction}.spef"]
        missing = [path for path in needed if not pathlib.Path(path).is_file()]
        if missing:
            sys.exit(f"FAIL risk_spine_bist: missing {', '.join(missing)}")
        environment = dict(os.environ, FLAT_MODE="mbist", FLAT_CORNER=corner, FLAT_OUT=str(out / f"flat_{corner}"),
                           FLAT_TOP_NETLIST=top_netlist, FLAT_SLICE_NETLIST=slice_netlist,
                           FLAT_TOP_SPEF=needed[2], FLAT_SLICE_SPEF=needed[3], FLAT_ESTIMATE="0", RISK_OUT=str(out))
        command = ["sta", "-no_init", "-no_splash", "-exit", "-threads", str(args.threads),
                   str(pathlib.Path(__file__).with_name("risk_spine_bist.tcl"))]
        log = out / f"sta_{corner}.log"
        with open(log, "w") as stream:
            try:
                status = subprocess.run(command, env=environment, stdout=stream, stderr=subprocess.STDOUT,
                                        timeout=args.timeout).returncode
            except subprocess.TimeoutExpired:
                sys.exit(f"FAIL risk_spine_bist: {corner} session timed out after {args.timeout} s")
        if status != 0 or "risk_spine_bist: done" not in log.read_text():
            sys.exit(f"FAIL risk_spine_bist: {corner} session stopped with status {status}, see {log}")
        try:
            facts[corner] = read_facts(out / f"facts_{corner}.tsv")
        except paths.ReportError as error:
            sys.exit(f"FAIL risk_spine_bist: {error}")
    if facts["slow"] != facts["fast"]:
        problems.append("the register stages differ between the slow and the fast session")
    stages, streams = facts["slow"]

    rows = []
    for slice_name in SLICES:
        for direction in ("out", "back"):
            hops = sorted(hop for (name, way, hop) in stages if (name, way) == (slice_name, direction))
            if not hops or hops != list(range(len(hops))):
                problems.append(f"{slice_name} {direction}: stages {hops}")
                continue
            for hop in hops:
                if direction == "back" and hop == hops[-1]:
                    continue
                source = family(stages[(slice_name, direction, hop)], slice_name)
                if (slice_name, direction, hop + 1) in stages:
                    target = family(stages[(slice_name, direction, hop + 1)], slice_name)
                else:
                    target = "macro BIST inputs"
                slacks = {}
                for corner, (_, check) in CORNERS.items():
                    try:
                        worst = paths.worst(out / f"{slice_name}_{direction}_{hop}_{check}.rpt")
                    except paths.ReportError as error:
                        problems.append(str(error))
                        continue
                    slacks[check] = worst
                    if worst.slack < 0:
                        problems.append(f"{slice_name} {direction} hop {hop}: {check} slack {worst.slack:.3f} ns")
                rows.append(dict(slice=slice_name, way=direction, hop=hop, source=source, target=target, **slacks))
        for bus, width in STREAMS.items():
            if streams.get((slice_name, bus)) != width:
                problems.append(f"{slice_name} {bus}: {streams.get((slice_name, bus))} pins, expected {width}")
            slacks = {}
            for corner, (_, check) in CORNERS.items():
                try:
                    worst = paths.worst(out / f"{slice_name}_{bus}_{check}.rpt")
                except paths.ReportError as error:
                    problems.append(str(error))
                    continue
                slacks[check] = worst
                if worst.slack < 0:
                    problems.append(f"{slice_name} {bus}: {check} slack {worst.slack:.3f} ns")
            rows.append(dict(slice=slice_name, way="stream", hop=bus, source=bus, target=f"{width} bits", **slacks))

    def slack(row, check):
        return f"{row[check].slack:.3f}" if check in row else "-"

    with open(out / "results.tsv", "w") as table:
        table.write("slice\tdirection\thop\tfrom\tto\tsetup_slow_ns\tsetup_path\thold_fast_ns\thold_path\n")
        for row in rows:
            table.write("\t".join([row["slice"], row["way"], str(row["hop"]), row["source"], row["target"],
                                   slack(row, "setup"), f"{row['setup'].start} -> {row['setup'].end}" if "setup" in row else "-",
                                   slack(row, "hold"), f"{row['hold'].start} -> {row['hold'].end}" if "hold" in row else "-"])
                        + "\n")
    print(f"{'slice':9} {'way':6} {'hop':9} {'setup':>7} {'hold':>7}  from -> to")
    for row in rows:
        print(f"{row['slice']:9} {row['way']:6} {str(row['hop']):9} {slack(row, 'setup'):>7} {slack(row, 'hold'):>7}  "
              f"{row['source']} -> {row['target']}")
    for slice_name in SLICES:
        out_count = len([key for key in stages if key[:2] == (slice_name, "out")]) - 1
        back_count = len([key for key in stages if key[:2] == (slice_name, "back")]) - 2
        print(f"{slice_name}: {out_count} registers from u_mbist to the macro pins, "
              f"{back_count} from the macro read data to u_mbist's fail registers")
    for problem in problems:
        print(f"FAIL {problem}")
    if problems or not rows:
        sys.exit(1)
    print("risk_spine_bist: PASS")


if __name__ == "__main__":
    main()

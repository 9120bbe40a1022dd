#!/usr/bin/env python3
"""Worst setup path of the top alone and of the flat design at the slow corner, with and without the scan ports."""
import argparse
import json
import os
import pathlib
import subprocess
import sys

sys.path.insert(0, str(pathlib.Path(__file__).parent))
import risk_paths as paths  # noqa: E402

SLOW = "slow_1p08V_125C"


def run(command, environment, log_path, timeout, done):
    with open(log_path, "w") as log:
        try:
            status = subprocess.run(command, env=environment, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            return f"timed out after {timeout} s"
    if status != 0 or done not in log_path.read_text():
        return f"stopped with status {status}, see {log_path}"
    return None


def read_paths(table):
    """The session's worst slack, the bound and every path at or under it."""
    worst = bound = None
    listed = []
    if not table.is_file():
        raise paths.ReportError(f"missing {table}")
    for number, line in enumerate(table.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "worst" and len(fields) == 2:
            worst = float(fields[1])
        elif fields[0] == "bound" and len(fields) == 4:
            bound, limit, count = float(fields[1]), int(fields[2]), int(fields[3])
            if count >= limit:
                raise paths.ReportError(f"{table}: {count} paths at or under the bound reach the limit of {limit}")
        elif fields[0] in ("first", "all") and len(fields) == 6 and fields[2] in ("scan", "functional"):
            if fields[0] == "all":
                listed.append(dict(slack=float(fields[1]), kind=fields[2], start=fields[3], end=fields[4],
                                   scan_pins=fields[5]))
        else:
            raise paths.ReportError(f"{table}:{number}: unreadable line '{line}'")
    if worst is None or bound is None or not listed:
        raise paths.ReportError(f"{table}: no worst slack, bound or path")
    return worst, bound, listed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", default="build/signoff/mce_top", help="sign-off folder of the top")
    parser.add_argument("--slice", default="build/signoff/mce_slice", help="sign-off folder of the slice")
    parser.add_argument("--top-netlist", help="default: TOP/layout/final.v")
    parser.add_argument("--slice-netlist", help="default: SLICE/layout/final.v")
    parser.add_argument("--slice-views", default="build/mce_slice/views", help="abstract views of the slice")
    parser.add_argument("--modes", default="func,mbist")
    parser.add_argument("--views", default="top,flat")
    parser.add_argument("--out", default="build/risks/functional_margin")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds a session")
    parser.add_argument("--group-count", type=int, default=200, help="paths a group in the first search")
    parser.add_argument("--limit", type=int, default=20000, help="paths at most under the bound")
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for stale in list(out.glob("*.tsv")) + list(out.glob("*.rpt")):
        stale.unlink()
    flow_home = os.environ.get("FLOW_HOME", "")
    pdk_root = os.environ.get("PDK_ROOT", "")
    libraries = [f"{flow_home}/platforms/ihp-sg13g2/lib/sg13g2_stdcell_{SLOW}.lib",
                 f"{pdk_root}/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_{SLOW}.lib",
                 f"{args.slice_views}/mce_slice_slow.lib"]
    report = pathlib.Path(f"{args.top}/report.json")
    inputs = {"top": libraries + [f"{args.top}/layout/final.odb", f"{args.top}/parasitics/{SLOW}.spef", str(report)],
              "flat": [args.top_netlist or f"{args.top}/layout/final.v", args.slice_netlist or f"{args.slice}/layout/final.v",
                       f"{args.top}/parasitics/{SLOW}.spef", f"{args.slice}/parasitics/{SLOW}.spef"]}
    views = args.views.split(",")
    if any(view not in inputs for view in views):
        sys.exit(f"FAIL functional_margin: views are top and flat, not {args.views}")
    missing = [path for view in views for path in inputs[view] if not pathlib.Path(path).is_file()]
    if missing:
        sys.exit(f"FAIL functional_margin: missing {', '.join(missing)}")
    figures = json.loads(report.read_text())["figures"] if "top" in views else {}

    script = str(pathlib.Path(__file__).with_name("functional_margin.tcl"))
    problems = []
    rows = []
    for view in views:
        for mode in args.modes.split(","):
            name = f"{view}_{mode}"
            environment = dict(os.environ, MARGIN_VIEW=view, MARGIN_MODE=mode, MARGIN_OUT=str(out),
                               MARGIN_GROUP_COUNT=str(args.group_count), MARGIN_LIMIT=str(args.limit))
            if view == "top":
                environment.update(MARGIN_LIBRARIES=":".join(libraries), MARGIN_TOP_ODB=inputs["top"][3],
                                   MARGIN_TOP_SPEF=inputs["top"][4])
                command = ["openroad", "-no_splash", "-no_init", "-threads", str(args.threads), "-exit", script]
            else:
                environment.update(FLAT_MODE=mode, FLAT_CORNER="slow", FLAT_OUT=str(out / f"flat_{mode}"),
                                   FLAT_TOP_NETLIST=inputs["flat"][0], FLAT_SLICE_NETLIST=inputs["flat"][1],
                                   FLAT_TOP_SPEF=inputs["flat"][2], FLAT_SLICE_SPEF=inputs["flat"][3], FLAT_ESTIMATE="0")
                command = ["sta", "-no_init", "-no_splash", "-exit", "-threads", str(args.threads), script]
            failure = run(command, environment, out / f"{name}.log", args.timeout, "functional_margin: done")
            if failure:
                problems.append(f"{name}: session {failure}")
                continue
            try:
                worst, bound, listed = read_paths(out / f"{name}.tsv")
                everything = min(listed, key=lambda entry: entry["slack"])
                functional = [entry for entry in listed if entry["kind"] == "functional"]
                if not functional:
                    raise paths.ReportError(f"{name}: no functional path at or under the bound {bound:.3f} ns")
                best = min(functional, key=lambda entry: entry["slack"])
                if abs(everything["slack"] - worst) > 1e-6:
                    raise paths.ReportError(f"{name}: listed worst {everything['slack']:.6f} ns is not the session's "
                                            f"{worst:.6f} ns")
                for label, entry in (("all", everything), ("functional", best)):
                    reported = paths.worst(out / f"{name}_{label}.rpt")
                    if abs(reported.slack - entry["slack"]) > 1e-4:
                        raise paths.ReportError(f"{name}_{label}.rpt: slack {reported.slack} is not {entry['slack']:.4f}")
            except paths.ReportError as error:
                problems.append(str(error))
                continue
            scan_worse = [entry for entry in listed if entry["kind"] == "scan" and entry["slack"] < best["slack"]]
            rows.append(dict(view=view, mode=mode, worst=everything, functional=best, scan_worse=len(scan_worse)))
            if view == "top":
                signed = figures.get(f"setup_slack_{mode}_{SLOW}_ns")
                if signed is None or abs(signed - worst) > 0.0005:
                    problems.append(f"{name}: worst {worst:.4f} ns differs from the sign-off's {signed} ns")
            for entry in (everything, best):
                if entry["slack"] < 0:
                    problems.append(f"{name}: setup slack {entry['slack']:.3f} ns from {entry['start']} to {entry['end']}")

    with open(out / "results.tsv", "w") as table:
        table.write("view\tmode\tworst_ns\tworst_start\tworst_end\tfunctional_ns\tfunctional_start\tfunctional_end"
                    "\tscan_paths_worse\n")
        for row in rows:
            table.write("\t".join([row["view"], row["mode"], f"{row['worst']['slack']:.3f}", row["worst"]["start"],
                                   row["worst"]["end"], f"{row['functional']['slack']:.3f}", row["functional"]["start"],
                                   row["functional"]["end"], str(row["scan_worse"])]) + "\n")
    print(f"{'view':5} {'mode':6} {'all ns':>7} {'no scan':>7} {'scan paths worse':>16}  worst path without scan")
    for row in rows:
        print(f"{row['view']:5} {row['mode']:6} {row['worst']['slack']:7.3f} {row['functional']['slack']:7.3f} "
              f"{row['scan_worse']:16d}  {row['functional']['start']} -> {row['functional']['end']}")
    for problem in problems:
        print(f"FAIL {problem}")
    if problems or not rows:
        sys.exit(1)
    print("functional_margin: PASS")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Worst setup and hold slack by path class, mode and corner, for one level's sign-off run."""
import argparse
import concurrent.futures
import csv
import os
import pathlib
import re
import subprocess
import sys

SCRIPT = pathlib.Path(__file__).resolve().parent / "path_classes.tcl"
ROOT = SCRIPT.parent.parent
CHECKS = {"max": "setup", "min": "hold"}
COLUMNS = ["level", "mode", "corner", "check", "class", "status", "slack", "endpoints", "startpoint", "launch_clock",
           "endpoint", "capture_clock", "launch_edge", "capture_edge"]


class RunError(Exception):
    pass


def corner_folder(timing, mode, role):
    folders = sorted(path.name for path in (timing / mode).glob(f"{role}_*") if path.is_dir())
    if len(folders) != 1:
        raise RunError(f"{timing / mode}: {len(folders)} corner folders for {role}, expected one")
    return folders[0]


def session_inputs(folder, level, mode, corner):
    """Liberty files and corner role as the sign-off run's own script names them."""
    script = folder / "timing" / mode / corner / "sta.tcl"
    if not script.is_file():
        raise RunError(f"missing {script}")
    text = script.read_text()
    libraries = re.search(r'^set ::so::libs \[list (.*)\]$', text, re.M)
    constraints = re.search(r'^set ::so::sdc \[list (.*)\]$', text, re.M)
    role = re.search(r'"SIGNOFF_ROLE" "([^"]+)"', text)
    if not (libraries and constraints and role):
        raise RunError(f"{script}: no Liberty list, SDC list or corner role")
    libraries = re.findall(r'"([^"]+)"', libraries.group(1))
    sdc = re.findall(r'"([^"]+)"', constraints.group(1))
    if len(sdc) != 1 or not sdc[0].endswith(f"constraints/{level}/{mode}.sdc"):
        raise RunError(f"{script}: times {sdc}, not the {level} {mode} constraints")
    inputs = dict(liberty=libraries, odb=folder / "layout" / "final.odb",
                  spef=folder / "parasitics" / f"{corner}.spef", role=role.group(1))
    for path in libraries + [inputs["odb"], inputs["spef"]]:
        if not pathlib.Path(path).is_file():
            raise RunError(f"missing {path}")
    return inputs


def record_period(folder, mode, corner):
    """The core period the run of record was timed at, from its effective constraints."""
    text = (folder / "timing" / mode / corner / "effective.sdc").read_text()
    found = re.search(r"create_clock -name core_clk -period ([\d.]+)", text) or re.search(r"set_max_delay ([\d.]+)", text)
    return float(found.group(1)) if found else None


def record_worst(folder, mode, corner):
    worst = {}
    for line in (folder / "timing" / mode / corner / "sta.tsv").read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "worst" and len(fields) == 3:
            worst[fields[1]] = float(fields[2])
    return worst


def clock_edges(report):
    """Launch and capture edges of one path report, as 'clock edge time'."""
    edges = []
    for line in report.read_text().splitlines():
        found = re.match(r"\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock (\S+) \((rise|fall) edge\)$", line)
        if found:
            edges.append(f"{found.group(3)} {found.group(4)} {float(found.group(1)):.4f}")
            continue
        found = re.match(r"\s*(-?[\d.]+)\s+(-?[\d.]+)\s+(max_delay|min_delay)$", line)
        if found:
            edges.append(f"{found.group(3)} {float(found.group(1)):.4f}")
    if len(edges) == 1 and edges[0].startswith(("max_delay", "min_delay")):
        edges.insert(0, "unclocked")
    if len(edges) != 2:
        raise RunError(f"{report}: {len(edges)} clock edges read, expected launch and capture")
    return edges


def run_session(folder, level, mode, corner, inputs, out, timeout):
    work = out / "sessions" / f"{mode}.{corner}"
    work.mkdir(parents=True, exist_ok=True)
    for stale in work.glob("*"):
        stale.unlink()
    environment = dict(os.environ, CLASSES_LEVEL=level, CLASSES_MODE=mode, CLASSES_CORNER=corner,
                       CLASSES_ROLE=inputs["role"], CLASSES_LIBERTY=":".join(inputs["liberty"]),
                       CLASSES_ODB=str(inputs["odb"]), CLASSES_SPEF=str(inputs["spef"]), CLASSES_OUT=str(work),
                       CLASSES_ROOT=str(ROOT))
    log = out / f"{mode}.{corner}.log"
    command = ["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit", str(SCRIPT)]
    with open(log, "w") as stream:
        try:
            status = subprocess.run(command, env=environment, cwd=work, stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            raise RunError(f"{mode} {corner}: timed out after {timeout} s, see {log}")
    if status != 0 or "path_classes: done" not in log.read_text():
        raise RunError(f"{mode} {corner}: session stopped with status {status}, see {log}")
    return read_table(work, level, mode, corner)


def read_table(work, level, mode, corner):
    table = work / "classes.tsv"
    rows, worst, ended = [], {}, False
    for number, line in enumerate(table.read_text().splitlines(), 1):
        fields = line.split("\t")
        base = dict(level=level, mode=mode, corner=corner)
        if fields[0] == "worst" and len(fields) == 3:
            worst[fields[1]] = float(fields[2])
        elif fields[0] == "empty" and len(fields) == 2:
            for side in CHECKS:
                rows.append(dict(base, check=CHECKS[side], **{"class": fields[1]}, status="no start pins"))
        elif fields[0] == "none" and len(fields) == 3:
            rows.append(dict(base, check=CHECKS[fields[2]], **{"class": fields[1]}, status="no path"))
        elif fields[0] == "class" and len(fields) == 9:
            name, side, slack, count, start, launch, end, capture = fields[1:]
            launch_edge, capture_edge = clock_edges(work / f"{name}.{side}.rpt")
            rows.append(dict(base, check=CHECKS[side], **{"class": name}, status="timed", slack=f"{float(slack):.4f}",
                             endpoints=int(count), startpoint=start, launch_clock=launch, endpoint=end,
                             capture_clock=capture, launch_edge=launch_edge, capture_edge=capture_edge))
        elif fields[0] == "end" and len(fields) == 1:
            ended = True
        else:
            raise RunError(f"{table}:{number}: unreadable line '{line}'")
    if not ended or set(worst) != set(CHECKS):
        raise RunError(f"{table}: incomplete")
    return rows, worst


def text_table(rows):
    shown = ["mode", "corner", "check", "class", "slack", "endpoints", "startpoint", "endpoint", "launch_edge",
             "capture_edge"]
    cells = [shown] + [[str(row.get(key, "")) if row["status"] == "timed" or key in shown[:4] else
                        (row["status"] if key == "slack" else "-") for key in shown] for row in rows]
    widths = [max(len(line[column]) for line in cells) for column in range(len(shown))]
    return "\n".join("  ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip() for line in cells)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=pathlib.Path, help="sign-off output folder of one level")
    parser.add_argument("--level", required=True, choices=["mce_top", "mce_slice"])
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--threads", type=int, default=1, help="sessions at once")
    parser.add_argument("--modes", default="func,shift,mbist")
    parser.add_argument("--corners", default="slow,fast", help="corner roles, matched to the timing folders")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds a session")
    args = parser.parse_args()
    args.folder = args.folder.resolve()
    args.out = args.out.resolve()

    period = os.environ.get("MCE_CORE_PERIOD", "")
    try:
        period = float(period)
    except ValueError:
        sys.exit(f"path_classes: MCE_CORE_PERIOD '{period}' is no core period in ns")
    if args.threads < 1:
        sys.exit("path_classes: --threads must be at least 1")

    args.out.mkdir(parents=True, exist_ok=True)
    for stale in ["path_classes.csv", "path_classes.txt", "failures.txt"]:
        (args.out / stale).unlink(missing_ok=True)

    # sessions to run
    failures, jobs = [], []
    for mode in args.modes.split(","):
        for role in args.corners.split(","):
            try:
                corner = corner_folder(args.folder / "timing", mode, role)
                jobs.append((mode, corner, session_inputs(args.folder, args.level, mode, corner)))
            except RunError as error:
                failures.append(str(error))

    rows, agreement = [], []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.threads) as pool:
        futures = {pool.submit(run_session, args.folder, args.level, mode, corner, inputs, args.out, args.timeout):
                   (mode, corner) for mode, corner, inputs in jobs}
        for future in concurrent.futures.as_completed(futures):
            mode, corner = futures[future]
            try:
                session_rows, worst = future.result()
            except (RunError, OSError) as error:
                failures.append(str(error))
                continue
            rows += session_rows

            # The run of record is the reference when it was timed at the same period.
            recorded = record_worst(args.folder, mode, corner)
            same_period = record_period(args.folder, mode, corner) == period
            for side in CHECKS:
                difference = worst[side] - recorded[side] if side in recorded else None
                agreement.append(f"{mode} {corner} {CHECKS[side]}: session {worst[side]:.4f}, run of record "
                                 f"{recorded.get(side, 'missing')}")
                if same_period and (difference is None or abs(difference) > 0.001):
                    failures.append(f"{mode} {corner} {CHECKS[side]}: worst slack {worst[side]:.4f} differs from the "
                                    f"run of record's {recorded.get(side)} at the same period")

    order = {name: index for index, name in enumerate(args.modes.split(","))}
    rows.sort(key=lambda row: (order[row["mode"]], row["corner"], row["check"] != "setup"))
    with open(args.out / "path_classes.csv", "w", newline="") as stream:
        writer = csv.DictWriter(stream, fieldnames=COLUMNS, restval="-")
        writer.writeheader()
        writer.writerows(rows)
    summary = [f"{args.level} from {args.folder}, MCE_CORE_PERIOD {period}", "", text_table(rows), "",
               "worst slack against the run of record:"] + sorted(agreement)
    (args.out / "path_classes.txt").write_text("\n".join(summary) + "\n")

    if failures:
        (args.out / "failures.txt").write_text("\n".join(failures) + "\n")
        for failure in failures:
            print(f"path_classes: {failure}", file=sys.stderr)
        sys.exit(1)
    print(f"path_classes: {len(rows)} rows in {args.out / 'path_classes.csv'}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Check the slice's port budgets at all four slices in the top's sign-off timing, in every mode and corner."""
import argparse
import csv
import hashlib
import json
import os
import re
import subprocess
import sys

CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
MODES = ("func", "shift", "mbist")
# the clock uncertainty of every mode in both levels' SDC, which the slice's output budgets leave to the capture
UNCERTAINTY_SETUP = 0.26
UNCERTAINTY_HOLD = 0.05
# the slice's mean insertion is a midpoint of its own late and early timing, so it is derated as the top derates
DERATE_LATE = 1.05
DERATE_EARLY = 0.95
SESSION_SECONDS = 1800
# Outside shift, scan_en is held at 0, so the slice's scan pins carry no data that any register takes. Their budgets in
# these modes are listed with the figures but not judged, and the flat timing check times the chain paths whole.
NOT_JUDGED = {("func", "scan_"), ("mbist", "scan_")}


class CheckError(Exception):
    pass


def need(path):
    if not os.path.isfile(path):
        raise CheckError(f"missing {path}")
    return path


def read_budgets(path):
    budgets = {}
    with open(need(path), newline="") as text:
        for row in csv.DictReader(text):
            if row.get("kind") != "budget":
                continue
            try:
                budgets[(row["mode"], row["port"])] = (row["direction"], row["clock"], float(row["min_ns"]),
                                                       float(row["max_ns"]))
            except (KeyError, ValueError):
                raise CheckError(f"{path}: cannot read the row {row}")
    for mode in MODES:
        if not any(key[0] == mode for key in budgets):
            raise CheckError(f"{path} holds no budget for the mode {mode}")
    return budgets


def figure(report, name):
    value = report["figures"].get(name)
    if not isinstance(value, (int, float)):
        raise CheckError(f"the slice's sign-off report has no figure {name}")
    return float(value)


def signoff_libraries(signoff, mode, corner_name):
    script = need(os.path.join(signoff, "timing", mode, corner_name, "sta.tcl"))
    with open(script) as text:
        found = re.search(r'^set ::so::libs \[list (.*)\]$', text.read(), re.M)
    if found is None:
        raise CheckError(f"{script} names no libraries")
    return re.findall(r'"([^"]+)"', found.group(1))


def run_session(environment, out_file, log_file, threads):
    environment = dict(os.environ, HANDOFF_OUT=out_file, **environment)
    command = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(threads),
               os.path.join(os.path.dirname(os.path.abspath(__file__)), "handoff_slice_placements.tcl")]
    try:
        with open(log_file, "w") as log:
            result = subprocess.run(command, env=environment, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=SESSION_SECONDS)
    except FileNotFoundError:
        raise CheckError("openroad is not on PATH")
    except subprocess.TimeoutExpired:
        raise CheckError(f"a session ran past {SESSION_SECONDS} s, see {log_file}")
    if result.returncode != 0 or not os.path.isfile(out_file):
        raise CheckError(f"a session stopped (exit {result.returncode}), see {log_file}")

    found = {"worst": {}, "clocks": {}, "instances": {}, "clk": {}, "pins": []}
    ended = False
    with open(out_file) as text:
        for number, line in enumerate(text, 1):
            words = line.rstrip("\n").split("\t")
            try:
                if words[0] == "worst" and len(words) == 3:
                    found["worst"][words[1]] = float(words[2])
                elif words[0] == "clock" and len(words) == 3:
                    found["clocks"][words[1]] = float(words[2])
                elif words[0] == "inst" and len(words) == 3:
                    found["instances"][words[1]] = words[2]
                elif words[0] == "clk" and len(words) == 5:
                    found["clk"][(words[1], words[2], words[3])] = float(words[4])
                elif words[0] == "pin" and len(words) == 12:
                    values = [None if value == "none" else float(value) for value in words[4:]]
                    found["pins"].append((words[1], words[2], words[3], values))
                elif words == ["end"]:
                    ended = True
                else:
                    raise ValueError
            except ValueError:
                raise CheckError(f"{out_file}:{number}: cannot read '{line.strip()}'")
    if not ended or len(found["instances"]) != 4 or not found["pins"]:
        raise CheckError(f"{out_file} is incomplete or does not hold four slices")
    return found


def judge(session, budgets, mode, corner, insertion, rows):
    failures = []
    untimed = 0
    for instance, port, direction, values in session["pins"]:
        if (mode, port) not in budgets:
            continue
        budget_direction, clock, low, high = budgets[(mode, port)]
        if budget_direction != direction:
            raise CheckError(f"{port} is an {direction} of {instance} but an {budget_direction} in the budgets")
        if clock not in session["clocks"]:
            raise CheckError(f"{mode}: the budget clock {clock} of {port} is not a clock of the top")
        try:
            late = session["clk"][(instance, clock, "max")] + DERATE_LATE * insertion[clock]
            early = session["clk"][(instance, clock, "min")] + DERATE_EARLY * insertion[clock]
        except KeyError:
            raise CheckError(f"{mode} {corner}: {clock} reaches no clock pin of {instance}")
        arrival_max = [value for value in values[0:2] if value is not None]
        arrival_min = [value for value in values[2:4] if value is not None]
        if direction == "input":
            used_max = max(arrival_max) - late if arrival_max else None
            used_min = min(arrival_min) - early if arrival_min else None
        else:
            required_max = [arrival + slack for arrival, slack in zip(values[0:2], values[4:6])
                            if arrival is not None and slack is not None]
            required_min = [arrival - slack for arrival, slack in zip(values[2:4], values[6:8])
                            if arrival is not None and slack is not None]
            period = session["clocks"][clock]
            used_max = period + late - UNCERTAINTY_SETUP - min(required_max) if required_max else None
            used_min = early + UNCERTAINTY_HOLD - max(required_min) if required_min else None

        status = "met"
        if any(mode == quiet_mode and port.startswith(prefix) for quiet_mode, prefix in NOT_JUDGED):
            rows.append([mode, corner, instance, session["instances"][instance], port, direction, clock,
                         f"{low:.3f}", f"{high:.3f}", "" if used_min is None else f"{used_min:.3f}",
                         "" if used_max is None else f"{used_max:.3f}", "not judged, scan_en is 0"])
            continue
        if used_max is None or used_min is None:
            status = "no path in the top"
            untimed += 1
        if used_max is not None and used_max > high:
            status = "over"
            failures.append(f"{mode} {corner}: {instance}/{port} uses {used_max:.3f} ns of its {high:.3f} ns maximum")
        if used_min is not None and used_min < low:
            status = "over"
            failures.append(f"{mode} {corner}: {instance}/{port} comes to {used_min:.3f} ns, under its "
                            f"{low:.3f} ns minimum")
        rows.append([mode, corner, instance, session["instances"][instance], port, direction, clock,
                     f"{low:.3f}", f"{high:.3f}", "" if used_min is None else f"{used_min:.3f}",
                     "" if used_max is None else f"{used_max:.3f}", status])
    return failures, untimed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--budgets", required=True, help="the slice's budgets CSV")
    parser.add_argument("--top-signoff", required=True)
    parser.add_argument("--slice-signoff", required=True)
    parser.add_argument("--odb", required=True, help="the top's final database, which its sign-off run must have read")
    parser.add_argument("--modes", default=",".join(MODES))
    parser.add_argument("--corners", default="slow,typ,fast")
    parser.add_argument("--out", required=True, help="folder for the sessions")
    parser.add_argument("--csv", required=True, help="table to write")
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()

    rows = []
    failures = []
    summary = []
    try:
        os.makedirs(args.out, exist_ok=True)
        budgets = read_budgets(args.budgets)
        with open(need(os.path.join(args.top_signoff, "report.json"))) as text:
            top_report = json.load(text)
        with open(need(os.path.join(args.slice_signoff, "report.json"))) as text:
            slice_report = json.load(text)
        with open(need(args.odb), "rb") as database:
            digest = hashlib.sha256(database.read()).hexdigest()
        if top_report.get("inputs", {}).get(os.path.relpath(args.odb)) != digest:
            raise CheckError(f"{args.top_signoff} was not run on {args.odb} as it stands")

        for mode in args.modes.split(","):
            if mode not in MODES:
                raise CheckError(f"unknown mode {mode}")
            for corner in args.corners.split(","):
                if corner not in CORNERS:
                    raise CheckError(f"unknown corner {corner}")
                name = CORNERS[corner]
                clocks = {clock for (budget_mode, _), (_, clock, _, _) in budgets.items() if budget_mode == mode}
                insertion = {clock: figure(slice_report, f"clock_arrival_{clock}_{mode}_{name}_ns") for clock in clocks}
                session = run_session({
                    "HANDOFF_LIBS": " ".join(need(lib) for lib in signoff_libraries(args.top_signoff, mode, name)),
                    "HANDOFF_ODB": need(os.path.join(args.top_signoff, "layout", "final.odb")),
                    "HANDOFF_SPEF": need(os.path.join(args.top_signoff, "parasitics", f"{name}.spef")),
                    "HANDOFF_SDC": need(f"constraints/mce_top/{mode}.sdc"),
                }, os.path.join(args.out, f"placements_{mode}_{corner}.tsv"),
                    os.path.join(args.out, f"placements_{mode}_{corner}.log"), args.threads)
                for side, check in (("max", "setup"), ("min", "hold")):
                    expected = top_report["figures"].get(f"{check}_slack_{mode}_{name}_ns")
                    if expected is None or abs(session["worst"][side] - expected) > 0.0005:
                        raise CheckError(f"{mode} {corner}: the session's worst {check} slack "
                                         f"{session['worst'][side]:.4f} ns is not the sign-off's {expected}")
                start = len(rows)
                found, untimed = judge(session, budgets, mode, corner, insertion, rows)
                failures += found
                checked = [row for row in rows[start:] if not row[11].startswith("not judged")]
                if not checked:
                    raise CheckError(f"{mode} {corner}: no slice pin with a budget was found")
                margins = [float(row[8]) - float(row[10]) for row in checked if row[10]]
                margins += [float(row[9]) - float(row[7]) for row in checked if row[9]]
                orientations = ", ".join(f"{instance} {orient}" for instance, orient in sorted(session["instances"].items()))
                summary.append(f"{mode} {corner}: {len(checked)} slice pins judged ({orientations}), smallest margin "
                               f"{min(margins):.3f} ns, {untimed} without a path in the top, "
                               f"{len(rows) - start - len(checked)} not judged")
    except (OSError, ValueError, KeyError, CheckError) as error:
        sys.exit(f"handoff_slice_placements: {error}")

    os.makedirs(os.path.dirname(os.path.abspath(args.csv)), exist_ok=True)
    with open(args.csv, "w", newline="") as out:
        writer = csv.writer(out)
        writer.writerow(["mode", "corner", "instance", "orientation", "port", "direction", "clock", "budget_min_ns",
                         "budget_max_ns", "used_min_ns", "used_max_ns", "status"])
        writer.writerows(rows)
    for line in summary:
        print(f"handoff_slice_placements: {line}")
    if failures:
        for line in failures[:40]:
            print(f"handoff_slice_placements: {line}")
        sys.exit(f"handoff_slice_placements: FAIL, {len(failures)} budgets exceeded (all in {args.csv})")
    print(f"handoff_slice_placements: PASS, every slice pin within its budget in {args.modes} at {args.corners}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Paths through the slice pins: the top's sign-off on the slice views against flat timing."""
import argparse
import concurrent.futures
import csv
import filecmp
import os
import pathlib
import re
import subprocess
import sys

SCRIPTS = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(SCRIPTS))
import flat_timing  # noqa: E402

CORNERS = flat_timing.CORNERS
SESSIONS = [("func", "slow"), ("func", "typ"), ("func", "fast"), ("shift", "slow"), ("shift", "fast"),
            ("mbist", "slow"), ("mbist", "fast")]
# the sessions timed on release 1.2's views as well
RELEASE = [("func", "slow"), ("func", "fast")]
# the sessions of the register hold comparison that the record asks for; the others are marked "(extra)"
HOLD = [("func", "slow"), ("func", "typ"), ("func", "fast"), ("shift", "fast"), ("mbist", "fast")]

# Named paths: label, name in the summary, then pairs of query option and object (pin, port or cell).
NAMED = [
    ("fixed_scan_in_0", "scan_in[0] -> u_slice0/scan_in[0]", ["-from", "scan_in[0]", "-through", "u_slice0/scan_in[0]"]),
    ("fixed_scan_in_1", "scan_in[1] -> u_slice0/scan_in[1]", ["-from", "scan_in[1]", "-through", "u_slice0/scan_in[1]"]),
    ("fixed_reset", "slice_reset_n_q -> u_slice3/rst_n",
     ["-from", "slice_reset_n_q$_DFF_P_", "-through", "u_slice3/rst_n"]),
    ("fixed_vin", "drop_last_q -> u_slice0/vin_last",
     ["-from", "u_distributor.gen_lane[0].drop_last_q$_DFF_P_", "-through", "u_slice0/vin_last"]),
    ("fixed_vin_data_26", "u_slice0/vin_data[26]", ["-through", "u_slice0/vin_data[26]"]),
    ("fixed_vout", "u_slice2/vout_data[17] -> pickup_data_q[17]",
     ["-through", "u_slice2/vout_data[17]", "-to", "u_collector.gen_lane[2].pickup_data_q[17]$_DFF_P_/D"]),
]
FIXED = [label for label, _, _ in NAMED]
NAMES = dict([(label, name) for label, name, _ in NAMED] +
             [("vin", "worst through any vin_*"), ("vout", "worst through any vout_*")])
# named paths that neither timer finds, by mode: the slice reset is held in shift
NO_PATH = {("fixed_reset", "shift")}

NUMBER = re.compile(r"-?\d+\.\d{4}")
HEADER = ["endpoint", "kind", "cell", "slack", "role", "startpoint", "slice_pin"]
OUTPUTS = 232
KINDER = 0.005
WORST_TOLERANCE = 1e-4
# the closing checks of a sign-off session, which the copy replaces with the path queries
CLOSING = ("    if {[info exists ::so::early]} { sdc_calls; cells; clocks; boundary } "
           "else { sdc_calls; cells; parasitics; slacks; clocks; boundary }")


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


def need(path):
    path = pathlib.Path(path)
    if not path.is_file():
        fail(f"missing {path}")
    return path


def same_file(a, b):
    return pathlib.Path(a).resolve() == pathlib.Path(b).resolve()


# ---------------------------------------------------------------------------------------------------------- sessions

def run(command, folder, environment, timeout, marker):
    """Run one timing session in folder, its output in sta.log; fail unless it ends well and prints the marker."""
    log = folder / "sta.log"
    with open(log, "w") as file:
        try:
            status = subprocess.run(command, cwd=folder, env=environment, stdout=file, stderr=subprocess.STDOUT,
                                    timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            fail(f"{folder}: session timed out after {timeout} s")
    text = log.read_text(errors="replace")
    errors = [line.strip() for line in text.splitlines() if line.startswith("Error")]
    if status != 0 or errors or marker not in text or "view_paths: done" not in text:
        reason = errors[0] if errors else f"exit status {status}"
        fail(f"{folder}: session failed ({reason}), see {log}")


def signoff_copy(args, kind, mode, corner):
    """The top's sign-off session of one mode and corner, with the path queries in place of its closing checks and,
    for r12, release 1.2's slice view in place of the view in context."""
    name = CORNERS[corner]
    source = args.top_signoff / "timing" / mode / name
    out = (args.out / "top" / kind / f"{mode}_{corner}").resolve()
    out.mkdir(parents=True, exist_ok=True)
    for stale in list(out.glob("*.rpt")) + list(out.glob("*.tsv")) + [out / "outputs.txt", out / "effective.sdc"]:
        stale.unlink(missing_ok=True)

    lines = need(source / "sta.tcl").read_text().splitlines()
    slice_lib = f"mce_slice_{corner}.lib"
    changed = {"here": 0, "facts": 0, "odb": 0, "spef": 0, "libs": 0, "closing": 0}
    for number, line in enumerate(lines):
        found = re.fullmatch(r'set ::so::(here|facts|odb|spef) "([^"]*)"', line)
        key = found.group(1) if found else "libs" if line.startswith("set ::so::libs [list ") else \
            "closing" if line == CLOSING else None
        if key is None:
            continue
        changed[key] += 1
        if key == "here":
            lines[number] = f'set ::so::here "{out}"'
        elif key == "facts":
            lines[number] = f'set ::so::facts "{out}/sta.tsv"'
        elif key == "odb" and not same_file(found.group(2), args.top_signoff / "layout/final.odb"):
            fail(f"{source}/sta.tcl reads {found.group(2)}, not {args.top_signoff}/layout/final.odb")
        elif key == "spef" and not same_file(found.group(2), args.top_signoff / f"parasitics/{name}.spef"):
            fail(f"{source}/sta.tcl reads {found.group(2)}, not {args.top_signoff}/parasitics/{name}.spef")
        elif key == "closing":
            lines[number] = f"    uplevel #0 [list source {SCRIPTS / 'view_paths.tcl'}]"
        elif key == "libs":
            libraries = re.findall(r'"([^"]+)"', line)
            views = [library for library in libraries if library.endswith("/" + slice_lib)]
            if len(views) != 1 or not same_file(views[0], args.slice_views / slice_lib):
                fail(f"{source}/sta.tcl reads slice views {views}, not {args.slice_views / slice_lib}")
            if kind == "r12":
                replacement = str((args.r12_views / slice_lib).resolve())
                lines[number] = line.replace(f'"{views[0]}"', f'"{replacement}"')
    if any(count != 1 for count in changed.values()):
        fail(f"{source}/sta.tcl: expected each of {', '.join(changed)} once, found {changed}")
    (out / "sta.tcl").write_text("\n".join(lines) + "\n")
    (out / "named.tsv").write_text(named_lines(mode))

    environment = dict(os.environ, VIEW_PATHS_OUT=str(out), VIEW_PATHS_LIST=str(out / "named.tsv"))
    run(["openroad", "-no_splash", "-no_init", "-threads", str(args.session_threads), "-exit", "sta.tcl"], out,
        environment, args.timeout, "SCRIPT FINISHED")
    if not filecmp.cmp(need(out / "effective.sdc"), source / "effective.sdc", shallow=False):
        fail(f"{out}/effective.sdc differs from sign-off's {source}/effective.sdc")

    copy = worst_slacks(out / "paths.tsv", "worst\t", 4)
    signoff = worst_slacks(source / "sta.tsv", "worst\t", 6)
    if kind == "ctx":
        for side in ("max", "min"):
            if abs(copy[side] - signoff[side]) > WORST_TOLERANCE:
                fail(f"{out}: worst {side} slack {copy[side]:.4f}, sign-off's {signoff[side]:.6f}")
    return (kind, mode, corner, copy, signoff)


def worst_slacks(path, prefix, digits):
    found = {}
    for line in need(path).read_text().splitlines():
        if line.startswith(prefix):
            words = line.split("\t")
            if len(words) < 3 or words[1] not in ("max", "min") or not re.fullmatch(rf"-?\d+\.\d{{{digits}}}", words[2]):
                fail(f"{path}: unread worst slack line '{line}'")
            found[words[1]] = float(words[2])
    if set(found) != {"max", "min"}:
        fail(f"{path}: worst slack of max and min missing ({found})")
    return found


def named_lines(mode):
    return "".join("\t".join([label, side] + options) + "\n" for side in ("max", "min") for label, _, options in NAMED)


def same_paths(table, prefix):
    """A sign-off copy's worst paths through any vin_* and vout_* pin, as named paths for the flat session."""
    lines = []
    for number, row in enumerate(need(table).read_text().splitlines(), 1):
        fields = row.split("\t")
        if len(fields) not in (3, 6):
            fail(f"{table}:{number}: unread line '{row}'")
        if fields[0] not in ("vin", "vout"):
            continue
        if fields[2] == "none":
            fail(f"{table}: no {fields[0]} path at {fields[1]}")
        label, side, _, _, start, end = fields
        if label == "vout":
            # the path starts at the view's output pin
            lines.append("\t".join([f"{prefix}_{label}", side, "-through", start, "-to", end]))
        else:
            # it ends at the view's input pin; a register start is named by its instance, a port by itself
            origin = start.rsplit("/", 1)[0] if "/" in start else start
            lines.append("\t".join([f"{prefix}_{label}", side, "-from", origin, "-through", end]))
    if len(lines) != 4:
        fail(f"{table}: {len(lines)} stream paths, expected 4")
    return "".join(line + "\n" for line in lines)


def flat_session(args, mode, corner):
    """Flat timing of both netlists with SPEF (scripts/flat_timing.tcl) and the path queries, with each sign-off
    copy's worst stream paths added to the named paths."""
    out = (args.out / "flat" / f"{mode}_{corner}").resolve()
    out.mkdir(parents=True, exist_ok=True)
    for stale in list(out.glob("*.rpt")) + list(out.glob("*.tsv")) + list(out.glob("*.txt")):
        stale.unlink()
    listed = named_lines(mode) + same_paths(args.out / "top/ctx" / f"{mode}_{corner}" / "paths.tsv", "ctx")
    if args.r12_views and (mode, corner) in RELEASE:
        listed += same_paths(args.out / "top/r12" / f"{mode}_{corner}" / "paths.tsv", "r12")
    (out / "named.tsv").write_text(listed)

    try:
        sdc, units = flat_timing.effective_constraints(args.top_signoff, mode, corner, args.period)
    except (ValueError, OSError) as error:
        fail(f"{mode} {corner}: {error}")
    name = CORNERS[corner]
    environment = dict(os.environ, FLAT_MODE=mode, FLAT_CORNER=corner, FLAT_OUT=str(out),
                       FLAT_TOP_NETLIST=str(args.top_signoff / "layout/final.v"),
                       FLAT_SLICE_NETLIST=str(args.slice_signoff / "layout/final.v"),
                       FLAT_TOP_SPEF=str(args.top_signoff / f"parasitics/{name}.spef"),
                       FLAT_SLICE_SPEF=str(args.slice_signoff / f"parasitics/{name}.spef"), FLAT_ESTIMATE="0",
                       FLAT_TRACE="", FLAT_EFFECTIVE_SDC=str(sdc), FLAT_EFFECTIVE_UNITS=units,
                       VIEW_PATHS_OUT=str(out), VIEW_PATHS_LIST=str(out / "named.tsv"))
    run(["sta", "-no_init", "-no_splash", "-exit", "-threads", str(args.session_threads),
         str(SCRIPTS / "view_paths_flat.tcl")], out, environment, args.timeout, f"flat_timing: {mode:6} {corner:5} setup wns")
    need(out / f"{mode}_{corner}.txt")


def parallel(jobs, threads):
    """Run the jobs, at most threads at a time; fail with every failure's message once all have ended."""
    results, problems = [], []
    with concurrent.futures.ThreadPoolExecutor(max_workers=threads) as pool:
        for future in [pool.submit(job, *arguments) for job, *arguments in jobs]:
            try:
                results.append(future.result())
            except Failure as error:
                problems.append(str(error))
    if problems:
        fail("; ".join(problems))
    return results


def check_inputs(args):
    if not args.period:
        fail("MCE_CORE_PERIOD is not set (8.333 for the 120 MHz grade)")
    corners = sorted({corner for _, corner in SESSIONS})
    need(args.top_signoff / "layout/final.v")
    need(args.top_signoff / "layout/final.odb")
    need(args.slice_signoff / "layout/final.v")
    for corner in corners:
        need(args.top_signoff / f"parasitics/{CORNERS[corner]}.spef")
        need(args.slice_signoff / f"parasitics/{CORNERS[corner]}.spef")
        need(args.slice_views / f"mce_slice_{corner}.lib")
    for mode, corner in SESSIONS:
        for file in ("sta.tcl", "sta.tsv", "effective.sdc"):
            need(args.top_signoff / "timing" / mode / CORNERS[corner] / file)
    if args.r12_views:
        for _, corner in RELEASE:
            need(args.r12_views / f"mce_slice_{corner}.lib")


# -------------------------------------------------------------------------------------------------------- comparison

def lines(path):
    text = need(path).read_text().splitlines()
    if not text:
        fail(f"{path} is empty")
    return text


def slack(text, where):
    if text == "none":
        return None
    if not NUMBER.fullmatch(text):
        fail(f"{where}: slack '{text}'")
    return float(text)


def paths(folder):
    table = {}
    for number, line in enumerate(lines(folder / "paths.tsv"), 1):
        words = line.split("\t")
        where = f"{folder}/paths.tsv:{number}"
        if len(words) not in (3, 6) or words[1] not in ("max", "min") or \
                (len(words) == 3 and words[0] != "worst" and words[2] != "none"):
            fail(f"{where}: unread line '{line}'")
        key = (words[0], words[1])
        if key in table:
            fail(f"{where}: {key} twice")
        table[key] = {"slack": slack(words[2], where), "role": words[3] if len(words) == 6 else "-",
                      "start": words[4] if len(words) == 6 else "-", "end": words[5] if len(words) == 6 else "-"}
    for label in FIXED + ["vin", "vout", "worst"]:
        for side in ("max", "min"):
            if (label, side) not in table:
                fail(f"{folder}/paths.tsv: no {label} {side}")
            if label in ("vin", "vout", "worst") and table[(label, side)]["slack"] is None:
                fail(f"{folder}/paths.tsv: no {label} path at {side}")
    return table


def registers(folder):
    text = lines(folder / "registers.tsv")
    if text[0].split("\t") != HEADER:
        fail(f"{folder}/registers.tsv: header '{text[0]}'")
    table = {}
    for number, line in enumerate(text[1:], 2):
        words = line.split("\t")
        where = f"{folder}/registers.tsv:{number}"
        if len(words) != len(HEADER) or words[1] not in ("register", "port", "slice", "other"):
            fail(f"{where}: unread line '{line}'")
        if words[0] in table:
            fail(f"{where}: {words[0]} twice")
        table[words[0]] = dict(zip(HEADER, words))
        table[words[0]]["slack"] = slack(words[3], where)
        if table[words[0]]["slack"] is None:
            fail(f"{where}: no slack")
    return table


def outputs(folder):
    names = lines(folder / "outputs.txt")
    if len(names) != OUTPUTS or len(set(names)) != OUTPUTS:
        fail(f"{folder}/outputs.txt: {len(names)} slice outputs, expected {OUTPUTS} different ones")
    return names


def register_of(endpoint):
    return endpoint.rsplit("/", 1)[0]


def slice_of(name):
    found = re.match(r"(u_slice\d)/", name)
    return found.group(1) if found else None


def signed(value):
    return "none" if value is None else f"{value:+.4f}"


def compare(out, with_r12):
    """paths.csv, registers_hold.csv and summary.txt from the sessions' tables; returns the summary."""
    report = []
    say = report.append

    # every session saw the same slice outputs
    reference = None
    for mode, corner in SESSIONS:
        for folder in (out / "top/ctx" / f"{mode}_{corner}", out / "flat" / f"{mode}_{corner}"):
            names = outputs(folder)
            if reference is not None and names != reference:
                fail(f"{folder}/outputs.txt differs from the first session's")
            reference = names

    # named paths
    rows = []
    kinder_paths = []
    for mode, corner in SESSIONS:
        ctx = paths(out / "top/ctx" / f"{mode}_{corner}")
        flat = paths(out / "flat" / f"{mode}_{corner}")
        old = paths(out / "top/r12" / f"{mode}_{corner}") if with_r12 and (mode, corner) in RELEASE else None
        for side in ("max", "min"):
            for prefix, top in (("ctx", ctx), ("r12", old)):
                if top is None:
                    continue
                for label in ("vin", "vout"):
                    if (f"{prefix}_{label}", side) not in flat or flat[(f"{prefix}_{label}", side)]["slack"] is None:
                        fail(f"flat/{mode}_{corner}/paths.tsv: no {prefix}_{label} path at {side}")
            for label in ["worst"] + FIXED + ["vin", "vout"]:
                a, b = ctx[(label, side)]["slack"], flat[(label, side)]["slack"]
                # the stream rows compare the sign-off's worst path with the same path timed flat
                same = flat[(f"ctx_{label}", side)] if label in ("vin", "vout") else flat[(label, side)]
                c = same["slack"]
                if (a is None) != (c is None):
                    fail(f"{mode} {corner} {label} {side}: one timer only ({a}, {c})")
                if a is None and (label, mode) not in NO_PATH:
                    fail(f"{mode} {corner} {label} {side}: no timer finds the path")
                row = {"mode": mode, "corner": corner, "side": side, "path": label, "signoff": a,
                       "flat": c, "difference": None if a is None else c - a,
                       "flat_own_worst": b if label in ("vin", "vout") else None,
                       "signoff_start": ctx[(label, side)]["start"], "signoff_end": ctx[(label, side)]["end"],
                       "flat_role": same["role"], "flat_end": same["end"] if label != "vout" else same["start"],
                       "r12": None, "r12_flat": None, "r12_difference": None}
                if old is not None:
                    row["r12"] = old[(label, side)]["slack"]
                    row["r12_flat"] = flat[(f"r12_{label}", side)]["slack"] if label in ("vin", "vout") else c
                    if (row["r12"] is None) != (row["r12_flat"] is None):
                        fail(f"{mode} {corner} {label} {side}: one timer only on release 1.2's views")
                    if row["r12"] is not None:
                        row["r12_difference"] = row["r12_flat"] - row["r12"]
                rows.append(row)
                if label != "worst" and row["difference"] is not None and -row["difference"] > KINDER:
                    kinder_paths.append(row)

    release_fields = ["r12", "r12_flat", "r12_difference"] if with_r12 else []
    numeric = ("signoff", "flat", "difference", "flat_own_worst", "r12", "r12_flat", "r12_difference")
    with open(out / "paths.csv", "w", newline="") as file:
        writer = csv.writer(file)
        fields = ["mode", "corner", "side", "path", "signoff", "flat", "difference", "flat_own_worst"] + \
            release_fields + ["signoff_start", "signoff_end", "flat_role", "flat_end"]
        writer.writerow(fields)
        for row in rows:
            writer.writerow([signed(row[name]) if name in numeric else row[name] for name in fields])

    def row_of(mode, corner, side, label):
        return next(r for r in rows if (r["mode"], r["corner"], r["side"], r["path"]) == (mode, corner, side, label))

    say("Named paths, slack in ns; difference is flat less sign-off (negative: the views are kinder than flat)")
    say("")
    for side, check in (("max", "setup"), ("min", "hold")):
        say(f"{check}")
        say(f"  {'path':46} " + " ".join(f"{m[:2]}-{c:4} s/o   flat   diff " for m, c in SESSIONS))
        for label in FIXED + ["vin", "vout", "worst"]:
            cells = []
            for mode, corner in SESSIONS:
                row = row_of(mode, corner, side, label)
                cells.append(f"{signed(row['signoff']):>8} {signed(row['flat']):>8} {signed(row['difference']):>8}")
            say(f"  {NAMES.get(label, 'design worst'):46} " + "  ".join(cells))
        say("")

    if with_r12:
        say("Before and after, func: release 1.2 views (r12) against the views in context (ctx), "
            "difference flat less sign-off")
        say(f"  {'path':46} {'corner':6} {'side':5} {'r12':>8} {'ctx':>8} {'flat':>8} {'r12 diff':>9} {'ctx diff':>9}")
        for mode, corner in RELEASE:
            for side in ("max", "min"):
                for label in FIXED + ["vin", "vout", "worst"]:
                    row = row_of(mode, corner, side, label)
                    flat_value = signed(row["flat"]) if label not in ("vin", "vout") else \
                        f"{row['r12_flat']:+.4f}/{row['flat']:+.4f}"
                    say(f"  {NAMES.get(label, 'design worst'):46} {corner:6} {side:5} {signed(row['r12']):>8} "
                        f"{signed(row['signoff']):>8} {flat_value:>8} "
                        f"{signed(row['r12_difference']):>9} {signed(row['difference']):>9}")
        say("  (stream rows: each sign-off's own worst path, timed flat; flat shown as r12 path/ctx path)")
        say("")
    else:
        say("Release 1.2's views not timed (no --r12-views)")
        say("")

    # hold at top registers
    hold_rows = []
    one_sided = []
    moved = []
    for mode, corner in SESSIONS:
        ctx = registers(out / "top/ctx" / f"{mode}_{corner}")
        flat = registers(out / "flat" / f"{mode}_{corner}")
        for endpoint in sorted(set(ctx) | set(flat)):
            a, b = ctx.get(endpoint), flat.get(endpoint)
            if (a or b)["kind"] != "register":
                continue
            if a is None or b is None or a["kind"] != b["kind"]:
                one_sided.append((mode, corner, endpoint, "sign-off" if b is None else "flat"))
                continue
            # the flat path starts inside the slice whose pin the views' path crosses
            if slice_of(a["slice_pin"]) is None or slice_of(b["startpoint"]) != slice_of(a["slice_pin"]):
                moved.append((mode, corner, endpoint, a["slice_pin"], b["startpoint"]))
            hold_rows.append({"mode": mode, "corner": corner, "register": register_of(endpoint), "endpoint": endpoint,
                              "cell": a["cell"], "slice_pin": a["slice_pin"], "signoff": a["slack"], "flat": b["slack"],
                              "signoff_minus_flat": a["slack"] - b["slack"], "role": a["role"],
                              "flat_start": b["startpoint"]})

    with open(out / "registers_hold.csv", "w", newline="") as file:
        writer = csv.writer(file)
        fields = ["mode", "corner", "register", "endpoint", "cell", "slice_pin", "role", "signoff", "flat",
                  "signoff_minus_flat", "flat_start"]
        writer.writerow(fields)
        for row in hold_rows:
            writer.writerow([f"{row[name]:+.4f}" if name in ("signoff", "flat", "signoff_minus_flat") else row[name]
                             for name in fields])

    say("Hold at top registers behind a slice output; sign-off less flat, positive: the views are kinder than flat")
    say(f"  {'mode':6} {'corner':6} {'regs':>5} {'pins':>5} {'worst s/o':>9} {'worst flat':>10} "
        f"{'kindest':>8} {'harshest':>8} {'>5ps':>5}  kindest endpoint")
    for mode, corner in SESSIONS:
        chosen = [row for row in hold_rows if (row["mode"], row["corner"]) == (mode, corner)]
        if not chosen:
            fail(f"{mode} {corner}: no top register behind a slice output")
        kindest = max(chosen, key=lambda row: row["signoff_minus_flat"])
        harshest = min(chosen, key=lambda row: row["signoff_minus_flat"])
        over = [row for row in chosen if row["signoff_minus_flat"] > KINDER]
        marker = "" if (mode, corner) in HOLD else "  (extra)"
        say(f"  {mode:6} {corner:6} {len({row['register'] for row in chosen}):5d} {len(chosen):5d} "
            f"{min(row['signoff'] for row in chosen):+9.4f} {min(row['flat'] for row in chosen):+10.4f} "
            f"{kindest['signoff_minus_flat']:+8.4f} {harshest['signoff_minus_flat']:+8.4f} {len(over):5d}  "
            f"{kindest['endpoint']} via {kindest['slice_pin']}{marker}")
    say("")
    over = [row for row in hold_rows if row["signoff_minus_flat"] > KINDER]
    say(f"Registers where the views are more than {KINDER * 1000:.0f} ps kinder than flat at hold: {len(over)}")
    say(f"  {'mode':6} {'corner':6} {'slice':8} {'regs':>5} {'>5ps':>5} {'kindest':>8} {'harshest':>8}  kindest endpoint")
    for mode, corner in SESSIONS:
        for slice_ in ("u_slice0", "u_slice1", "u_slice2", "u_slice3"):
            chosen = [row for row in hold_rows if (row["mode"], row["corner"]) == (mode, corner)
                      and slice_of(row["slice_pin"]) == slice_]
            if not chosen:
                continue
            kindest = max(chosen, key=lambda row: row["signoff_minus_flat"])
            harshest = min(chosen, key=lambda row: row["signoff_minus_flat"])
            count = sum(1 for row in chosen if row["signoff_minus_flat"] > KINDER)
            say(f"  {mode:6} {corner:6} {slice_:8} {len(chosen):5d} {count:5d} {kindest['signoff_minus_flat']:+8.4f} "
                f"{harshest['signoff_minus_flat']:+8.4f}  {kindest['endpoint']} via {kindest['slice_pin']}")
    say("  (slice: the slice pin of the views' worst path to the register; every row of registers_hold.csv)")
    say("")
    say(f"Named paths where the views are more than {KINDER * 1000:.0f} ps kinder than flat: {len(kinder_paths)}")
    for row in kinder_paths:
        say(f"  {row['mode']:6} {row['corner']:5} {row['side']} {NAMES[row['path']]}: sign-off {row['signoff']:+.4f}, "
            f"flat {row['flat']:+.4f}, {row['difference']:+.4f}")
    say("")
    say(f"Top registers timed by one timer only: {len(one_sided)}")
    for item in one_sided[:20]:
        say(f"  {item[0]} {item[1]} {item[2]} (only {item[3]})")
    say(f"Register paths whose flat start lies in another slice than the views' slice pin: {len(moved)}")
    for item in moved[:20]:
        say(f"  {' '.join(item)}")
    say("compare: done")
    text = "\n".join(report) + "\n"
    (out / "summary.txt").write_text(text)
    return text


def write_sessions(out, copies):
    with open(out / "sessions.tsv", "w") as file:
        file.write("views\tmode\tcorner\tcopy_setup\tcopy_hold\tsignoff_setup\tsignoff_hold\n")
        for kind, mode, corner, copy, signoff in sorted(copies):
            reference = [f"{signoff['max']:.6f}", f"{signoff['min']:.6f}"] if kind == "ctx" else ["-", "-"]
            file.write("\t".join([kind, mode, corner, f"{copy['max']:.4f}", f"{copy['min']:.4f}"] + reference) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--top-signoff", type=pathlib.Path,
                        help="sign-off folder of the top, such as build/signoff/mce_top_120mhz")
    parser.add_argument("--slice-signoff", type=pathlib.Path,
                        help="sign-off folder of the slice, for its netlist and SPEF")
    parser.add_argument("--slice-views", type=pathlib.Path,
                        help="the slice views that the top's sign-off read (mce_slice_CORNER.lib), checked in each session")
    parser.add_argument("--r12-views", type=pathlib.Path,
                        help="release 1.2's slice views, timed in their place at func slow and fast; left out if not given")
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("--threads", type=int, default=4, help="sessions at a time, one thread each")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds a session")
    parser.add_argument("--compare-only", action="store_true", help="compare the sessions already in --out")
    args = parser.parse_args()
    args.period = os.environ.get("MCE_CORE_PERIOD")
    args.session_threads = 1
    # the sessions run in their own folders
    for name in ("top_signoff", "slice_signoff", "slice_views", "r12_views", "out"):
        if getattr(args, name) is not None:
            setattr(args, name, getattr(args, name).absolute())
    if args.threads < 1:
        parser.error("--threads must be at least 1")
    if not args.compare_only and None in (args.top_signoff, args.slice_signoff, args.slice_views):
        parser.error("--top-signoff, --slice-signoff and --slice-views are needed unless --compare-only")

    try:
        args.out.mkdir(parents=True, exist_ok=True)
        if not args.compare_only:
            check_inputs(args)
            print(f"view_paths: sign-off copies, {args.threads} at a time", flush=True)
            jobs = [(signoff_copy, args, "ctx", mode, corner) for mode, corner in SESSIONS]
            if args.r12_views:
                jobs += [(signoff_copy, args, "r12", mode, corner) for mode, corner in RELEASE]
            copies = parallel(jobs, args.threads)
            write_sessions(args.out, copies)
            print(f"view_paths: flat sessions, {args.threads} at a time", flush=True)
            parallel([(flat_session, args, mode, corner) for mode, corner in SESSIONS], args.threads)
        print(compare(args.out, bool(args.r12_views)), end="")
    except Failure as error:
        print(f"view_paths: FAIL {error}", file=sys.stderr)
        sys.exit(1)
    print(f"view_paths: done, {args.out}/summary.txt")


if __name__ == "__main__":
    main()

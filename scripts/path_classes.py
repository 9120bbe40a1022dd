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
    variables = re.search(r'^set ::so::vars \[list (.*)\]$', text, re.M)
    variables = re.findall(r'"([^"]*)"', variables.group(1)) if variables else []
    inputs = dict(liberty=libraries, odb=folder / "layout" / "final.odb",
                  spef=folder / "parasitics" / f"{corner}.spef", role=role.group(1),
                  variables=dict(zip(variables[0::2], variables[1::2])))
    for path in libraries + [inputs["odb"], inputs["spef"]]:
        if not pathlib.Path(path).is_file():
            raise RunError(f"missing {path}")
    return inputs


# write_sdc output: the commands it writes, and the options of the two that name the core period
SDC_COMMANDS = {
    "current_design", "create_clock", "create_generated_clock", "group_path", "set_case_analysis",
    "set_clock_gating_check", "set_clock_groups", "set_clock_latency", "set_clock_sense", "set_clock_transition",
    "set_clock_uncertainty", "set_data_check", "set_disable_inferred_clock_gating", "set_disable_timing", "set_drive",
    "set_driving_cell", "set_false_path", "set_fanout_load", "set_ideal_latency", "set_ideal_network",
    "set_ideal_transition", "set_input_delay", "set_input_transition", "set_load", "set_logic_dc", "set_logic_one",
    "set_logic_zero", "set_max_area", "set_max_capacitance", "set_max_delay", "set_max_fanout", "set_max_time_borrow",
    "set_max_transition", "set_min_capacitance", "set_min_delay", "set_min_pulse_width", "set_multicycle_path",
    "set_operating_conditions", "set_output_delay", "set_port_fanout_number", "set_propagated_clock",
    "set_resistance", "set_sense", "set_timing_derate", "set_units", "set_voltage", "set_wire_load_min_block_size",
    "set_wire_load_mode", "set_wire_load_model", "set_wire_load_selection_group",
}
OPTIONS = {
    "create_clock": ({"-add"}, {"-name", "-period", "-waveform", "-comment"}),
    "set_max_delay": ({"-rise", "-fall", "-ignore_clock_latency", "-reset_path"},
                      {"-from", "-to", "-through", "-rise_from", "-fall_from", "-rise_to", "-fall_to",
                       "-rise_through", "-fall_through", "-comment"}),
}
RESET_PORTS = {"core_rst_n", "axi_aresetn"}
NUMBER = re.compile(r"-?\d+(\.\d*)?([eE][-+]?\d+)?$")


def tcl_words(text):
    """Words of one Tcl command, braces stripped; brackets and quotes kept in the word."""
    words, index = [], 0
    while True:
        while index < len(text) and text[index] in " \t":
            index += 1
        if index == len(text):
            return words
        start, braced = index, text[index] == "{"
        closers = []
        while index < len(text):
            character = text[index]
            if character == "\\":
                index += 2
                continue
            if closers and closers[-1] == "}":
                if character == "{":
                    closers.append("}")
                elif character == "}":
                    closers.pop()
            elif character in "[{":
                closers.append("]" if character == "[" else "}")
            elif character == '"' and index == start:
                closers.append('"')
            elif closers and character == closers[-1]:
                closers.pop()
            elif character in "]}":
                raise ValueError(f"unmatched '{character}'")
            elif character in " \t" and not closers:
                break
            index += 1
            if braced and not closers:
                break
        if closers:
            raise ValueError(f"unclosed '{closers[-1]}'")
        if braced and index < len(text) and text[index] not in " \t":
            raise ValueError("extra characters after a closing brace")
        words.append(text[start + 1:index - 1] if braced else text[start:index])


def sdc_commands(path):
    """Commands of a write_sdc file with their first line number, continuation lines joined."""
    commands, pending, first = [], [], None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not pending and (not line.strip() or line.lstrip().startswith("#")):
            continue
        first = first or number
        if line.endswith("\\"):
            pending.append(line[:-1])
            continue
        commands.append((first, " ".join(part.strip() for part in pending + [line])))
        pending, first = [], None
    if pending:
        raise RunError(f"{path}:{first}: command continues past the end of the file")
    return commands


def command_options(name, words):
    flags, valued = OPTIONS[name]
    options, values, index = {}, [], 0
    while index < len(words):
        word = words[index]
        if word in flags:
            options[word] = True
        elif word in valued:
            if index + 1 == len(words):
                raise ValueError(f"{word} without a value")
            options.setdefault(word, []).append(words[index + 1])
            index += 1
        elif word.startswith("-") and not NUMBER.match(word):
            raise ValueError(f"unknown option {word}")
        else:
            values.append(word)
        index += 1
    return options, values


def record_period(folder, mode, corner, variables):
    """The core period the run was timed at: the sign-off session's MCE_CORE_PERIOD, the core clock and the reset
    bound of its effective constraints, which must agree."""
    sdc = folder / "timing" / mode / corner / "effective.sdc"
    if not sdc.is_file():
        raise RunError(f"missing {sdc}")
    found = []
    if "MCE_CORE_PERIOD" in variables:
        found.append(("sta.tcl MCE_CORE_PERIOD", variables["MCE_CORE_PERIOD"]))
    for number, command in sdc_commands(sdc):
        try:
            words = tcl_words(command)
            if words[0] not in SDC_COMMANDS:
                raise ValueError(f"unknown command {words[0]}")
            if words[0] not in OPTIONS:
                continue
            options, values = command_options(words[0], words[1:])
            if words[0] == "create_clock":
                if len(options.get("-name", [])) != 1 or len(options.get("-period", [])) != 1 or len(values) > 1:
                    raise ValueError("create_clock without one name and one period")
                if options["-name"][0] == "core_clk":
                    found.append((f"effective.sdc:{number} core_clk period", options["-period"][0]))
            else:
                if len(values) != 1:
                    raise ValueError(f"set_max_delay with {len(values)} delay values")
                sources = " ".join(options.get("-from", []))
                if set(re.findall(r"get_ports \{?([\w\[\]]+)\}?\]", sources)) & RESET_PORTS:
                    found.append((f"effective.sdc:{number} reset bound", values[0]))
        except (ValueError, IndexError) as error:
            raise RunError(f"{sdc}:{number}: cannot read '{command[:120]}': {error}")

    for source, value in found:
        if not NUMBER.match(value):
            raise RunError(f"{folder / 'timing' / mode / corner}: {source} '{value}' is no period")
    if not found:
        raise RunError(f"{mode} {corner}: cannot compare with the run of record, because neither its sta.tcl "
                       f"(MCE_CORE_PERIOD) nor {sdc} (core_clk, reset bound) tells the period it was timed at")
    periods = {float(value) for source, value in found}
    if max(periods) - min(periods) > 1e-6:
        raise RunError(f"{mode} {corner}: the run of record names different periods: " +
                       ", ".join(f"{source} {value}" for source, value in found))
    return found[0][1]


def record_worst(folder, mode, corner):
    table = folder / "timing" / mode / corner / "sta.tsv"
    if not table.is_file():
        raise RunError(f"missing {table}")
    worst = {}
    for line in table.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "worst" and len(fields) == 3:
            worst[fields[1]] = float(fields[2])
    missing = [CHECKS[side] for side in CHECKS if side not in worst]
    if missing:
        raise RunError(f"{mode} {corner}: cannot compare with the run of record, because {table} has no worst "
                       f"{' or '.join(missing)} slack")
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


def run_session(level, mode, corner, inputs, out, timeout, period, reference=False):
    name = f"{mode}.{corner}" + (".reference" if reference else "")
    work = out / "sessions" / name
    work.mkdir(parents=True, exist_ok=True)
    for stale in work.glob("*"):
        stale.unlink()
    environment = dict(os.environ, MCE_CORE_PERIOD=period, CLASSES_LEVEL=level, CLASSES_MODE=mode,
                       CLASSES_CORNER=corner, CLASSES_ROLE=inputs["role"], CLASSES_LIBERTY=":".join(inputs["liberty"]),
                       CLASSES_ODB=str(inputs["odb"]), CLASSES_SPEF=str(inputs["spef"]), CLASSES_OUT=str(work),
                       CLASSES_ROOT=str(ROOT), CLASSES_WORST_ONLY="1" if reference else "0")
    log = out / f"{name}.log"
    command = ["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit", str(SCRIPT)]
    with open(log, "w") as stream:
        try:
            status = subprocess.run(command, env=environment, cwd=work, stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            raise RunError(f"{name}: timed out after {timeout} s, see {log}")
    if status != 0 or "path_classes: done" not in log.read_text():
        raise RunError(f"{name}: session stopped with status {status}, see {log}")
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
        float(period)
    except ValueError:
        sys.exit(f"path_classes: MCE_CORE_PERIOD '{period}' is no core period in ns")
    if args.threads < 1:
        sys.exit("path_classes: --threads must be at least 1")

    args.out.mkdir(parents=True, exist_ok=True)
    for stale in ["path_classes.csv", "path_classes.txt", "failures.txt"]:
        (args.out / stale).unlink(missing_ok=True)

    # sessions to run, and the period and worst slack of the run of record
    failures, jobs, records = [], [], {}
    for mode in args.modes.split(","):
        for role in args.corners.split(","):
            try:
                corner = corner_folder(args.folder / "timing", mode, role)
                inputs = session_inputs(args.folder, args.level, mode, corner)
                records[mode, corner] = (record_period(args.folder, mode, corner, inputs["variables"]),
                                         record_worst(args.folder, mode, corner))
            except (RunError, OSError) as error:
                failures.append(str(error))
                continue
            jobs.append((mode, corner, inputs, period, False))

            # At another period the run's figures are checked by a session of its own at the run's period.
            if abs(float(records[mode, corner][0]) - float(period)) > 1e-6:
                jobs.append((mode, corner, inputs, records[mode, corner][0], True))

    rows, results = [], {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.threads) as pool:
        futures = {pool.submit(run_session, args.level, mode, corner, inputs, args.out, args.timeout, at, reference):
                   (mode, corner, reference) for mode, corner, inputs, at, reference in jobs}
        for future in concurrent.futures.as_completed(futures):
            mode, corner, reference = futures[future]
            try:
                session_rows, worst = future.result()
            except (RunError, OSError) as error:
                failures.append(str(error))
                continue
            rows += session_rows
            results[mode, corner, reference] = worst

    # worst slack against the run of record
    agreement = []
    for (mode, corner), (recorded_period, recorded) in sorted(records.items()):
        reference = abs(float(recorded_period) - float(period)) > 1e-6
        compared = results.get((mode, corner, reference))
        session = results.get((mode, corner, False))
        for side in CHECKS:
            label = f"{mode} {corner} {CHECKS[side]}"
            line = f"{label}: session {session[side]:.4f} at {period} ns" if session else f"{label}: no session result"
            if reference:
                line += (f", reference session {compared[side]:.4f} at {recorded_period} ns" if compared else
                         f", no reference session result at {recorded_period} ns")
            agreement.append(f"{line}, run of record {recorded[side]:.6f} at {recorded_period} ns")
            if compared is None:
                failures.append(f"{label}: not compared with the run of record, because the "
                                f"{'reference ' if reference else ''}session gave no result")
            elif abs(compared[side] - recorded[side]) > 0.001:
                failures.append(f"{label}: worst slack {compared[side]:.4f} at {recorded_period} ns differs from "
                                f"the run of record's {recorded[side]:.6f}")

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

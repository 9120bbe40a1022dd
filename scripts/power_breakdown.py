#!/usr/bin/env python3
"""Breakdown of a level's workload power at the typical corner, from sign-off's own inputs and activity.

    scripts/power_breakdown.py --level slice --signoff build/signoff/mce_slice_eco1 \
        --work build/power/eco1/slice --out build/power/eco1/slice.txt
    scripts/power_breakdown.py --level top --signoff build/signoff/mce_top_eco1 \
        --slice-json build/power/eco1/slice.json --work build/power/eco1/top --out build/power/eco1/top.txt

The inputs are the ones that sign-off's power session read, taken from its own script (power/power.tcl in the
sign-off folder): the standard cells' Liberty at the typical corner and the macro Liberty that sign-off wrote
(power/macroN.lib: the kit's file with clocked arcs made combinational), the final database, the typical SPEF,
the ports' drivers and loads (power/ports.sdc) and the activity of every pin from the bench's workload run
(activity/activity.tcl). scripts/power_breakdown.tcl repeats the power session on them in openroad and writes
each instance's power; this driver then checks the total against sign-off's power_mw (report.json) and prints the
breakdown by group, by unit and, for the slice, of the SRAM macros per pin class and per access.

A hardened block (the top's mce_slice) counts, as in sign-off, with the power_mw of its own sign-off run; its
breakdown comes from the slice's run of this script (--slice-json).

Exit codes: 0 success; 2 a missing input file; 3 an unparsed report or table line, or a session that failed;
4 a total that differs from sign-off's by more than --tolerance-pct (1%).
"""

import argparse
import collections
import json
import math
import os
import re
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
TCL = os.path.join(HERE, "power_breakdown.tcl")


class Fail(Exception):
    def __init__(self, code, text):
        super().__init__(text)
        self.code = code


def need(path, what):
    if not path or not os.path.isfile(path):
        raise Fail(2, f"missing input file ({what}): {path}")
    return path


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise Fail(3, f"unparsed value {text!r} in {where}")


# ------------------------------------------------------------------------------------------------ sign-off's inputs

def signoff_inputs(folder):
    """The files that sign-off's power session read, from its own script, moved to this sign-off folder."""
    folder = os.path.abspath(folder)
    script = need(os.path.join(folder, "power", "power.tcl"), "sign-off's power session")
    text = open(script).read()

    def setting(name):
        found = re.search(r'^set ::so::%s (.*)$' % name, text, re.M)
        if not found:
            raise Fail(3, f"{script}: no 'set ::so::{name}' line")
        return re.findall(r'"([^"]*)"', found[1])

    here = setting("here")[0]
    root = os.path.dirname(here)  # sign-off's folder of the level, as that run named it

    def moved(path):
        return os.path.join(folder, path[len(root) + 1:]) if path.startswith(root + "/") else path

    inputs = {
        "libs": [moved(path) for path in setting("libs")],
        "odb": moved(setting("odb")[0]),
        "spef": moved(setting("spef")[0]),
        "activity": moved(setting("annotate")[0]),
        "ports_sdc": os.path.join(folder, "power", "ports.sdc"),
        "mode_sdc": os.path.join(folder, "power", "mode.sdc"),
        "report": os.path.join(folder, "report.json"),
        "signoff_instances": os.path.join(folder, "power", "instances.tsv"),
        "signoff_groups": os.path.join(folder, "power", "clocks.log"),
        "clocks_tcl": os.path.join(folder, "power", "clocks.tcl"),
        "run_log": os.path.join(folder, "activity", "run.log"),
        "power_log": os.path.join(folder, "power", "power.log"),
    }
    for key, value in inputs.items():
        for path in value if isinstance(value, list) else [value]:
            need(path, key)
    found = re.search(r'^set ::so::libs (.*)$', open(inputs["clocks_tcl"]).read(), re.M)
    inputs["clock_libs"] = re.findall(r'"([^"]*)"', found[1]) if found else []
    for path in inputs["clock_libs"]:
        need(path, "a Liberty file of sign-off's grouping session")
    if "typ" not in os.path.basename(inputs["libs"][0]) or "typ" not in os.path.basename(inputs["spef"]):
        raise Fail(3, f"sign-off's power session did not read the typical corner: {inputs['libs'][0]}, {inputs['spef']}")
    return inputs


def macro_lib_origin(inputs):
    """Whether each power/macroN.lib is the corner's kit Liberty with sign-off's one rewrite (clocked arcs combinational)."""
    text = open(inputs["clocks_tcl"]).read()
    found = re.search(r'^set ::so::libs (.*)$', text, re.M)
    kit = re.findall(r'"([^"]*)"', found[1])[1:] if found else []
    lines = []
    for path in inputs["libs"][1:]:
        index = int(re.search(r"macro(\d+)\.lib$", path)[1]) if re.search(r"macro(\d+)\.lib$", path) else None
        source = kit[index] if index is not None and index < len(kit) else None
        if not source or not os.path.isfile(source):
            lines.append(f"{os.path.basename(path)}: its source Liberty ({source}) is not there to compare")
            continue
        rewritten = re.sub(r'timing_type\s*:\s*"?(rising|falling)_edge"?', "timing_type : combinational", open(source).read())
        same = rewritten == open(path).read()
        lines.append(f"{os.path.basename(path)}: {'equals' if same else 'DIFFERS FROM'} {source} with clocked arcs made combinational")
    return lines


# ------------------------------------------------------------------------------------------------ the session

def run_session(inputs, work, threads, phase="power"):
    os.makedirs(work, exist_ok=True)
    env = dict(os.environ, PB_PHASE=phase, PB_LIBS=" ".join(inputs["libs"] if phase == "power" else inputs["clock_libs"]), PB_ODB=inputs["odb"], PB_SPEF=inputs["spef"],
               PB_PORTS_SDC=inputs["ports_sdc"], PB_ACTIVITY=inputs["activity"], PB_MODE_SDC=inputs["mode_sdc"],
               PB_OUT=os.path.abspath(work))
    command = ["openroad", "-no_splash", "-no_init", "-threads", str(threads), "-exit", TCL]
    log = os.path.join(work, f"{phase}.log")
    with open(os.path.join(work, f"{phase}.cmd"), "w") as out:
        out.write(" ".join(f"{key}='{env[key]}'" for key in sorted(env) if key.startswith("PB_")) + " " + " ".join(command) + "\n")
    start = time.time()
    with open(log, "w") as out:
        result = subprocess.run(command, env=env, stdout=out, stderr=subprocess.STDOUT, cwd=work)
    seconds = time.time() - start
    text = open(log).read()
    if result.returncode != 0 or "PB_FINISHED" not in text:
        error = re.search(r"^PB_ERROR (.*)$", text, re.M)
        raise Fail(3, f"the openroad session failed ({error[1] if error else 'exit ' + str(result.returncode)}); see {log}")
    return text, seconds


NUM = r"([-+]?\d+(?:\.\d+)?(?:e[-+]?\d+)?)"


def parse_report(text):
    """report_power's table: every line must be one that is understood."""
    begin, end = text.find("PB_REPORT_BEGIN\n"), text.find("PB_REPORT_END")
    if begin < 0 or end < 0:
        raise Fail(3, "the session printed no report_power")
    rows, lines = {}, text[begin + len("PB_REPORT_BEGIN\n"):end].splitlines()
    for line in lines:
        if (not line.strip() or re.fullmatch(r"-+", line.strip())
                or re.fullmatch(r"Group\s+Internal\s+Switching\s+Leakage\s+Total", line.strip())
                or re.fullmatch(r"Power\s+Power\s+Power\s+Power\s+\(Watts\)", line.strip())
                or re.fullmatch(r"(?:%s%%\s*){3}" % NUM, line.strip())):
            continue
        row = re.fullmatch(r"(Sequential|Combinational|Clock|Macro|Pad|Total)\s+%s\s+%s\s+%s\s+%s(?:\s+%s%%)?" % ((NUM,) * 5), line.strip())
        if not row:
            raise Fail(3, f"unparsed report_power line: {line!r}")
        rows[row[1]] = [float(row[i]) for i in range(2, 6)]
    if "Total" not in rows:
        raise Fail(3, "report_power gave no Total line")
    return rows, lines


def read_instances(work, expected):
    path = need(os.path.join(work, "instances.tsv"), "the session's instance table")
    rows = []
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise Fail(3, f"{path}: unexpected header {header}")
        for number_, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 8:
                raise Fail(3, f"{path}:{number_}: unparsed line {line.strip()!r}")
            name, cell = fields[0], fields[1]
            powers = [number(value, f"{path}:{number_}") for value in fields[2:6]]
            rows.append({"name": name, "cell": cell, "internal": powers[0], "switching": powers[1],
                         "leakage": powers[2], "total": powers[3], "macro": fields[6] == "1", "register": fields[7] == "1"})
    if len(rows) != expected:
        raise Fail(3, f"{path}: {len(rows)} instances, the session counted {expected}")
    return rows


def signoff_instances(path):
    table = {}
    with open(path) as rows:
        rows.readline()
        for number_, line in enumerate(rows, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise Fail(3, f"{path}:{number_}: unparsed line {line.strip()!r}")
            table[fields[0]] = number(fields[5], f"{path}:{number_}")
    return table


# ------------------------------------------------------------------------------------------------ SRAM Liberty model

def liberty_groups(text):
    """A Liberty file as nested groups: (kind, args, attributes text, children)."""
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    root = {"kind": "", "args": "", "children": [], "own": []}
    stack, position = [root], 0
    for match in re.finditer(r"(\w+)\s*\(([^)]*)\)\s*\{|\}", text):
        stack[-1]["own"].append(text[position:match.start()])
        position = match.end()
        if match[0] == "}":
            if len(stack) == 1:
                raise Fail(3, "unbalanced braces in the macro Liberty")
            stack.pop()
        else:
            node = {"kind": match[1], "args": match[2].strip().strip('"'), "children": [], "own": []}
            stack[-1]["children"].append(node)
            stack.append(node)
    return root


def attribute(node, name):
    found = re.search(r"\b%s\s*:\s*(\"[^\"]*\"|[^;\n]+)" % name, " ".join(node["own"]))
    return found[1].strip().strip('"').strip() if found else None


def scalar(node, where):
    values = re.findall(r"values\s*\(([^)]*)\)", " ".join(node["own"]))
    numbers = re.findall(NUM, values[0]) if values else []
    if len(numbers) != 1:
        raise Fail(3, f"macro Liberty: {where} is not a scalar table, which the per-pin model does not cover")
    return float(numbers[0])


def expand(name):
    ranged = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", name)
    if ranged:
        low, high = sorted((int(ranged[2]), int(ranged[3])))
        return [f"{ranged[1]}[{bit}]" for bit in range(low, high + 1)]
    return [name]


def macro_model(lib_path, cell_name):
    """{pin: [(when, mean of rise and fall energy in J)]} of the cell's input internal power, and its leakage."""
    root = liberty_groups(open(lib_path).read())
    cells = [node for library in root["children"] for node in library["children"] if node["kind"] == "cell" and node["args"] == cell_name]
    if not cells:
        raise Fail(3, f"{lib_path} has no cell {cell_name}")
    library = root["children"][0]
    unit = attribute(library, "leakage_power_unit")
    pins = collections.defaultdict(list)

    def visit(node):
        for child in node["children"]:
            if child["kind"] == "pin":
                for pin in [name for part in child["args"].split(",") for name in expand(part.strip())]:
                    for power in child["children"]:
                        if power["kind"] != "internal_power":
                            continue
                        energies = [scalar(table, f"{pin} {table['kind']}") for table in power["children"] if table["kind"] in ("rise_power", "fall_power")]
                        if energies:
                            pins[pin].append((attribute(power, "when"), sum(energies) / len(energies) * 1e-12))
                visit(child)
            elif child["kind"] == "bus":
                visit(child)
    visit(cells[0])
    return pins, unit


def duty_of(expression, duties):
    """The probability that a 'when' holds, from the pins' duties taken as independent (as OpenSTA's evalActivity)."""
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[!&|^()*+']", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def factor():
        token = take()
        if token == "!":
            return 1 - factor()
        if token == "(":
            value = either()
            if take() != ")":
                raise Fail(3, f"unparsed when {expression!r}")
            return value
        if token not in duties:
            raise Fail(3, f"when {expression!r} names {token}, a pin with no activity")
        value = duties[token]
        while peek() == "'":
            take()
            value = 1 - value
        return value

    def both():
        value = factor()
        while peek() in ("&", "*"):
            take()
            value *= factor()
        return value

    def exclusive():
        value = both()
        while peek() == "^":
            take()
            other = both()
            value = value * (1 - other) + other * (1 - value)
        return value

    def either():
        value = exclusive()
        while peek() in ("|", "+"):
            take()
            other = exclusive()
            value = value + other - value * other
        return value

    value = either()
    if position != len(tokens):
        raise Fail(3, f"unparsed when {expression!r}")
    return value


def read_macro_pins(work, activity_path):
    """Each macro pin's density and duty: the session's (rounded by get_property), checked against and replaced by
    the activity file's exact values, which are what the session set."""
    path = need(os.path.join(work, "macro_pins.tsv"), "the session's macro pin table")
    pins = collections.defaultdict(dict)
    with open(path) as table:
        table.readline()
        for number_, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise Fail(3, f"{path}:{number_}: unparsed line {line.strip()!r}")
            pins[fields[0]][fields[1]] = {"direction": fields[2], "density": number(fields[3], path),
                                          "duty": number(fields[4], path), "origin": fields[5]}
    wanted = {instance.replace("/", ".") + ".": instance for instance in pins}
    exact = {}
    with open(activity_path) as annotations:
        for line in annotations:
            found = re.match(r'set "::so::activity\(([^)]*)\)" \{(\S+) (\S+)\}$', line)
            if found:
                name = found[1].replace("\\", "")
                for head, instance in wanted.items():
                    if name.startswith(head):
                        exact[(instance, name[len(head):])] = (float(found[2]), float(found[3]))
    for instance, table in pins.items():
        for pin, value in table.items():
            if (instance, pin) not in exact or value["origin"] != "user":
                raise Fail(3, f"{instance}/{pin}: no activity from the activity file (origin {value['origin']})")
            density, duty = exact[(instance, pin)]
            if abs(density - value["density"]) > 1e-3 * max(density, 1.0) or abs(duty - value["duty"]) > 1e-3:
                raise Fail(3, f"{instance}/{pin}: the session has {value['density']:g}/s, {value['duty']:g}, the activity file {density:g}/s, {duty:g}")
            value["density"], value["duty"] = density, duty
    return pins


def access_kind(when):
    """read, write, both or standby for a clock pin's when (the enables by name: MEN, WEN, REN)."""
    if not when:
        return "clock"
    terms = {re.sub(r"^[AB]_(BIST_)?", "", word.lstrip("!")): not word.startswith("!")
             for word in re.findall(r"!?\s*\w+", when.replace(" ", ""))}
    if not terms.get("MEN"):
        return "standby"
    return {(False, True): "read", (True, False): "write", (True, True): "read+write"}.get((terms.get("WEN", False), terms.get("REN", False)), "standby")


def sram_analysis(rows, macro_pins, lib_path, plan):
    """Per macro: OpenSTA's figures, the per-pin model of its internal power and the access rates."""
    macros = [row for row in rows if row["macro"]]
    cells = {row["cell"] for row in macros}
    models = {cell: macro_model(lib_path, cell)[0] for cell in cells}
    result = []
    for row in macros:
        pins = macro_pins[row["name"]]
        duties = {pin: value["duty"] for pin, value in pins.items()}
        parts = collections.Counter()
        rates = collections.Counter()
        for pin, terms in models[row["cell"]].items():
            if pin not in pins:
                raise Fail(3, f"{row['name']}: the Liberty pin {pin} is not on the instance")
            density = pins[pin]["density"]
            bist = "BIST" in pin
            clock = re.fullmatch(r"[AB]_(BIST_)?CLK", pin) is not None
            for when, energy in terms:
                probability = duty_of(when, duties) if when else 1.0
                watts = energy * probability * density
                kind = access_kind(when) if clock else None
                if clock and bist:
                    key = "BIST-port clock pins (" + ("BIST accesses" if kind in ("read", "write", "read+write") else "BIST port disabled") + ")"
                elif clock and kind in ("read", "write", "read+write"):
                    key = "access " + kind
                    rates[kind] += probability * density / 2
                elif clock:
                    key = "functional clock pins with the memory disabled"
                else:
                    key = "BIST-port other inputs" if bist else "functional inputs (address, data, mask, enables)"
                parts[key] += watts
        model = sum(parts.values())
        clock_hz = pins[[pin for pin in pins if re.fullmatch(r"[AB]_CLK", pin)][0]]["density"] / 2
        result.append({"name": row["name"], "cell": row["cell"], "internal": row["internal"], "switching": row["switching"],
                       "leakage": row["leakage"], "total": row["total"], "model_internal": model, "parts": dict(parts),
                       "reads_per_s": rates["read"] + rates["read+write"], "writes_per_s": rates["write"] + rates["read+write"],
                       "clock_hz": clock_hz,
                       "enable_duty": {pin: pins[pin]["duty"] for pin in sorted(pins) if re.fullmatch(r"[AB]_(MEN|WEN|REN)", pin)},
                       "energy": {kind: next(energy for when, energy in models[row["cell"]]["A_CLK"] if access_kind(when) == kind)
                                  for kind in ("read", "write")}})
    return result


# ------------------------------------------------------------------------------------------------ groups and units

SLICE_UNITS = ["u_ref", "u_acc_i", "u_acc_q", "u_corr", "u_cordic", "u_sincos", "u_kernel_buffer", "u_rotator", "u_accumulator"]
TOP_UNITS = {"u_distributor": "distributor", "u_sequencer": "sequencer", "u_collector": "collector", "u_regfile": "regfile",
             "u_mbist": "mbist", "u_clock_mux": "clocking", "u_clock_divider": "clocking", "u_axi_clock_gate": "clocking",
             "u_core_reset_sync": "clocking", "u_axi_reset_sync": "clocking"}
# buffers, repeaters and fixes that the layout stages inserted, named by the tool and by no RTL unit
FLOW_BUFFER = re.compile(r"(place|fanout|hold|rebuffer|input|output|wire|load_slew|max_length|split|clone|repair_\w+?)\d+")
PHYSICAL = re.compile(r"sg13g2_(fill|decap|antenna)")
ANONYMOUS = re.compile(r"_\d+_(_\d+)?")
# cells that the level's own stage scripts named (ECO cells, port buffers); they belong to the level's own glue
OWN_NAMED = re.compile(r"(eco\d+_\w+|scan_(in|out)_\d+_buffer|antenna_eco_\d+)")


def prefix(name):
    return re.split(r"[/.\[$]", name, maxsplit=1)[0]


def unit_of(row, level, clock_cells):
    """(unit, rule) of an instance; the unit is None where the name says no unit."""
    name, first = row["name"], prefix(row["name"])
    if level == "slice":
        units = {unit: unit for unit in SLICE_UNITS}
    else:
        units = dict(TOP_UNITS, **{f"u_slice{i}": f"slice {i}" for i in range(4)})
    if row["macro"]:
        return units.get(first, None), "macro, by its instance name"
    if name in clock_cells:
        return "clock tree", "output on a clock net"
    if first in units:
        return units[first], "instance name prefix"
    if PHYSICAL.match(row["cell"]):
        return None, "physical cell (fill, decap, antenna diode)"
    if ANONYMOUS.fullmatch(name):
        return None, "synthesis name _N_ (flattened logic)"
    if FLOW_BUFFER.fullmatch(name) or re.fullmatch(r"(input_diode|slice_antenna)_\d+", name):
        return None, "layout-stage buffer or diode (placeN, fanoutN, holdN, wireN, ...)"
    if "$_" in name or row["register"] or OWN_NAMED.fullmatch(name) or re.fullmatch(r"[a-z]\w*(\[\d+\])*", name):
        return ("slice own flops and glue" if level == "slice" else "spine registers and top glue"), "level's own RTL or stage name"
    return None, "other name"


def group_of(row, clock_cells):
    """sign-off's groups: macro, clock (an output on a clock net), sequential (a register), combinational."""
    if row["macro"]:
        return "macro"
    if row["name"] in clock_cells:
        return "clock"
    return "sequential" if row["register"] else "combinational"


def clock_kind(cell):
    if "slgcp" in cell or "lgcp" in cell:
        return "clock gates"
    if re.search(r"_(buf|inv|dly)", cell):
        return "clock buffers and inverters"
    return "other cells on clock nets (muxes, gates)"


# ------------------------------------------------------------------------------------------------ output

def table(header, rows, widths=None):
    widths = widths or [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    out = []
    for index, row in enumerate([header] + rows):
        out.append("  ".join(str(cell).ljust(width) if i == 0 else str(cell).rjust(width) for i, (cell, width) in enumerate(zip(row, widths))).rstrip())
        if index == 0:
            out.append("  ".join("-" * width for width in widths))
    return out


def mw(watts):
    return f"{watts * 1e3:.3f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--level", choices=("slice", "top"), required=True)
    parser.add_argument("--signoff", required=True, help="sign-off's folder of the level (build/signoff/LEVEL)")
    parser.add_argument("--slice-json", help="the slice's result of this script (top only)")
    parser.add_argument("--work", required=True, help="scratch folder for the session")
    parser.add_argument("--out", required=True, help="the breakdown (text); a .json beside it holds the figures")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--tolerance-pct", type=float, default=1.0)
    parser.add_argument("--plan-read-pj", type=float, default=36.0)
    parser.add_argument("--plan-write-pj", type=float, default=42.3)
    parser.add_argument("--plan-rate", type=float, default=15 / 16)
    parser.add_argument("--plan-mhz", type=float, default=115.2)
    parser.add_argument("--plan-mw", type=float, default=25.4)
    args = parser.parse_args()

    inputs = signoff_inputs(args.signoff)
    report = json.load(open(inputs["report"]))
    figures = report.get("figures", {})
    if "power_mw" not in figures:
        raise Fail(3, f"{inputs['report']} has no power_mw")
    slice_json = None
    if args.level == "top":
        slice_json = json.load(open(need(args.slice_json, "the slice's breakdown (--slice-json)")))
    text, seconds = run_session(inputs, args.work, args.threads)
    clocks_text, clock_seconds = run_session(inputs, args.work, args.threads, "clocks")
    seconds += clock_seconds
    rows_report, report_lines = parse_report(text)
    count = int(re.search(r"^PB_INSTANCES (\d+)$", text, re.M)[1])
    rows = read_instances(args.work, count)
    clock_cells = set(open(need(os.path.join(args.work, "clock_cells.txt"), "the session's clock cells")).read().split())

    # hardened blocks count with their own run's power, as in sign-off
    blocks = {}
    for row in rows:
        if row["macro"] and row["cell"].startswith("mce_slice"):
            if not slice_json:
                raise Fail(2, f"{row['name']} is a hardened {row['cell']}: give --slice-json")
            blocks[row["name"]] = slice_json["total_mw"] / 1e3
    own_total = sum(row["total"] for row in rows)
    total = own_total + sum(blocks.values())
    signoff_total = figures["power_mw"] / 1e3
    difference = (total - signoff_total) / signoff_total * 100

    out = []
    say = out.append
    say(f"Power breakdown of {report.get('level', os.path.basename(os.path.normpath(args.signoff)))} ({args.level}), workload activity, typical corner")
    say(f"sign-off folder: {args.signoff}; session {seconds:.0f} s, {args.threads} threads; script scripts/power_breakdown.py")
    say("")
    say("Inputs (those of sign-off's power session, power/power.tcl):")
    for key in ("libs", "odb", "spef", "ports_sdc", "activity", "mode_sdc", "clock_libs"):
        for path in inputs[key] if key.endswith("libs") else [inputs[key]]:
            say(f"  {key:10s} {path}")
    for line in macro_lib_origin(inputs):
        say(f"  note       {line}")
    run_log = open(inputs["run_log"]).read()
    clock = re.search(r"^SIGNOFF clock clk (\S+) (\d+)$", run_log, re.M)
    test = re.search(r"^test (\S+), core clock period (\S+) ns$", run_log, re.M)
    say(f"  workload   bench test={test[1] if test else '?'}, {figures.get('workload_ns', 0):.2f} ns, clk {clock[1] if clock else '?'} ns"
        f" over {clock[2] if clock else '?'} cycles (activity/run.log)")
    for item in report.get("checks", {}).get("power", {}).get("items", []):
        say(f"  sign-off   power/{item['name']}: {item['status']}, {item['text']}")
    for note in report.get("checks", {}).get("power", {}).get("notes", []):
        say(f"  sign-off   note: {note}")
    say("")

    # ------------------------------------------------ the check against sign-off
    say("report_power of the session (W):")
    out.extend("  " + line for line in report_lines if line.strip())
    say("")
    say("Check against sign-off:")
    say(f"  sum of instances {mw(own_total)} mW; report_power Total {mw(rows_report['Total'][3])} mW")
    if blocks:
        say(f"  + {len(blocks)} x {slice_json['total_mw']:.4f} mW of the slice's own run ({', '.join(sorted(blocks))})")
    ok = abs(difference) <= args.tolerance_pct
    say(f"  total {total * 1e3:.4f} mW, sign-off power_mw {figures['power_mw']:.4f} mW: {difference:+.5f}% "
        f"(tolerance {args.tolerance_pct:g}%) {'AGREE' if ok else 'DISAGREE'}")
    theirs = signoff_instances(inputs["signoff_instances"])
    names = {row["name"] for row in rows}
    worst = max(rows, key=lambda row: abs(row["total"] - theirs.get(row["name"], math.inf)))
    say(f"  instances: {len(rows)} here, {len(theirs)} in sign-off's power/instances.tsv, {len(names ^ theirs.keys())} named in one only;"
        f" largest difference {abs(worst['total'] - theirs.get(worst['name'], math.inf)) * 1e9:.3g} nW ({worst['name']})")
    signoff_groups = dict((name, group) for group, name in re.findall(r"^GROUP (\w+) (\S+)$", open(inputs["signoff_groups"]).read(), re.M))
    mine = {row["name"]: group_of(row, clock_cells) for row in rows}
    theirs_group = {row["name"]: "macro" if row["macro"] else signoff_groups.get(row["name"], "combinational") for row in rows}
    say(f"  groups: {sum(mine[name] != theirs_group[name] for name in mine)} instances grouped differently from sign-off's power/clocks.log")
    if not ok:
        sys.stdout.write("\n".join(out) + "\n")
        raise Fail(4, f"the total {total * 1e3:.4f} mW differs from sign-off's {figures['power_mw']:.4f} mW by {difference:+.3f}%, more than {args.tolerance_pct:g}%")
    say("")

    # ------------------------------------------------ by group
    kinds = ("internal", "switching", "leakage", "total")
    sums = collections.defaultdict(lambda: collections.Counter())
    counts = collections.Counter()
    for row in rows:
        group = group_of(row, clock_cells)
        sub = {"clock": "clock tree: " + clock_kind(row["cell"]), "sequential": "registers (flops)", "macro": "macros",
               "combinational": "combinational logic"}[group]
        for key in kinds:
            sums[sub][key] += row[key]
        counts[sub] += 1
    if blocks:
        block = slice_json["parts_w"]
        for key in kinds:
            sums["macros"][key] = len(blocks) * block[key]
    order = ["macros", "registers (flops)", "clock tree: clock gates", "clock tree: clock buffers and inverters",
             "clock tree: other cells on clock nets (muxes, gates)", "combinational logic"]
    say(f"By group (mW; % of the total {total * 1e3:.3f} mW){'; macros = the four slices at the slice level figures' if blocks else ''}:")
    body = []
    for name in order:
        if name in sums:
            body.append([name, counts[name]] + [mw(sums[name][key]) for key in kinds] + [f"{sums[name]['total'] / total * 100:.1f}"])
    regs = sum((sums[name] for name in order if name.startswith(("registers", "clock tree"))), collections.Counter())
    body.append(["= registers with the clock tree", sum(counts[name] for name in order if name.startswith(("registers", "clock tree")))]
                + [mw(regs[key]) for key in kinds] + [f"{regs['total'] / total * 100:.1f}"])
    whole = sum(sums.values(), collections.Counter())
    body.append(["total", len(rows)] + [mw(whole[key]) for key in kinds] + ["100.0"])
    out.extend(table(["group", "cells", "internal", "switching", "leakage", "total", "%"], body))
    say(f"  sign-off's figures: macro {figures.get('macro_power_mw', 0):.3f}, clock {figures.get('clock_power_mw', 0):.3f}, "
        f"sequential {figures.get('sequential_power_mw', 0):.3f}, combinational {figures.get('combinational_power_mw', 0):.3f}; "
        f"internal {figures.get('internal_power_mw', 0):.3f}, switching {figures.get('switching_power_mw', 0):.3f}, "
        f"leakage {figures.get('leakage_power_mw', 0):.4f} mW" + (" (its internal, switching and leakage leave the slices out)" if blocks else ""))
    if blocks:
        say("  whole top with the slices' content (4 x the slice's groups + the top's own):")
        whole_top = []
        for name, key in (("SRAM macros (12)", "macros"), ("registers with the clock tree", "registers with the clock tree"),
                          ("combinational logic", "combinational logic")):
            value = 4 * slice_json["groups_w"][key] + (0 if key == "macros" else (regs["total"] if key.startswith("registers") else sums["combinational logic"]["total"]))
            whole_top.append([name, mw(value), f"{value / total * 100:.1f}"])
        out.extend("  " + line for line in table(["group", "total", "%"], whole_top))
    say("")

    # ------------------------------------------------ by unit
    units = collections.defaultdict(collections.Counter)
    rules = collections.Counter()
    rule_power = collections.Counter()
    unmapped = collections.defaultdict(collections.Counter)
    for row in rows:
        unit, rule = unit_of(row, args.level, clock_cells)
        rules[rule] += 1
        rule_power[rule] += blocks.get(row["name"], row["total"])
        if unit is None:
            unmapped[rule]["cells"] += 1
            for key in kinds:
                unmapped[rule][key] += row[key]
            continue
        units[unit]["cells"] += 1
        for key in kinds:
            units[unit][key] += row[key]
        if row["macro"]:
            units[unit]["macro"] += blocks.get(row["name"], row["total"])
            if row["name"] in blocks:
                units[unit]["total"] += blocks[row["name"]]
    wanted = (SLICE_UNITS + ["slice own flops and glue", "clock tree"] if args.level == "slice" else
              ["distributor", "sequencer", "collector", "regfile", "mbist", "clocking", "spine registers and top glue", "clock tree"]
              + [f"slice {i}" for i in range(4)])
    say("By unit (mW). Rule, in this order: a macro goes to the unit its name starts with; a cell with an output on a")
    say("clock net of the mode goes to the clock tree; any other cell goes to the unit that its name starts with (the text")
    say("before the first '/', '.', '[' or '$'); the level's own flops and the cells its stages named go to its own glue;")
    say("the rest maps to no unit and is listed below the units.")
    body = []
    for unit in wanted + sorted(set(units) - set(wanted)):
        value = units.get(unit, collections.Counter())
        body.append([unit, value["cells"], mw(value["macro"]) if value["macro"] else "", mw(value["total"] - value["macro"]),
                     mw(value["total"]), f"{value['total'] / total * 100:.1f}"])
    no_unit = collections.Counter()
    for rule, value in sorted(unmapped.items()):
        body.append([f"no unit: {rule}", value["cells"], "", mw(value["total"]), mw(value["total"]), f"{value['total'] / total * 100:.1f}"])
        no_unit += value
    body.append(["total", len(rows), "", "", mw(sum(value["total"] for value in units.values()) + no_unit["total"]), "100.0"])
    out.extend(table(["unit", "cells", "macro", "cells' own", "total", "%"], body))
    say(f"  cells mapped to no unit: {no_unit['cells']} of {len(rows)}, {mw(no_unit['total'])} mW "
        f"({no_unit['total'] / total * 100:.1f}% of the total); none is dropped")
    if args.level == "top":
        split = collections.Counter()
        for row in rows:
            first = prefix(row["name"])
            if first in ("u_distributor", "u_collector") and row["name"] not in clock_cells:
                part = "drop registers (gen_lane)" if ".gen_lane" in row["name"] else "the rest"
                if first == "u_collector":
                    part = "pickup registers (gen_lane)" if ".gen_lane" in row["name"] else ("output register (out_*)" if ".out_" in row["name"] else "the rest")
                elif ".input_" in row["name"]:
                    part = "input register (input_*)"
                split[f"{first[2:]}: {part}"] += row["total"]
        say("  the spine's registers inside the distributor and collector: " + "; ".join(f"{key} {mw(value)}" for key, value in sorted(split.items())))
    say("")

    # ------------------------------------------------ the SRAMs
    result = {"level": args.level, "total_mw": total * 1e3, "signoff_mw": figures["power_mw"], "difference_pct": difference,
              "parts_w": {key: whole[key] for key in kinds},
              "groups_w": {"macros": sums["macros"]["total"], "registers with the clock tree": regs["total"],
                           "combinational logic": sums["combinational logic"]["total"]},
              "units_w": {unit: value["total"] for unit, value in units.items()},
              "no_unit_w": no_unit["total"], "no_unit_cells": no_unit["cells"]}
    if args.level == "slice":
        macro_lib = [path for path in inputs["libs"][1:] if re.search(r"RM_IHPSG13", open(path).read(4000))]
        srams = sram_analysis(rows, read_macro_pins(args.work, inputs["activity"]), macro_lib[0], None)
        say("SRAM macros, per macro (OpenSTA's figures; rates and per-pin split from the macro Liberty's internal_power")
        say("with the pins' activity, the 'when' probabilities taken from the pins' duties as OpenSTA takes them):")
        body = []
        for sram in srams:
            accesses = sram["reads_per_s"] + sram["writes_per_s"]
            body.append([sram["name"], f"{sram['reads_per_s'] / sram['clock_hz']:.5f}", f"{sram['writes_per_s'] / sram['clock_hz']:.5f}",
                         mw(sram["internal"]), mw(sram["switching"]), f"{sram['leakage'] * 1e6:.3f}", mw(sram["total"]),
                         f"{sram['total'] / accesses * 1e12:.2f}", f"{(sram['model_internal'] - sram['internal']) / sram['internal'] * 100:+.3f}"])
        out.extend(table(["macro", "reads/cycle", "writes/cycle", "internal", "switching", "leak uW", "total mW", "pJ/access", "model %"], body))
        say("  enable duties: " + "; ".join(f"{sram['name']}: " + ", ".join(f"{pin} {duty:.6f}" for pin, duty in sram["enable_duty"].items()) for sram in srams))
        parts = collections.Counter()
        for sram in srams:
            parts.update(sram["parts"])
        macro_total = sum(sram["total"] for sram in srams)
        f_hz = srams[0]["clock_hz"]
        say(f"  clock {f_hz / 1e6:.4f} MHz (workload's clk density / 2); Liberty energies per access: read {srams[0]['energy']['read'] * 2e12:.4f} pJ,"
            f" write {srams[0]['energy']['write'] * 2e12:.4f} pJ (the rise value; OpenSTA takes the mean of rise and fall at twice the clock rate)")
        say("  all three macros by pin class (mW):")
        body = [[key, mw(value), f"{value / macro_total * 100:.2f}"] for key, value in sorted(parts.items(), key=lambda item: -item[1])]
        body.append(["switching power on the outputs' loads", mw(sum(s["switching"] for s in srams)), f"{sum(s['switching'] for s in srams) / macro_total * 100:.2f}"])
        body.append(["leakage", mw(sum(s["leakage"] for s in srams)), f"{sum(s['leakage'] for s in srams) / macro_total * 100:.3f}"])
        model_rest = sum(s["internal"] - s["model_internal"] for s in srams)
        body.append(["internal not explained by the pin model", mw(model_rest), f"{model_rest / macro_total * 100:.3f}"])
        body.append(["total (OpenSTA)", mw(macro_total), "100.00"])
        out.extend("  " + line for line in table(["part", "mW", "%"], body))

        # the plan's estimate
        n = len(srams)
        plan = n * (args.plan_read_pj + args.plan_write_pj) * 1e-12 * args.plan_rate * args.plan_mhz * 1e6
        exact = n * (2 * srams[0]["energy"]["read"] + 2 * srams[0]["energy"]["write"]) * args.plan_rate * args.plan_mhz * 1e6
        at_clock = exact * f_hz / (args.plan_mhz * 1e6)
        access = sum(sram["parts"].get("access read", 0) + sram["parts"].get("access write", 0) + sram["parts"].get("access read+write", 0) for sram in srams)
        steps = [
            ("plan: %d x (%.1f + %.1f) pJ x %.4f x %.1f MHz" % (n, args.plan_read_pj, args.plan_write_pj, args.plan_rate, args.plan_mhz), plan),
            ("Liberty's energies unrounded (36.0099 and 42.3165 pJ)", exact - plan),
            ("clock %.4f MHz, not %.1f" % (f_hz / 1e6, args.plan_mhz), at_clock - exact),
            ("access rate: memory enabled on %.5f of the workload's cycles, not %.5f" % (srams[0]["reads_per_s"] / f_hz, args.plan_rate), access - at_clock),
        ]
        for key in sorted(parts):
            if not key.startswith("access "):
                steps.append((key, parts[key]))
        steps.append(("switching power on the outputs' loads", sum(s["switching"] for s in srams)))
        steps.append(("leakage", sum(s["leakage"] for s in srams)))
        steps.append(("internal not explained by the pin model", model_rest))
        say("")
        say(f"The plan's estimate of the macro power of a slice ({args.plan_mw} mW) against sign-off's activity:")
        body = [[name, f"{value * 1e3:+.4f}" if index else f"{value * 1e3:.4f}"] for index, (name, value) in enumerate(steps)]
        body.append(["sign-off's macro power (this run)", f"{macro_total * 1e3:.4f}"])
        out.extend("  " + line for line in table(["step", "mW"], body))
        say(f"  the plan's {args.plan_mw} mW (exactly {plan * 1e3:.3f}) is {(macro_total * 1e3 - args.plan_mw):+.3f} mW "
            f"({(macro_total * 1e3 - args.plan_mw) / args.plan_mw * 100:+.2f}%) off sign-off's {macro_total * 1e3:.3f} mW "
            f"({(macro_total - plan) * 1e3:+.3f} mW, {(macro_total - plan) / plan * 100:+.2f}% off the unrounded plan)")
        say(f"  per access: {macro_total / sum(s['reads_per_s'] + s['writes_per_s'] for s in srams) * 1e12:.2f} pJ in all against the plan's "
            f"{(args.plan_read_pj + args.plan_write_pj) / 2:.2f} pJ mean of a read and a write")
        result["srams"] = srams
        result["macro_mw"] = macro_total * 1e3
        result["plan_mw"] = plan * 1e3
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write("\n".join(out) + "\n")
    with open(re.sub(r"\.txt$", "", args.out) + ".json", "w") as handle:
        json.dump(result, handle, indent=1)
    sys.stdout.write("\n".join(out) + "\n")
    print(f"PASS: total {total * 1e3:.4f} mW against sign-off's {figures['power_mw']:.4f} mW ({difference:+.5f}%); wrote {args.out}")


if __name__ == "__main__":
    try:
        main()
    except Fail as failure:
        print(f"FAIL: {failure}", file=sys.stderr)
        sys.exit(failure.code)

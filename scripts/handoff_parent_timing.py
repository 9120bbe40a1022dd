#!/usr/bin/env python3
"""Time the top's LEF and Liberty in a parent and compare its port slacks with the top's sign-off and flat timing."""
import argparse
import csv
import hashlib
import json
import os
import re
import subprocess
import sys

CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
# the parent and the reference time the functional constraints only
MODE = "func"
CLOCK_PORTS = ("clk", "scan_clk", "axi_clk_out")
# The top bounds the reset pins with set_max_delay -ignore_clock_latency. The view's setup arc already holds the clock
# latency at the synchronizer, which a parent cannot take out again, so these are recorded and not compared.
RESET_PORTS = ("core_rst_n", "axi_aresetn")
CLASSES = ("in_*", "out_*", "scan", "s_axi_*", "reset", "other")
INFINITE = float("inf")
SESSION_SECONDS = 1800
PAIR_LINES = 20


class CheckError(Exception):
    pass


def need(path):
    if not os.path.isfile(path):
        raise CheckError(f"missing {path}")
    return path


def liberty_ports(path):
    """Ports of the cell mce_top, as {name: (direction, width or None)}."""
    with open(need(path)) as lib:
        text = lib.read()
    widths = {name: int(width) for name, width in
              re.findall(r'type\s*\(\s*"?(\w+)"?\s*\)\s*\{[^}]*?bit_width\s*:\s*(\d+)', text)}
    cell = re.search(r'cell\s*\(\s*"?mce_top"?\s*\)', text)
    if cell is None:
        raise CheckError(f"{path} has no cell mce_top")
    body = text[cell.end():]
    ports = {}
    for name, bus_type, direction in re.findall(
            r'bus\s*\(\s*"?(\w+)"?\s*\)\s*\{\s*bus_type\s*:\s*"?(\w+)"?\s*;\s*direction\s*:\s*(\w+)', body):
        if bus_type not in widths:
            raise CheckError(f"{path}: bus {name} has the unknown type {bus_type}")
        ports[name] = (direction, widths[bus_type])
    for name, direction in re.findall(r'(?<!\w)pin\s*\(\s*"?(\w+)"?\s*\)\s*\{\s*direction\s*:\s*(\w+)', body):
        ports[name] = (direction, None)
    if not ports:
        raise CheckError(f"{path} declares no port of mce_top")
    return ports


LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)
# check and clock latency arcs of a view, which a pair must give alike
FIXED_TIMING_TYPES = re.compile(r"(setup|hold|recovery|removal|skew|non_seq|nochange)_\w+|min_pulse_width|minimum_period|"
                                r"\w+_clock_tree_path")
EARLY_TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition")
# time_unit 1ns
EARLY_MARGIN = 0.00002


class LibertyGroup:
    def __init__(self, kind, args, line):
        self.kind, self.args, self.line = kind, args, line
        self.attributes = {}
        self.calls = []
        self.groups = []

    def attribute(self, name):
        return self.attributes.get(name, (None, None))[0]


def liberty_tokens(path):
    with open(need(path)) as lib:
        text = lib.read()
    tokens = []
    line = 1
    position = 0
    while position < len(text):
        found = LIBERTY_TOKEN.match(text, position)
        if found is None:
            raise CheckError(f"{path}:{line}: cannot read '{text[position:position + 20]}'")
        word = found.group(0)
        if not word.isspace() and not word.startswith("/*") and word != "\\\n":
            tokens.append((word, line))
        line += word.count("\n")
        position = found.end()
    return tokens


def unquote(word):
    return word[1:-1] if word.startswith('"') else word


def read_liberty(path):
    """A Liberty file as nested groups. A simple attribute ends at its semicolon or at the end of its line, because
    write_timing_model leaves the semicolon off the cell's area."""
    tokens = liberty_tokens(path)
    top = LibertyGroup("file", (), 0)
    stack = [top]
    index = 0

    def fail(line, message):
        raise CheckError(f"{path}:{line}: {message}")

    while index < len(tokens):
        word, line = tokens[index]
        if word == "}":
            if len(stack) == 1:
                fail(line, "unmatched }")
            stack.pop()
            index += 1
            continue
        following = tokens[index + 1][0] if index + 1 < len(tokens) else None
        if following == ":":
            value = []
            index += 2
            while index < len(tokens) and tokens[index][1] == line and tokens[index][0] not in (";", "}"):
                value.append(unquote(tokens[index][0]))
                index += 1
            if index < len(tokens) and tokens[index][0] == ";":
                index += 1
            if not value:
                fail(line, f"attribute {word} has no value")
            if word in stack[-1].attributes:
                fail(line, f"attribute {word} is given twice")
            stack[-1].attributes[word] = (" ".join(value), line)
        elif following == "(":
            args = []
            index += 2
            while index < len(tokens) and tokens[index][0] != ")":
                if tokens[index][0] != ",":
                    args.append(unquote(tokens[index][0]))
                index += 1
            if index >= len(tokens):
                fail(line, f"{word}( is not closed")
            index += 1
            if index < len(tokens) and tokens[index][0] == "{":
                group = LibertyGroup(word, tuple(args), line)
                stack[-1].groups.append(group)
                stack.append(group)
                index += 1
            else:
                stack[-1].calls.append((word, tuple(args), line))
                if index < len(tokens) and tokens[index][0] == ";":
                    index += 1
        else:
            fail(line, f"cannot read '{word}'")
    if len(stack) != 1:
        fail(tokens[-1][1] if tokens else 0, f"group {stack[-1].kind} opened on line {stack[-1].line} is not closed")
    if len(top.groups) != 1 or top.groups[0].kind != "library" or top.attributes or top.calls:
        raise CheckError(f"{path} holds no single library group")
    return top.groups[0]


def timing_key(group):
    return tuple(group.attribute(name) or "" for name in ("related_pin", "timing_type", "timing_sense", "when"))


def group_label(group):
    if group.kind == "timing":
        related, timing_type, sense, when = timing_key(group)
        words = [f"from {related}" if related else "", timing_type or "combinational", sense,
                 f"when {when}" if when else ""]
        return f"timing {' '.join(word for word in words if word)}"
    return f"{group.kind}({', '.join(group.args)})" if group.args else group.kind


def numbers(args):
    try:
        return [float(value) for arg in args for value in arg.replace(",", " ").split()]
    except ValueError:
        return None


def compare_groups(late, early, where, early_arc, differences, spread):
    """Every difference between two groups, except the values of an output arc's delay and transition tables, where
    the early value must not exceed the late one by more than EARLY_MARGIN."""
    for name in sorted(set(late.attributes) | set(early.attributes)):
        values = [group.attributes.get(name, (None,))[0] for group in (late, early)]
        if values[0] != values[1]:
            first, second = (("absent" if value is None else value) for value in values)
            differences.append(f"{where}: {name} is {first} in the max view and {second} in the min view")

    calls = [{}, {}]
    for side, group in enumerate((late, early)):
        for name, args, line in group.calls:
            calls[side].setdefault(name, []).append(args)
    for name in sorted(set(calls[0]) | set(calls[1])):
        lists = [side.get(name, []) for side in calls]
        if len(lists[0]) != len(lists[1]):
            differences.append(f"{where}: {name} is given {len(lists[0])} times in the max view and {len(lists[1])} in "
                               f"the min view")
            continue
        for first, second in zip(*lists):
            if first == second:
                continue
            parsed = numbers(first), numbers(second)
            if early_arc and name == "values" and None not in parsed and len(parsed[0]) == len(parsed[1]):
                excess = max(low - high for high, low in zip(*parsed))
                spread.append(max(high - low for high, low in zip(*parsed)))
                if excess > EARLY_MARGIN:
                    differences.append(f"{where}: the min view exceeds the max view by {excess * 1000:.3f} ps")
            elif None in parsed or parsed[0] != parsed[1]:
                differences.append(f"{where}: {name}({', '.join(first)}) in the max view, "
                                   f"{name}({', '.join(second)}) in the min view")

    keyed = [{}, {}]
    for side, group in enumerate((late, early)):
        for child in group.groups:
            key = (child.kind, timing_key(child) if child.kind == "timing" else child.args)
            if key in keyed[side]:
                differences.append(f"{where}: {group_label(child)} is given twice in the {('max', 'min')[side]} view")
            keyed[side][key] = child
    for key in list(keyed[0]) + [key for key in keyed[1] if key not in keyed[0]]:
        present = [side.get(key) for side in keyed]
        label = group_label(present[0] or present[1])
        if None in present:
            differences.append(f"{where}: {label} is in the {'max' if present[0] else 'min'} view only")
            continue
        child = present[0]
        inner = label if late.kind in ("library", "cell") else f"{where} {label}"
        if child.kind == "timing":
            direction = late.attribute("direction")
            arc = direction == "output" and not FIXED_TIMING_TYPES.fullmatch(child.attribute("timing_type") or "")
            compare_groups(child, present[1], inner, arc, differences, spread)
        else:
            compare_groups(child, present[1], inner, early_arc and child.kind in EARLY_TABLES, differences, spread)


def compare_pair(late_path, early_path, corner):
    """Differences of a corner's max and min views other than their libraries' names and early output arcs, and
    the largest amount by which an early arc value lies below its late one."""
    libraries = read_liberty(late_path), read_liberty(early_path)
    differences = []
    for library, side, path in zip(libraries, ("max", "min"), (late_path, early_path)):
        if library.args != (f"mce_top_{corner}_{side}",):
            differences.append(f"{path} is the library {', '.join(library.args)}, not mce_top_{corner}_{side}")
        cells = [group.args for group in library.groups if group.kind == "cell"]
        if cells != [("mce_top",)]:
            differences.append(f"{path} holds the cells {cells}, not mce_top alone")
        if library.attribute("time_unit") != "1ns":
            differences.append(f"{path} gives time in {library.attribute('time_unit')}, not 1ns")
    late, early = libraries
    late.args = early.args = ()
    spread = []
    compare_groups(late, early, "library", False, differences, spread)
    return differences, max(spread, default=0.0)


def write_parent(ports, path):
    lines = [f"// generated by scripts/handoff_parent_timing.py: mce_top alone in a parent",
             f"module mce_chip ({', '.join(sorted(ports))});"]
    for name, (direction, width) in sorted(ports.items()):
        bits = f" [{width - 1}:0]" if width else ""
        lines.append(f"  {direction}{bits} {name};")
    connections = ",\n    ".join(f".{name}({name})" for name in sorted(ports))
    lines += [f"  mce_top u_mce (\n    {connections}\n  );", "endmodule", ""]
    with open(path, "w") as out:
        out.write("\n".join(lines))



def core_period():
    """The grade's core period in ns, as the Makefile exports it for the constraints."""
    value = os.environ.get("MCE_CORE_PERIOD", "")
    try:
        period = float(value)
    except ValueError:
        sys.exit(f"handoff_parent_timing: MCE_CORE_PERIOD '{value}' is no period in ns")
    if not 5.0 <= period <= 10.0:
        sys.exit(f"handoff_parent_timing: MCE_CORE_PERIOD {period} is no core period")
    return period


def write_parent_sdc(path, reference):
    """The clocks of the integration notes and the top's functional budgets, counted from the reference register."""
    late, early = reference["max"], reference["min"]
    period = core_period()
    half = period / 2.0
    text = f"""# generated by scripts/handoff_parent_timing.py
create_clock -name core_clk -period {period} [get_ports clk]
create_generated_clock -name axi_clk_out -source [get_pins u_mce/clk] -edges {{1 2 5}} [get_pins u_mce/axi_clk_out]
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay
set_case_analysis 0 [get_ports {{test_mode scan_en}}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# budgets from the reference register's clock arrival in the top's sign-off, {late:.4f} ns late and {early:.4f} ns early
set stream_in [get_ports {{in_valid in_first in_last in_data[*] scan_in[*]}}]
set_input_delay -clock core_clk -max [expr {{3.5 + {late:.4f}}}] [get_ports {{in_valid in_first in_last in_data[*]}}]
set_input_delay -clock core_clk -max [expr {{{half} + {late:.4f}}}] [get_ports {{scan_in[*]}}]
set_input_delay -clock core_clk -min {early:.4f} $stream_in
set_output_delay -clock core_clk -max [expr {{4.3 - {late:.4f}}}] [get_ports {{out_valid out_first out_data[*]}}]
set_output_delay -clock core_clk -max [expr {{{half} - {late:.4f}}}] [get_ports {{scan_out[*]}}]
set_output_delay -clock core_clk -min [expr {{-{early:.4f}}}] [get_ports {{out_valid out_first out_data[*] scan_out[*]}}]

# AXI4-Lite against axi_clk_out at its pin
# The view relates these ports to every edge of clk, but the register file takes only every second one, on which
# axi_clk_out rises, so both directions get two core_clk periods.
set_multicycle_path 2 -setup -end -from [get_clocks axi_clk_out] -to [get_clocks core_clk]
set_multicycle_path 1 -hold -end -from [get_clocks axi_clk_out] -to [get_clocks core_clk]
set_multicycle_path 2 -setup -start -from [get_clocks core_clk] -to [get_clocks axi_clk_out]
set_multicycle_path 1 -hold -start -from [get_clocks core_clk] -to [get_clocks axi_clk_out]
set axi_in [get_ports {{s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}}]
set axi_out [get_ports {{s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}}]
set_input_delay -clock axi_clk_out -max 7.8 $axi_in
set_input_delay -clock axi_clk_out -min 0.0 $axi_in
set_output_delay -clock axi_clk_out -max 7.8 $axi_out
set_output_delay -clock axi_clk_out -min 0.0 $axi_out

# resets, asynchronous
set_max_delay {period} -ignore_clock_latency -from [get_ports {{core_rst_n axi_aresetn}}]
set_false_path -hold -from [get_ports {{core_rst_n axi_aresetn}}]
"""
    with open(path, "w") as out:
        out.write(text)


def run_session(role, environment, out_file, log_file, threads):
    environment = dict(os.environ, HANDOFF_ROLE=role, HANDOFF_OUT=out_file, **environment)
    command = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(threads),
               os.path.join(os.path.dirname(os.path.abspath(__file__)), "handoff_parent_timing.tcl")]
    try:
        with open(log_file, "w") as log:
            result = subprocess.run(command, env=environment, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=SESSION_SECONDS)
    except FileNotFoundError:
        raise CheckError("openroad is not on PATH")
    except subprocess.TimeoutExpired:
        raise CheckError(f"the {role} session ran past {SESSION_SECONDS} s, see {log_file}")
    if result.returncode != 0 or not os.path.isfile(out_file):
        raise CheckError(f"the {role} session stopped (exit {result.returncode}), see {log_file}")
    return read_session(out_file)


def read_session(path):
    found = {"worst": {}, "reference": {}, "ports": {}}
    ended = False
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.rstrip("\n").split("\t")
            if words[0] == "worst" and len(words) == 3:
                found["worst"][words[1]] = float(words[2])
            elif words[0] == "reference" and len(words) == 4:
                found["reference"][words[1]] = float(words[2])
                found["reference"]["pin"] = words[3]
            elif words[0] == "port" and len(words) == 5:
                found["ports"][words[1]] = (words[2], *(None if value == "none" else float(value) for value in words[3:]))
            elif words == ["end"]:
                ended = True
            else:
                raise CheckError(f"{path}:{number}: cannot read '{line.strip()}'")
    if not ended or set(found["worst"]) != {"max", "min"} or not found["ports"]:
        raise CheckError(f"{path} is incomplete")
    return found


def signoff_libraries(signoff, corner_name):
    script = need(os.path.join(signoff, "timing", "func", corner_name, "sta.tcl"))
    with open(script) as text:
        found = re.search(r'^set ::so::libs \[list (.*)\]$', text.read(), re.M)
    if found is None:
        raise CheckError(f"{script} names no libraries")
    return re.findall(r'"([^"]+)"', found.group(1))


def port_class(port):
    if port in RESET_PORTS:
        return "reset"
    if port.startswith(("scan_in", "scan_out")):
        return "scan"
    for prefix in ("in_", "out_", "s_axi_"):
        if port.startswith(prefix):
            return prefix + "*"
    return "other"


def port_order(port):
    found = re.fullmatch(r"(\w+)\[(\d+)\]", port)
    return (found.group(1), int(found.group(2))) if found else (port, -1)


def port_ranges(ports):
    """Port names with consecutive bits of a bus joined, as in s_axi_wdata[31:3]."""
    groups = []
    for port in sorted(ports, key=port_order):
        base, bit = port_order(port)
        if groups and bit >= 0 and groups[-1][0] == base and groups[-1][2] == bit - 1:
            groups[-1][2] = bit
        else:
            groups.append([base, bit, bit])
    return [base if low < 0 else f"{base}[{low}]" if low == high else f"{base}[{high}:{low}]"
            for base, low, high in groups]


def read_flat(folders, corner):
    """The flat check's port table of func at one corner, and its worst slacks, from the one folder that holds it."""
    name = f"{MODE}_{corner}"
    found = [folder for folder in folders if os.path.isfile(os.path.join(folder, f"{name}_ports.tsv"))]
    if len(found) != 1:
        raise CheckError(f"{name}_ports.tsv is in {len(found)} of the flat folders {', '.join(folders)}, not in one")
    folder = found[0]
    table = os.path.join(folder, f"{name}_ports.tsv")
    ports = {}
    with open(table) as text:
        lines = text.read().splitlines()
    if not lines or lines[0].split("\t") != ["port", "direction", "setup_ns", "hold_ns"]:
        raise CheckError(f"{table} has no port table header")
    for number, line in enumerate(lines[1:], 2):
        words = line.split("\t")
        if len(words) != 4 or words[0] in ports:
            raise CheckError(f"{table}:{number}: cannot read '{line}'")
        ports[words[0]] = (words[1], *(None if value == "none" else float(value) for value in words[2:]))
    if not ports:
        raise CheckError(f"{table} lists no port")

    worst = {}
    with open(need(os.path.join(folder, f"{name}.txt"))) as text:
        for line in text:
            words = line.split()
            if len(words) >= 5 and words[:2] == [MODE, corner] and words[3] == "wns":
                worst[{"setup": "max", "hold": "min"}[words[2]]] = float(words[4])
    if set(worst) != {"max", "min"}:
        raise CheckError(f"{folder}/{name}.txt holds no setup and hold wns")
    return {"ports": ports, "worst": worst, "folder": folder}


def check_flat_source(flat, signoff, corner):
    """The flat run must have read the effective constraints of this sign-off run."""
    log = need(os.path.join(flat["folder"], f"{MODE}_{corner}.log"))
    with open(log) as text:
        named = re.findall(r"^flat_timing: constraints (\S+), units", text.read(), re.M)
    expected = os.path.join(signoff, "timing", MODE, CORNERS[corner], "effective.sdc")
    if len(named) != 1 or not os.path.isfile(named[0]) or not os.path.samefile(named[0], expected):
        raise CheckError(f"{log} times the constraints {named or 'of no sign-off'}, not {expected}")


def parse_allowance(text):
    """CLASS:CHECK:SIDE:NS, a larger tolerance for one port class, check and side."""
    parts = text.split(":")
    if len(parts) != 4 or parts[0] not in CLASSES or parts[1] not in ("setup", "hold") \
            or parts[2] not in ("signoff", "flat"):
        raise argparse.ArgumentTypeError(f"{text}: expected CLASS:setup|hold:signoff|flat:NS with CLASS one of "
                                         f"{', '.join(CLASSES)}")
    try:
        allowed = float(parts[3])
    except ValueError:
        raise argparse.ArgumentTypeError(f"{text}: {parts[3]} is no number of ns")
    return (parts[0], parts[1], parts[2]), allowed


def compare(corner, reference, parent, flat, tolerance, rows, allowances=None):
    """Port checks where the parent is kinder than the sign-off or the flat timing by more than the tolerance, or a
    class's allowance, each with the amount, a missing table or path counting as the most."""
    allowances = allowances or {}
    failures = []
    sides = {"sign-off": reference["ports"], "flat": flat["ports"]}
    tables = {"parent": parent["ports"], **sides}
    for port in sorted(set().union(*tables.values())):
        if port in CLOCK_PORTS:
            continue
        absent = [side for side, ports in tables.items() if port not in ports]
        if absent:
            failures.append((INFINITE, f"{corner}: {port} is missing from the {' and '.join(absent)} table"))
            continue
        directions = {ports[port][0] for ports in tables.values()}
        if len(directions) != 1:
            failures.append((INFINITE, f"{corner}: {port} has the directions {', '.join(sorted(directions))}"))
            continue
        direction = directions.pop()
        judged = port not in RESET_PORTS
        for index, check in ((1, "setup"), (2, "hold")):
            ours = parent["ports"][port][index]
            theirs = {side: ports[port][index] for side, ports in sides.items()}
            if ours is None and all(value is None for value in theirs.values()):
                continue
            row = {"corner": corner, "port": port, "direction": direction, "class": port_class(port), "check": check,
                   "signoff_ns": theirs["sign-off"], "flat_ns": theirs["flat"], "parent_ns": ours}
            for side, value in theirs.items():
                key = "signoff" if side == "sign-off" else side
                if value is None and ours is None:
                    row[f"minus_{key}"], row[f"judged_{key}"] = None, "untimed"
                elif ours is None:
                    # no path in the parent is the kindest reading of all
                    row[f"minus_{key}"], row[f"judged_{key}"] = None, "no parent path"
                    if judged:
                        failures.append((INFINITE, f"{corner}: {port} {check} has no path in the parent, {value:.4f} ns "
                                                   f"in the {side}"))
                elif value is None:
                    row[f"minus_{key}"], row[f"judged_{key}"] = None, f"no {side} path"
                else:
                    difference = ours - value
                    allowed = allowances.get((port_class(port), check, key), tolerance)
                    row[f"minus_{key}"] = difference
                    row[f"judged_{key}"] = "kinder" if difference > allowed else \
                        "allowed" if difference > tolerance else \
                        "pessimistic" if difference < -tolerance else "within"
                    if judged and difference > allowed:
                        failures.append((difference, f"{corner}: {port} {check} slack {ours:.4f} ns in the parent, "
                                                     f"{value:.4f} ns in the {side}, {difference:+.4f} ns kinder"))
                if not judged:
                    row[f"judged_{key}"] = "recorded"
            rows.append(row)
    return failures


def class_coverage(corner, parent, flat):
    """Port classes with a setup or hold check in flat timing and none in the parent."""
    failures = []
    for name in CLASSES:
        if name == "reset":
            continue
        for index, check in ((1, "setup"), (2, "hold")):
            timed = [port for port, values in flat["ports"].items()
                     if port not in CLOCK_PORTS and port_class(port) == name and values[index] is not None]
            ours = [port for port, values in parent["ports"].items()
                    if port not in CLOCK_PORTS and port_class(port) == name and values[index] is not None]
            if timed and not ours:
                failures.append((INFINITE, f"{corner}: class {name} has no {check} check in the parent, "
                                           f"{len(timed)} ports in the flat timing"))
    return failures


def pessimism_cause(row, tolerance, pair):
    """Where a pessimistic parent slack comes from: the slice views that the top's sign-off reads, when sign-off is
    as far below flat timing, or the top's own view, when the parent is below sign-off."""
    view_share = -row["minus_signoff"] if row["minus_signoff"] is not None else None
    slice_share = row["flat_ns"] - row["signoff_ns"] if None not in (row["flat_ns"], row["signoff_ns"]) else None
    if row["direction"] == "input":
        view = "top view check arcs"
    elif row["check"] == "hold" and pair:
        view = "min view early output arcs"
    else:
        view = "top view output arcs"
    causes = sorted(((share, cause) for share, cause in ((view_share, view), (slice_share, "slice views in sign-off"))
                     if share is not None), reverse=True)
    if not causes:
        return "one-sided"
    if len(causes) == 2 and causes[1][0] > tolerance:
        return f"{causes[0][1]} and {causes[1][1]}"
    return causes[0][1]


PESSIMISM_COLUMNS = ["corner", "class", "check", "pessimistic_checks", "largest_ns", "port", "against",
                     "parent_minus_signoff_ns", "parent_minus_flat_ns", "signoff_minus_flat_ns", "cause"]


def class_pessimism(rows, tolerance, pair):
    """The largest amount by which the parent is more pessimistic than sign-off or flat timing, by corner, class and
    check, with its port and cause; none where no port check is below either by more than the tolerance."""
    table = []
    for corner in dict.fromkeys(row["corner"] for row in rows):
        for name in CLASSES:
            for check in ("setup", "hold"):
                group = [row for row in rows if (row["corner"], row["class"], row["check"]) == (corner, name, check)]
                if not group:
                    continue
                found = []
                for row in group:
                    for key, side in (("minus_signoff", "signoff"), ("minus_flat", "flat")):
                        if row[key] is not None and -row[key] > tolerance:
                            found.append((-row[key], side, row))
                count = len({id(row) for amount, side, row in found})
                if not found:
                    table.append([corner, name, check, "0", "-", "", "", "", "", "", "none"])
                    continue
                amount, side, row = max(found, key=lambda item: item[0])
                both = None if None in (row["signoff_ns"], row["flat_ns"]) else row["signoff_ns"] - row["flat_ns"]
                table.append([corner, name, check, str(count), f"{amount:.4f}", row["port"], side,
                              *("" if value is None else f"{value:+.4f}"
                                for value in (row["minus_signoff"], row["minus_flat"], both)),
                              pessimism_cause(row, tolerance, pair)])
    return table


COLUMNS = ["corner", "port", "direction", "class", "check", "signoff_ns", "flat_ns", "parent_ns",
           "parent_minus_signoff_ns", "parent_minus_flat_ns", "judged_signoff", "judged_flat"]


def csv_row(row):
    def number(value, sign=""):
        return "" if value is None else f"{value:{sign}.4f}"
    return [row["corner"], row["port"], row["direction"], row["class"], row["check"], number(row["signoff_ns"]),
            number(row["flat_ns"]), number(row["parent_ns"]), number(row["minus_signoff"], "+"),
            number(row["minus_flat"], "+"), row["judged_signoff"], row["judged_flat"]]


def class_table(rows):
    """Largest parent minus sign-off, parent minus flat and sign-off minus flat of each class, corner and check."""
    table = []
    for corner in dict.fromkeys(row["corner"] for row in rows):
        for name in CLASSES:
            for check in ("setup", "hold"):
                group = [row for row in rows if (row["corner"], row["class"], row["check"]) == (corner, name, check)]
                if not group:
                    continue
                line = [corner, name, check, str(len(group))]
                for key in ("minus_signoff", "minus_flat"):
                    timed = [row for row in group if row[key] is not None]
                    worst = max(timed, key=lambda row: row[key], default=None)
                    line += ["-", ""] if worst is None else [f"{worst[key]:+.4f}", worst["port"]]
                both = [row["signoff_ns"] - row["flat_ns"] for row in group
                        if row["signoff_ns"] is not None and row["flat_ns"] is not None]
                line.append(f"{max(both):+.4f}" if both else "-")
                line.append(str(sum(row["minus_signoff"] is None or row["minus_flat"] is None for row in group)))
                table.append(line)
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True,
                        help="folder with mce_top.lef and mce_top_CORNER.lib, or with --pair mce_top_CORNER_max.lib "
                             "and mce_top_CORNER_min.lib")
    parser.add_argument("--pair", action="store_true",
                        help="read each corner's max view for late and its min view for early timing")
    parser.add_argument("--signoff", required=True, help="the top's sign-off run")
    parser.add_argument("--odb", required=True, help="the top's final database, which the sign-off run must have read")
    parser.add_argument("--flat", required=True, action="append",
                        help="output folder of the flat timing check with func_CORNER_ports.tsv; may be repeated, "
                             "and each corner's table must be in exactly one folder")
    parser.add_argument("--sdc", default=f"constraints/mce_top/{MODE}.sdc")
    parser.add_argument("--corners", default="slow,typ,fast")
    parser.add_argument("--tolerance", type=float, required=True,
                        help="largest slack by which the parent may be kinder than sign-off or flat timing, in ns")
    parser.add_argument("--allow", type=parse_allowance, action="append", default=[],
                        help="CLASS:CHECK:SIDE:NS, a larger tolerance for one port class, check (setup or hold) and "
                             "side (signoff or flat); may be repeated")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()
    allowances = dict(args.allow)
    for (name, check, side), allowed in allowances.items():
        if allowed < args.tolerance:
            parser.error(f"the allowance {allowed} ns for {name} {check} against {side} is below the tolerance")

    rows = []
    failures = []
    summary = []
    untimed_ports = {}
    pair_differences = 0
    class_failures = []
    try:
        os.makedirs(args.out, exist_ok=True)
        report = need(os.path.join(args.signoff, "report.json"))
        with open(report) as text:
            signoff = json.load(text)
        recorded = signoff.get("inputs", {}).get(os.path.relpath(args.odb))
        with open(need(args.odb), "rb") as database:
            digest = hashlib.sha256(database.read()).hexdigest()
        if recorded != digest:
            raise CheckError(f"{args.signoff} was not run on {args.odb} as it stands (recorded {recorded})")
        platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
        lefs = [need(os.path.join(platform, "lef", "sg13g2_tech.lef")),
                need(os.path.join(platform, "lef", "sg13g2_stdcell.lef")),
                need(os.path.join(args.views, "mce_top.lef"))]
        corners = args.corners.split(",")
        for corner in corners:
            if corner not in CORNERS:
                raise CheckError(f"unknown corner {corner}, expected one of {', '.join(CORNERS)}")

        # every flat table first, so that a missing one stops the check before the sessions
        flats = {}
        for corner in corners:
            flats[corner] = read_flat(args.flat, corner)
            check_flat_source(flats[corner], args.signoff, corner)

        # a pair must differ in its early output arcs alone, because OpenSTA fills what the min view lacks from the
        # max view with no more than a warning
        views = {}
        for corner in corners:
            if not args.pair:
                views[corner] = [need(os.path.join(args.views, f"mce_top_{corner}.lib"))]
                continue
            views[corner] = [need(os.path.join(args.views, f"mce_top_{corner}_{side}.lib")) for side in ("max", "min")]
            differences, margin = compare_pair(*views[corner], corner)
            for line in differences[:PAIR_LINES]:
                print(f"handoff_parent_timing: {corner}: {line}")
            if len(differences) > PAIR_LINES:
                print(f"handoff_parent_timing: {corner}: {len(differences) - PAIR_LINES} more differences")
            if differences:
                pair_differences += len(differences)
            else:
                summary.append(f"{corner}: the max and min views differ in their output arcs alone, the min view "
                               f"earlier by up to {margin:.4f} ns")
        if pair_differences:
            raise CheckError(f"the max and min views differ in {pair_differences} places beyond their early output "
                             f"arcs")

        for corner in corners:
            name = CORNERS[corner]
            libraries = signoff_libraries(args.signoff, name)
            reference = run_session("reference", {
                "HANDOFF_LIBS": " ".join(need(lib) for lib in libraries),
                "HANDOFF_ODB": need(os.path.join(args.signoff, "layout", "final.odb")),
                "HANDOFF_SPEF": need(os.path.join(args.signoff, "parasitics", f"{name}.spef")),
                "HANDOFF_SDC": need(args.sdc),
            }, os.path.join(args.out, f"reference_{corner}.tsv"), os.path.join(args.out, f"reference_{corner}.log"),
                args.threads)
            # the session must reproduce the sign-off's own worst slacks
            for side, check in (("max", "setup"), ("min", "hold")):
                figure = signoff["figures"].get(f"{check}_slack_{MODE}_{name}_ns")
                if figure is None:
                    raise CheckError(f"{report} has no {check} slack for {MODE} at {name}")
                if abs(reference["worst"][side] - figure) > 0.0005:
                    raise CheckError(f"{corner}: the reference session's worst {check} slack "
                                     f"{reference['worst'][side]:.4f} ns is not the sign-off's {figure:.4f} ns")
            if set(reference["reference"]) != {"max", "min", "pin"}:
                raise CheckError(f"{corner}: the reference session found no reference register for core_clk")

            netlist = os.path.join(args.out, "mce_chip.v")
            write_parent(liberty_ports(views[corner][0]), netlist)
            sdc = os.path.join(args.out, f"mce_chip_{corner}.sdc")
            write_parent_sdc(sdc, reference["reference"])
            cell_lib = os.path.join(platform, "lib", f"sg13g2_stdcell_{name}.lib")
            libraries = {"HANDOFF_LIBS": " ".join([need(cell_lib), *views[corner]]), "HANDOFF_MAX_LIBS": "",
                         "HANDOFF_MIN_LIBS": ""}
            if args.pair:
                libraries = {"HANDOFF_LIBS": need(cell_lib), "HANDOFF_MAX_LIBS": views[corner][0],
                             "HANDOFF_MIN_LIBS": views[corner][1]}
            parent_log = os.path.join(args.out, f"parent_{corner}.log")
            parent = run_session("parent", {
                "HANDOFF_LEFS": " ".join(lefs),
                **libraries,
                "HANDOFF_NETLIST": netlist,
                "HANDOFF_DESIGN": "mce_chip",
                "HANDOFF_SDC": sdc,
            }, os.path.join(args.out, f"parent_{corner}.tsv"), parent_log, args.threads)
            if args.pair:
                with open(parent_log) as log:
                    unmatched = [line.strip() for line in log if "not found in cell" in line]
                if unmatched:
                    raise CheckError(f"{corner}: the parent session matched {len(unmatched)} ports or arcs of the max "
                                     f"view in no part of the min view, first: {unmatched[0]}")

            flat = flats[corner]
            tables = (parent["ports"], reference["ports"], flat["ports"])
            untimed_ports[corner] = [port for port in parent["ports"] if port not in CLOCK_PORTS and
                                     all(port in ports and ports[port][1:] == (None, None) for ports in tables)]
            start = len(rows)
            failures += compare(corner, reference, parent, flat, args.tolerance, rows, allowances)
            class_failures += class_coverage(corner, parent, flat)
            compared = [row for row in rows[start:] if row["judged_signoff"] != "recorded"
                        and row["minus_signoff"] is not None and row["minus_flat"] is not None]
            if not compared:
                raise CheckError(f"{corner}: no port is timed in the parent, the sign-off and the flat timing")
            summary.append(f"{corner}: {len(compared)} port checks timed on all three sides; worst setup and hold: "
                           f"sign-off {reference['worst']['max']:.4f} {reference['worst']['min']:.4f} ns, "
                           f"flat {flat['worst']['max']:.4f} {flat['worst']['min']:.4f} ns ({flat['folder']}), "
                           f"parent {parent['worst']['max']:.4f} {parent['worst']['min']:.4f} ns; "
                           f"reference register {reference['reference']['pin']} at "
                           f"{reference['reference']['min']:.4f} to {reference['reference']['max']:.4f} ns")
    except (OSError, ValueError, KeyError, CheckError) as error:
        sys.exit(f"handoff_parent_timing: {error}")

    with open(os.path.join(args.out, "port_slacks.csv"), "w", newline="") as out:
        writer = csv.writer(out)
        writer.writerow(COLUMNS)
        writer.writerows(csv_row(row) for row in rows)
    table = class_table(rows)
    with open(os.path.join(args.out, "class_differences.csv"), "w", newline="") as out:
        writer = csv.writer(out)
        writer.writerow(["corner", "class", "check", "port_checks", "parent_minus_signoff_ns", "signoff_port",
                         "parent_minus_flat_ns", "flat_port", "signoff_minus_flat_ns", "one_sided"])
        writer.writerows(table)
    pessimism = class_pessimism(rows, args.tolerance, args.pair)
    with open(os.path.join(args.out, "class_pessimism.csv"), "w", newline="") as out:
        writer = csv.writer(out)
        writer.writerow(PESSIMISM_COLUMNS)
        writer.writerows(pessimism)

    print(f"handoff_parent_timing: mode {MODE} ({args.sdc}) at {', '.join(corners)}; "
          f"the parent fails where it is kinder than the sign-off or the flat timing by more than {args.tolerance} ns")
    print(f"handoff_parent_timing: views in {args.views}, "
          f"{'a max and a min view' if args.pair else 'one view'} a corner")
    for (name, check, side), allowed in sorted(allowances.items()):
        within = [row for row in rows if row["class"] == name and row["check"] == check
                  and row[f"judged_{side}"] == "allowed"]
        print(f"handoff_parent_timing: {name} {check} against {'sign-off' if side == 'signoff' else side} allowed up to "
              f"{allowed} ns; {len(within)} port checks lie between the tolerance and the allowance")
    print(f"handoff_parent_timing: clock ports {', '.join(CLOCK_PORTS)} carry no data budget and are not compared")
    print(f"handoff_parent_timing: reset ports {', '.join(RESET_PORTS)} are recorded and not judged, because the top "
          f"bounds them without clock latency and the view's arc holds it")
    for line in summary:
        print(f"handoff_parent_timing: {line}")
    print("handoff_parent_timing: largest difference by port class, ns (positive: the first side is kinder)")
    print(f"{'corner':6} {'class':8} {'check':5} {'checks':>6} {'parent-signoff':>14} {'port':16} "
          f"{'parent-flat':>11} {'port':16} {'signoff-flat':>12} {'one-sided':>9}")
    for corner, name, check, count, signoff_worst, signoff_port, flat_worst, flat_port, both, one_sided in table:
        print(f"{corner:6} {name:8} {check:5} {count:>6} {signoff_worst:>14} {signoff_port:16} {flat_worst:>11} "
              f"{flat_port:16} {both:>12} {one_sided:>9}")
    print(f"handoff_parent_timing: largest pessimism by port class, ns below sign-off or flat timing beyond "
          f"{args.tolerance} ns")
    print(f"{'corner':6} {'class':8} {'check':5} {'checks':>6} {'largest':>8} {'port':16} {'against':7} "
          f"{'par-so':>7} {'par-flat':>8} {'so-flat':>7} cause")
    for corner, name, check, count, largest, port, side, minus_signoff, minus_flat, both, cause in pessimism:
        print(f"{corner:6} {name:8} {check:5} {count:>6} {largest:>8} {port:16} {side:7} {minus_signoff:>7} "
              f"{minus_flat:>8} {both:>7} {cause}")
    pessimistic = [row for row in rows if "pessimistic" in (row["judged_signoff"], row["judged_flat"])]
    one_sided = [row for row in rows if any(str(row[key]).startswith("no ") for key in ("judged_signoff", "judged_flat"))]
    print(f"handoff_parent_timing: {len(pessimistic)} port checks more pessimistic in the parent than sign-off or flat "
          f"timing by more than {args.tolerance} ns (reported, not failed)")
    for corner, untimed in untimed_ports.items():
        print(f"handoff_parent_timing: {corner}: {len(untimed)} ports without a path on any side: "
              f"{', '.join(port_ranges(untimed))}")
    for row in one_sided:
        print(f"handoff_parent_timing: {row['corner']} {row['port']} {row['check']} one-sided: "
              f"sign-off {row['judged_signoff']}, flat {row['judged_flat']}")
    for amount, line in class_failures:
        print(f"handoff_parent_timing: {line}")
    if failures:
        shown = "" if len(failures) <= 40 else ", the first 40"
        print(f"handoff_parent_timing: {len(failures)} port failures, largest first{shown}")
        for amount, line in sorted(failures, key=lambda failure: -failure[0])[:40]:
            print(f"handoff_parent_timing: {line}")
    if failures or class_failures:
        sys.exit(f"handoff_parent_timing: FAIL, {len(failures)} comparisons kinder in the parent than "
                 f"{args.tolerance} ns or missing a side (all in {args.out}/port_slacks.csv), "
                 f"{len(class_failures)} checks of a port class that flat timing has and the parent has not")
    print(f"handoff_parent_timing: PASS, no port kinder in the parent than {args.tolerance} ns "
          f"{'or its class allowance ' if allowances else ''}against sign-off and "
          f"flat timing")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Back-annotated Icarus runs of the complete final netlist: the bench's MBIST runs, or the scan shift of all chains."""
import argparse
import concurrent.futures
import os
import pathlib
import random
import re
import shlex
import subprocess
import sys
import time

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import scan_shift_sim  # noqa: E402
import sdf_checks  # noqa: E402
import sdf_netlist  # noqa: E402

CELL_MODELS = ("ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v",
               "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v")
BENCH = "tb/mce_tb.sv"
SRAM_MODEL = "tb/models/RM_IHPSG13_2P_512x32_c2_bm_bist_timed.sv"
CHECKERS = "tb/gate/atspeed_checks.sv"
CORNERS = {"slow_1p08V_125C": "max", "fast_1p32V_m40C": "min"}
MBIST_RUNS = {
    "mbist": ["+test=mbist"],
    "mbist_fault_7": ["+test=mbist_fault", "+sram_fault=7"],
    "mbist_fault_f7f": ["+test=mbist_fault", "+sram_fault_mask=f7f"],
}
FAULT_COUNTS = {"mbist": 0, "mbist_fault_7": 1, "mbist_fault_f7f": 11}
# core clock of the MBIST runs: the grade's period, as the Makefile exports it for the constraints
PERIOD_NS = os.environ.get("MCE_CORE_PERIOD", "")

# Icarus 13 cannot parse or run a few constructs of the bench, so a copy is compiled with these exact rewrites. None of
# them changes what the MBIST runs do (the netlist holds no assertions), and each must match as often as stated.
BENCH_REWRITES = [
    ("module mce_tb;\n", "module mce_tb;\n  import sram_model_pkg::*;\n", 1),
    ("    sram_model_pkg::slices_in_reset = ", "    slices_in_reset = ", 1),
    ("  function automatic longint horner_product(input int reduced, output longint p);\n",
     "  longint horner_p;\n\n  function automatic longint horner_product(input int reduced);\n    longint p;\n", 1),
    ("    p = (horner_product >>> 13) + spline(piece, 3);\n",
     "    p = (horner_product >>> 13) + spline(piece, 3);\n    horner_p = p;\n", 1),
    ("    void'(horner_product(reduced, p));\n", "    void'(horner_product(reduced));\n    p = horner_p;\n", 1),
    ("    product = horner_product(reduced, p);\n", "    product = horner_product(reduced);\n    p = horner_p;\n", 1),
    ("input bit outcome [0:63]", "input bit [0:63] outcome", 1),
    ("    bit          outcome [0:63];\n", "    bit [0:63]   outcome;\n", 2),
    ("    $asserton;\n", "    ;\n", 1),
    ("    $assertoff;\n", "    ;\n", 1),
]

# Every line that marks a failure in a log, whatever the verdict line says.
FAILURE_LINES = re.compile(r"^(ATSPEED VIOLATION|ERROR|FATAL|VVP ERROR|SDF ERROR|SDF WARNING|BENCH ERROR|BENCH FAIL|"
                           r"Error|internal error|.*[Ss]egmentation fault|.*Assertion .* failed)")


class Fail(Exception):
    pass


def need(*paths):
    missing = [str(path) for path in paths if not pathlib.Path(path).is_file()]
    if missing:
        raise Fail(f"missing {', '.join(missing)}")


def arrival(path):
    need(path)
    found = re.fullmatch(r"core_clk (\d+\.\d+)\s*", pathlib.Path(path).read_text())
    if not found or not 0.0 < float(found.group(1)) < float(PERIOD_NS):
        raise Fail(f"{path} holds no mean arrival of core_clk")
    return float(found.group(1))


SPECIFY = re.compile(r"(\bspecify\b)(.*?)(\bendspecify\b)", re.S)
MODULE = re.compile(r"^module\s+(\w+)(.*?)^endmodule", re.S | re.M)
PATH = re.compile(r"\(\s*(?:(posedge|negedge)\s+)?(\w+)\s*([=*]>)\s*(\(?\s*(\w+).*?)\)\s*=\s*(\(.*\))$", re.S)


def path_statement(statement):
    """(condition or None, edge, source, arrow, target, sink, delays) of a module path, None for anything else."""
    text = statement.strip()
    condition = None
    if text.startswith("ifnone"):
        condition = "ifnone"
        text = text[len("ifnone"):].lstrip()
    elif re.match(r"if\s*\(", text):
        depth = 0
        for index, char in enumerate(text):
            depth += {"(": 1, ")": -1}.get(char, 0)
            if char == ")" and depth == 0:
                break
        condition = text[:index + 1]
        text = text[index + 1:].lstrip()
    found = PATH.fullmatch(text)
    if not found:
        if condition:
            raise Fail(f"unreadable conditional path in the kit's cell models: {statement.strip()}")
        return None
    return (condition, *found.groups())


def plain_paths(text):
    """Every pin pair with an if or ifnone path gets one unconditional path for each of its edges instead.

    Icarus drops an ifnone path with an edge, and a conditional path whose condition is false or x gives no delay, so
    in either state the output follows the input at once. The SDF folds the conditions of a pin pair into one IOPATH,
    which annotates the unconditional paths in the same way."""
    pairs = 0
    types = 0

    def rewrite(block):
        nonlocal pairs
        statements = re.findall(r"[^;]*;", block.group(2), re.S)
        rest = block.group(2)[sum(len(statement) for statement in statements):]
        paths = [path_statement(statement[:-1]) for statement in statements]
        conditional = {(found[2], found[5]) for found in paths if found and found[0]}
        edges = {}
        for found in paths:
            if found and (found[2], found[5]) in conditional:
                edges.setdefault((found[2], found[5]), {}).setdefault(found[1], found)
        lines = []
        for statement, found in zip(statements, paths):
            if not found or (found[2], found[5]) not in conditional:
                lines.append(statement)
                continue
            pair = (found[2], found[5])
            if pair not in edges:
                continue
            indent = re.match(r"\s*", statement).group(0)
            for edge, (_, _, source, arrow, target, _, delays) in edges.pop(pair).items():
                lines.append(f"{indent}({edge + ' ' if edge else ''}{source} {arrow} {target}) = {delays};")
            pairs += 1
        return block.group(1) + "".join(lines) + rest + block.group(3)

    def module(found):
        nonlocal types
        before = pairs
        body = SPECIFY.sub(rewrite, found.group(0))
        types += pairs > before
        return body

    text = MODULE.sub(module, text)
    for block in SPECIFY.finditer(text):
        if re.search(r"\bifnone\b|\bif\s*\(", block.group(2)):
            raise Fail("a conditional path is left in the cell models")
    return text, pairs, types


def cell_models(pdk, out):
    """The kit's cell models at 1 ps precision, every flop and latch starting at 1, and no conditional paths."""
    text = "".join(pathlib.Path(pdk, path).read_text() for path in CELL_MODELS)
    if text.count("`timescale 1ns/10ps") < 2:
        raise Fail("the kit's cell models no longer state `timescale 1ns/10ps")
    # SDF figures come in steps of 0.1 ps, which the kit's 10 ps precision would round away
    text = text.replace("`timescale 1ns/10ps", "`timescale 1ns/1ps")
    # Icarus starts a sequential primitive at x and never leaves it for a flop without reset, such as the AXI clock
    # divider, so each starts at 1 as the sign-off's "ones" runs do.
    primitives = re.findall(r"primitive\s+\w+\s*\(q,.*?endprimitive", text, re.S)
    sequential = [body for body in primitives if re.search(r"\breg\s+q\s*;", body)]
    if len(sequential) < 10:
        raise Fail("the kit's primitives no longer hold their flops and latches as expected")
    for body in sequential:
        text = text.replace(body, body.replace("\ttable", "\tinitial q = 1'b1;\n\ttable", 1), 1)
    # While the clock tree settles after time 0, the flop primitive turns a clock edge from x to 0, or a change of D
    # under an unknown clock, into x, which would undo the start value. Two rows keep the state in those cases, which
    # only arise before the clock first turns known.
    flop = re.search(r"primitive ihp_dff_r \(q, v, clk, d, r, xcr\);.*?endprimitive", text, re.S)
    if not flop or re.search(r"^\s*\S+\s+\(x0\)\s+\S+\s+\S+\s+\S+\s*:\s*\S+\s*:\s*[01x]\s*;", flop.group(0), re.M):
        raise Fail("the kit's ihp_dff_r primitive no longer reads as expected")
    rows = "\t\t?  (x0) ?  ?   ? : ? : -;\n\t\t?  x   *  ?   ? : ? : -;\n"
    text = text.replace(flop.group(0), flop.group(0).replace("\ttable\n", "\ttable\n" + rows, 1))
    text, pairs, types = plain_paths(text)
    if types < 17:
        raise Fail(f"only {types} cell types of the kit carry conditional paths, expected at least 17")
    print(f"  cell models: {pairs} pin pairs of {types} cell types without conditions")
    path = out / "cells.v"
    path.write_text(f"// generated by scripts/atspeed_sim.py from the kit's cell models, do not edit\n{text}")
    return path


def bench_copy(out, arrival):
    text = pathlib.Path(BENCH).read_text()
    rewrites = BENCH_REWRITES + [
        # The forwarded axi_clk_out leaves the chip later than the clock reaches the registers (0.8 ns at the slow
        # corner), so its low phase is checked a quarter period after the falling edge instead of 0.25 ns.
        ("    if (checking && axi_clk_out !== 1'b0)\n      fail(\"axi_clk_out is high while the core clock is low\");\n",
         "    if (checking)\n      fork\n        begin\n          #(root_period() / 4.0 - 0.25);\n"
         "          if (axi_clk_out !== 1'b0)\n            fail(\"axi_clk_out is high while the core clock is low\");\n"
         "        end\n      join_none\n", 1),
        # The bench drives and samples against its clk as a zero-delay netlist sees it. The constraints count the port
        # budgets from the mean clock arrival at the registers, so the pin gets clk that much ahead, a period late.
        ("  logic         clk = 1'b0;\n", "  logic         clk = 1'b0;\n  logic         clk_at_pin = 1'b0;\n", 1),
        ("    .clk           (clk),\n", "    .clk           (clk_at_pin),\n", 1),
        ("    forever #(period_ns / 2.0) clk = ~clk;\n  end\n",
         "    forever #(period_ns / 2.0) clk = ~clk;\n  end\n\n"
         f"  real clock_arrival = {arrival:.4f};\n\n"
         "  always @(clk)\n    clk_at_pin <= #(period_ns - clock_arrival) clk;\n", 1),
    ]
    for old, new, count in rewrites:
        if text.count(old) != count:
            raise Fail(f"{BENCH}: expected {count} of {old.strip()!r}, found {text.count(old)}")
        text = text.replace(old, new)
    # Icarus 13 compares a string case expression as a zero-width vector and always takes the first item, so the
    # test selection becomes a chain of string comparisons.
    found = re.search(r"^    case \(test\)\n(.*?)^    endcase\n", text, re.S | re.M)
    if not found:
        raise Fail(f"{BENCH}: no test selection found")
    chain = []
    for line in found.group(1).splitlines():
        item = re.fullmatch(r'\s+"(\w+)":\s+(.+;)', line)
        default = re.fullmatch(r"\s+default:\s+(.+;)", line)
        if item:
            chain.append(f'if (test == "{item.group(1)}") {item.group(2)}')
        elif default:
            chain.append(default.group(1))
        else:
            raise Fail(f"{BENCH}: unreadable line in the test selection: {line!r}")
    if not chain or not chain[-1].startswith("fail("):
        raise Fail(f"{BENCH}: the test selection has no default")
    text = text[:found.start()] + "    " + "\n    else ".join(chain) + "\n" + text[found.end():]
    path = out / "mce_tb.sv"
    path.write_text(f"// generated by scripts/atspeed_sim.py from {BENCH} for Icarus, do not edit\n{text}")
    return path


def prepare(args, root, out):
    """Coverage of the SDF, the netlist copy with its interconnect delays, the per-cell SDF files and the checkers."""
    pdk = os.environ.get("PDK_ROOT", "/opt/pdk")
    cells, interconnects = sdf_checks.read_sdf(args.sdf)
    if not cells or not interconnects:
        raise Fail(f"{args.sdf} holds no cells or no interconnects")
    modules = scan_shift_sim.read_netlist(args.slice_netlist)
    modules.update(scan_shift_sim.read_netlist(args.top_netlist))
    liberty = scan_shift_sim.read_liberty(pathlib.Path(pdk, sdf_checks.STDCELL_LIB))
    liberty.update(scan_shift_sim.read_liberty(pathlib.Path(pdk, sdf_checks.SRAM_LIB)))
    timed = sdf_checks.liberty_arcs(pathlib.Path(pdk, sdf_checks.STDCELL_LIB)) | \
        sdf_checks.liberty_arcs(pathlib.Path(pdk, sdf_checks.SRAM_LIB))
    leaves, nets = sdf_checks.flat_connections(modules, liberty)
    lines, problems = sdf_checks.coverage(cells, interconnects, leaves, nets, timed)
    lines.insert(0, f"sdf: {len(cells)} cells, {len(interconnects)} interconnects; netlist: {len(leaves)} leaf cells")
    pick = max if CORNERS[args.corner] == "max" else min
    files = {"netlist": out / "netlist.v", "annotate": out / "annotate.sv", "checks": out / "checks.sv"}
    report, built = sdf_netlist.build(modules, liberty, cells, interconnects, pick, files["netlist"], out / "sdf",
                                      files["annotate"], root, args.sdf)
    lines += report
    problems += built
    body, counts = sdf_checks.checkers(cells, root, pick)
    lines.append(f"checkers: {counts['flop']} flops, {counts['gate']} clock gates, {counts['macro']} timed macros")
    if counts["macro"] != args.macros:
        problems.append(f"{counts['macro']} macros in the SDF, expected {args.macros}")
    arm = "wait (mce_tb.core_rst_n === 1'b1 && mce_tb.axi_aresetn === 1'b1)" if args.mode == "mbist" else ""
    sdf_checks.write_checks(files["checks"], body, counts, args.sdf, arm)
    counts["annotated"] = int(re.search(r"annotated (\d+) cells", files["annotate"].read_text()).group(1))
    (out / "annotation.txt").write_text("\n".join(lines + [f"FAIL {problem}" for problem in problems]) + "\n")
    for line in lines[:12]:
        print(f"  {line}")
    if len(lines) > 12:
        print(f"  ... {len(lines) - 12} more lines in {out}/annotation.txt")
    if problems:
        raise Fail("; ".join(problems[:5]))
    return files, counts


def record(command, log_path, timeout=None, env=None):
    """Run a command into its log, with the command and its time on the first and last lines."""
    start = time.monotonic()
    with open(log_path, "w") as log:
        log.write(f"$ {' '.join(shlex.quote(str(word)) for word in command)}\n")
        log.flush()
        try:
            status = subprocess.run([str(word) for word in command], stdout=log, stderr=subprocess.STDOUT,
                                    timeout=timeout, env=env).returncode
        except subprocess.TimeoutExpired:
            status = "timeout"
        seconds = time.monotonic() - start
        log.write(f"# exit {status} after {seconds:.1f} s\n")
    return status, seconds


def compile_design(sources, top_modules, corner, out):
    image = out / "sim.vvp"
    image.unlink(missing_ok=True)
    command = ["iverilog", "-g2012", "-gspecify", "-ginterconnect", f"-T{CORNERS[corner]}", "-o", image]
    for name in top_modules:
        command += ["-s", name]
    command += [pathlib.Path(source).resolve() for source in sources]
    status, seconds = record(command, out / "compile.log", env=dict(os.environ, TMPDIR="/tmp"))
    text = (out / "compile.log").read_text()
    # only the kit's timing checks may be warned about, since the checkers do them
    others = [line for line in text.splitlines()[1:-1] if line.strip() and not re.search(
        r"warning: Timing checks are not supported|^\s*: (This|The) ", line)]
    if status != 0 or not image.is_file():
        raise Fail(f"iverilog failed ({status}), see {out}/compile.log")
    if others:
        raise Fail(f"iverilog warns: {others[0]} (see {out}/compile.log)")
    print(f"  compiled in {seconds:.0f} s")
    return image


# The macro model's pin rules describe functional and BIST operation. While shifting, the enables follow the shifted
# data, so the rules are reported and do not fail a shift run.
def pin_rules(model):
    return re.compile(rf"^ERROR: \S*{re.escape(pathlib.Path(model).name)}:\d+: ")


PIN_RULES = pin_rules(SRAM_MODEL)


def scan_log(path, counts, shifting=False):
    """Problems in a run's log that hold whatever the verdict."""
    text = path.read_text()
    problems = []
    lines = text.splitlines()
    if shifting:
        rules = [line for line in lines if PIN_RULES.match(line)]
        if rules:
            print(f"  note: {len(rules)} pin-rule messages of the macro model while shifting, such as {rules[0]}")
        lines = [line for line in lines if not PIN_RULES.match(line)]
    bad = [line for line in lines if FAILURE_LINES.match(line)]
    if bad:
        problems.append(f"{len(bad)} failure lines, the first: {bad[0].strip()}")
    if not re.search(rf"^ATSPEED SDF annotated {counts['annotated']} cells$", text, re.M):
        problems.append("the SDF of the cells was not loaded to the end")
    summary = re.search(r"^ATSPEED CHECKS (\d+) cells checked .*?, (\d+) timed macros, (\d+) violations, (\d+) before "
                        r"the resets were released$", text, re.M)
    if not summary:
        problems.append("no summary of the timing checkers, so they did not run to the end")
    elif int(summary.group(1)) != counts["flop"] + counts["gate"] or int(summary.group(2)) != counts["macro"]:
        problems.append("the checker summary counts other cells than were generated")
    elif int(summary.group(3)) != 0:
        problems.append(f"{summary.group(3)} timing-check violations in the cells")
    timed = len(re.findall(r"^timed macro ", text, re.M))
    if timed != counts["macro"]:
        problems.append(f"{timed} timed macros reported their delays, expected {counts['macro']}")
    return problems, text


def run_mbist(args, out, image, counts):
    jobs = {}
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for name, plusargs in MBIST_RUNS.items():
            if args.runs and name not in args.runs:
                continue
            extra = [f"+period_ns={PERIOD_NS}"] + ([f"+cases={pathlib.Path(args.cases).resolve()}"] if args.cases else [])
            command = ["stdbuf", "-oL", "vvp", "-n", image.resolve(), "-sdf-warn", *plusargs, *extra]
            log = out / f"{name}.log"
            (out / f"{name}.cmd").write_text(f"cd {pathlib.Path.cwd()} && "
                                             f"{' '.join(shlex.quote(str(word)) for word in command)}\n")
            jobs[name] = pool.submit(record, command, log, args.timeout)
        for name, job in jobs.items():
            status, seconds = job.result()
            log = out / f"{name}.log"
            problems, text = scan_log(log, counts)
            if status != 0:
                problems.append(f"vvp ended with status {status}")
            if not re.search(r"^BENCH PASS$", text, re.M):
                problems.append("no BENCH PASS")
            faults = len(re.findall(r"^sram fault: ", text, re.M))
            if faults != FAULT_COUNTS[name]:
                problems.append(f"{faults} macros carry a fault, expected {FAULT_COUNTS[name]}")
            figure = re.search(r"^FIGURE mbist_cycles (\d+)", text, re.M)
            early = re.search(r"(\d+) before the resets were released$", text, re.M)
            detail = (f", MBIST {figure.group(1)} cycles" if figure else "") + \
                (f", {early.group(1)} check violations before the resets were released" if early else "")
            results[name] = (problems, seconds, detail)
    return results


def run_shift(args, out, image, chains, words, counts, observed):
    command = ["stdbuf", "-oL", "vvp", "-n", image.resolve(), "-sdf-warn"]
    (out / "shift.cmd").write_text(f"cd {pathlib.Path.cwd()} && {' '.join(shlex.quote(str(word)) for word in command)}\n")
    observed.unlink(missing_ok=True)
    status, seconds = record(command, out / "shift.log", timeout=args.timeout)
    problems, _ = scan_log(out / "shift.log", counts, shifting=True)
    if status != 0:
        problems.append(f"vvp ended with status {status}")
    cycles = len(words)
    width = len(words[0])
    lines = observed.read_text().split() if observed.is_file() else []
    # the word before the first shift is x, since the outputs have not settled at time 0; every compared bit must be
    # known, which the comparison below demands
    if len(lines) != cycles + 1 or any(not re.fullmatch(f"[01xz]{{{width}}}", line) for line in lines):
        problems.append(f"{observed} does not hold {cycles + 1} words of {width} bits")
        return {"shift": (problems, seconds, "")}
    seen = [list(reversed(line)) for line in lines]
    half = cycles // 2
    for start, end, length, inverted in chains:
        index_in = int(re.search(r"\[(\d+)\]", start).group(1))
        index_out = int(re.search(r"\[(\d+)\]", end).group(1))
        wrong = {"alternating": [], "random": []}
        for cycle in range(length, cycles + 1):
            expected = words[cycle - length][index_in]
            if inverted:
                expected = "1" if expected == "0" else "0"
            if seen[cycle][index_out] != expected:
                wrong["alternating" if cycle - length < half else "random"].append(cycle)
        for pattern, cycles_wrong in wrong.items():
            if cycles_wrong:
                problems.append(f"{start} -> {end}: {len(cycles_wrong)} {pattern} bits wrong, first in cycle "
                                f"{cycles_wrong[0]}")
        if not any(wrong.values()):
            print(f"  {start} -> {end}: {length} flops, every bit read back")
    return {"shift": (problems, seconds, f", {len(chains)} chains, {cycles} shift cycles at 50 ns")}


def main():
    global BENCH, SRAM_MODEL, PIN_RULES
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("mode", choices=("mbist", "shift"))
    parser.add_argument("--corner", choices=sorted(CORNERS), required=True)
    parser.add_argument("--sdf", required=True, help="SDF of the top with its slices at the corner")
    parser.add_argument("--arrival", help="mean arrival of core_clk at the registers, as sdf_write.tcl writes it")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--slice-netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=3, help="simulations at a time")
    parser.add_argument("--timeout", type=int, default=14400, help="seconds a simulation")
    parser.add_argument("--runs", nargs="*", help="a subset of the MBIST runs")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--bench", help="the bench, for a release other than the checkout's")
    parser.add_argument("--cases", help="the folder of the bench's cases, for a release other than the checkout's")
    parser.add_argument("--sram", default=sdf_checks.SRAM, help="the slice's SRAM master")
    parser.add_argument("--sram-model", default=SRAM_MODEL, help="timed model of the SRAM master")
    parser.add_argument("--macros", type=int, default=12, help="SRAM instances in the chip")
    parser.add_argument("--fault", action="append", metavar="sram_fault=N|sram_fault_mask=M",
                        help="an mbist_fault run in place of the default two, once for each run")
    args = parser.parse_args()
    try:
        if not 5.0 <= float(PERIOD_NS) <= 10.0:
            raise ValueError
    except ValueError:
        raise Fail(f"MCE_CORE_PERIOD '{PERIOD_NS}' is no core period in ns")
    if args.bench:
        BENCH = args.bench
    SRAM_MODEL = args.sram_model
    PIN_RULES = pin_rules(SRAM_MODEL)
    sdf_checks.SRAM = args.sram
    sdf_checks.SRAM_LIB = f"ihp-sg13g2/libs.ref/sg13g2_sram/lib/{args.sram}_typ_1p20V_25C.lib"
    sdf_checks.SRAM_PORTS = "AB" if "_2P_" in args.sram else "A"
    if args.fault:
        MBIST_RUNS.clear()
        FAULT_COUNTS.clear()
        MBIST_RUNS["mbist"] = ["+test=mbist"]
        FAULT_COUNTS["mbist"] = 0
        for fault in args.fault:
            found = re.fullmatch(r"sram_fault=(\d+)|sram_fault_mask=([0-9a-f]+)", fault)
            if not found:
                raise Fail(f"--fault {fault} is neither sram_fault=N nor sram_fault_mask=M")
            name = f"mbist_fault_{found.group(1) or found.group(2)}"
            MBIST_RUNS[name] = ["+test=mbist_fault", f"+{fault}"]
            FAULT_COUNTS[name] = 1 if found.group(1) else bin(int(found.group(2), 16)).count("1")

    pdk = os.environ.get("PDK_ROOT", "/opt/pdk")
    need(args.sdf, args.top_netlist, args.slice_netlist, BENCH, SRAM_MODEL, CHECKERS,
         *(pathlib.Path(pdk, path) for path in CELL_MODELS))
    out = pathlib.Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    started = time.monotonic()
    print(f"atspeed {args.mode} at {args.corner}, SDF {args.sdf}")

    cells = cell_models(pdk, out)
    if args.mode == "mbist":
        root = "mce_tb.dut"
        bench = bench_copy(out, arrival(args.arrival))
        files, counts = prepare(args, root, out)
        image = compile_design([cells, CHECKERS, SRAM_MODEL, files["netlist"], bench, files["checks"],
                                files["annotate"]], ["mce_tb", "atspeed_checks", "atspeed_annotate"], args.corner, out)
        results = run_mbist(args, out, image, counts)
    else:
        root = "scan_tb.dut"
        modules = scan_shift_sim.read_netlist(args.slice_netlist)
        modules.update(scan_shift_sim.read_netlist(args.top_netlist))
        liberty = scan_shift_sim.read_liberty(pathlib.Path(pdk, scan_shift_sim.LIBERTY))
        liberty.update(scan_shift_sim.read_liberty(pathlib.Path(pdk, sdf_checks.SRAM_LIB)))
        design = scan_shift_sim.Design(modules, liberty)
        top = modules[scan_shift_sim.TOP]
        chains, cache = [], {}
        for start in reversed(top.bits("scan_in")):
            length, inverted, end = design.trace(scan_shift_sim.TOP, start, cache)
            chains.append((start, end, length, inverted))
        if len(chains) != 18:
            raise Fail(f"{len(chains)} scan chains traced, expected 18")
        # the alternating pattern through every chain, then a random one, each long enough to fill the longest
        generator = random.Random(args.seed)
        width = len(top.bits("scan_in"))
        half = max(length for _, _, length, _ in chains) + 64
        words = [["1" if cycle % 2 else "0"] * width for cycle in range(half)]
        words += [[generator.choice("01") for _ in range(width)] for _ in range(half)]
        stimulus = out / "stimulus.mem"
        observed = out / "observed.txt"
        stimulus.write_text("".join("".join(reversed(word)) + "\n" for word in words))
        bench = out / "scan_tb.sv"
        bench.write_text(scan_shift_sim.bench(top, stimulus, observed, len(words)))
        files, counts = prepare(args, root, out)
        image = compile_design([cells, CHECKERS, SRAM_MODEL, files["netlist"], bench, files["checks"],
                                files["annotate"]], ["scan_tb", "atspeed_checks", "atspeed_annotate"], args.corner, out)
        results = run_shift(args, out, image, chains, words, counts, observed)

    failed = False
    summary = []
    for name, (problems, seconds, detail) in results.items():
        verdict = "FAIL" if problems else "PASS"
        failed |= bool(problems)
        summary.append(f"{args.mode} {args.corner} {name}: {verdict} in {seconds:.0f} s{detail}")
        summary += [f"  {problem}" for problem in problems]
    if not results:
        raise Fail("nothing was run")
    summary.append(f"total {time.monotonic() - started:.0f} s")
    (out / "summary.txt").write_text("\n".join(summary) + "\n")
    print("\n".join(summary))
    return failed


if __name__ == "__main__":
    try:
        failed = main()
    except (Fail, sdf_checks.Fail, sdf_netlist.Fail, scan_shift_sim.Fail) as error:
        print(f"FAIL {error}")
        failed = True
    sys.exit(1 if failed else 0)

#!/usr/bin/env python3
"""Functional setup slack on the SRAM pins of the slice, and the test logic on those paths, at the slow corner."""
import argparse
import os
import pathlib
import re
import subprocess
import sys

sys.path.insert(0, str(pathlib.Path(__file__).parent))
import risk_liberty as liberty  # noqa: E402
import risk_paths as paths  # noqa: E402

MACROS = ("u_ref", "u_acc_i", "u_acc_q")
CLASSES = ("address", "write_data", "bit_mask", "enables", "read_data")
MACRO_CELL = "RM_IHPSG13_2P_512x32_c2_bm_bist"
FLOP = re.compile(r"^sg13g2_(s?)dfrbpq_(\d+)$")
PASSIVE = re.compile(r"^sg13g2_(buf|inv|dlygate)\w*$")
FIELDS = {"annotation": 2, "tied": 5, "all_tied": 3, "launch_load": 8, "read_load": 5}

# functional pins and their BIST twins behind the macro's own mux
TWINS = [("A_ADDR", "A_BIST_ADDR"), ("B_ADDR", "B_BIST_ADDR"), ("A_DIN", "A_BIST_DIN"), ("B_DIN", "B_BIST_DIN"),
         ("A_BM", "A_BIST_BM"), ("B_BM", "B_BIST_BM"), ("A_MEN", "A_BIST_MEN"), ("B_MEN", "B_BIST_MEN"),
         ("A_WEN", "A_BIST_WEN"), ("B_WEN", "B_BIST_WEN"), ("A_REN", "A_BIST_REN"), ("B_REN", "B_BIST_REN")]


def clock_to_q(library, cell_name, edge, clock_slew, load, scan):
    pin = liberty.pin(liberty.cell(library, cell_name), "Q")
    arc = liberty.arc(pin, "rising_edge", "CLK", "!SCE" if scan else None)
    table = liberty.table(library, arc, f"cell_{edge}")
    return table.lookup(input_net_transition=clock_slew, total_output_net_capacitance=load)


def setup(library, cell_name, edge, data_slew, clock_slew):
    pin = liberty.pin(liberty.cell(library, cell_name), "D")
    arc = liberty.arc(pin, "setup_rising", "CLK")
    table = liberty.table(library, arc, f"{edge}_constraint")
    return table.lookup(constrained_pin_transition=data_slew, related_pin_transition=clock_slew)


def bist_mux(sram):
    """What the macro's Liberty shows of its BIST mux."""
    macro = liberty.cell(sram, MACRO_CELL)
    rename = {"A_BIST_": "A_", "B_BIST_": "B_"}
    differing = [functional for functional, twin in TWINS
                 if not liberty.same_timing(sram, liberty.port_timing(macro, functional),
                                            liberty.port_timing(macro, twin), rename)]
    if any(not liberty.port_timing(macro, functional) for functional in ("A_ADDR", "B_ADDR", "B_DIN", "A_MEN", "B_MEN")):
        raise liberty.LibertyError(f"{MACRO_CELL}: a functional input has no timing check")
    read_arcs = sorted({group.attributes.get("related_pin") for group in liberty.port_timing(macro, "A_DOUT")})
    select_arcs = len(liberty.port_timing(macro, "A_BIST_EN")) + len(liberty.port_timing(macro, "B_BIST_EN"))
    return differing, read_arcs, select_arcs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slice", default="build/signoff/mce_slice", help="sign-off folder of the slice")
    parser.add_argument("--netlist", help="default: SLICE/layout/final.v")
    parser.add_argument("--sdc", default="constraints/mce_slice/func.sdc")
    parser.add_argument("--stdcell-lib", default=f"{os.environ.get('FLOW_HOME', '')}/platforms/ihp-sg13g2/lib/"
                        "sg13g2_stdcell_slow_1p08V_125C.lib")
    parser.add_argument("--sram-lib", default=f"{os.environ.get('PDK_ROOT', '')}/ihp-sg13g2/libs.ref/sg13g2_sram/lib/"
                        "RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib")
    parser.add_argument("--out", default="build/risks/memory_paths")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds")
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for stale in list(out.glob("*.rpt")) + [out / "facts.tsv", out / "results.tsv"]:
        stale.unlink(missing_ok=True)
    inputs = {"RISK_NETLIST": args.netlist or f"{args.slice}/layout/final.v",
              "RISK_SPEF": f"{args.slice}/parasitics/slow_1p08V_125C.spef",
              "RISK_SDC": args.sdc, "RISK_STDCELL_LIB": args.stdcell_lib, "RISK_SRAM_LIB": args.sram_lib}
    missing = [path for path in inputs.values() if not pathlib.Path(path).is_file()]
    if missing:
        sys.exit(f"FAIL risk_memory_paths: missing {', '.join(missing)}")

    # timing session
    environment = dict(os.environ, RISK_OUT=str(out), **inputs)
    command = ["sta", "-no_init", "-no_splash", "-exit", "-threads", str(args.threads),
               str(pathlib.Path(__file__).with_name("risk_memory_paths.tcl"))]
    with open(out / "sta.log", "w") as log:
        try:
            status = subprocess.run(command, env=environment, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            sys.exit(f"FAIL risk_memory_paths: sta timed out after {args.timeout} s")
    if status != 0 or "risk_memory_paths: done" not in (out / "sta.log").read_text():
        sys.exit(f"FAIL risk_memory_paths: sta stopped with status {status}, see {out}/sta.log")

    facts = {kind: [] for kind in FIELDS}
    for number, line in enumerate((out / "facts.tsv").read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] not in FIELDS or len(fields) != FIELDS[fields[0]]:
            sys.exit(f"FAIL risk_memory_paths: facts.tsv:{number} unreadable '{line}'")
        facts[fields[0]].append(fields[1:])

    stdcell = liberty.parse(args.stdcell_lib)
    sram = liberty.parse(args.sram_lib)
    differing, read_arcs, select_arcs = bist_mux(sram)
    problems = []
    if differing:
        problems.append(f"BIST twins with other checks than their functional pins: {', '.join(differing)}")

    rows = []
    for macro in MACROS:
        for kind in CLASSES:
            if [macro, kind] in facts["all_tied"]:
                tied = [fields for fields in facts["tied"] if fields[:2] == [macro, kind]]
                cells = sorted({fields[3] for fields in tied})
                rows.append(dict(macro=macro, kind=kind, slack=None, cells=f"{len(tied)} pins on {', '.join(cells)}",
                                 test="none, tied off", scan_cost=None, load_cost=None, pins="tied"))
                continue
            report = out / f"{macro}_{kind}.rpt"
            try:
                worst = paths.worst(report)
                data = worst.data()
            except paths.ReportError as error:
                problems.append(str(error))
                continue
            if worst.slack < 0:
                problems.append(f"{macro} {kind}: setup slack {worst.slack:.3f} ns")
            middle = [point for point in data[1:-1] if not point["pin"].startswith(worst.start + "/")]
            logic = sorted({point["cell"] for point in middle if not PASSIVE.match(point["cell"] or "")})
            if logic:
                problems.append(f"{macro} {kind}: logic on the path ({', '.join(logic)})")
            buffers = [point["cell"] for point in middle if point["pin"].endswith(("/X", "/Y"))]
            end_pin = data[-1]["pin"].rsplit("/", 1)[-1]

            if kind == "read_data":
                loads = [fields for fields in facts["read_load"] if fields[0] == macro]
                if len(loads) != 32 or any(not FLOP.match(fields[3]) or not fields[2].endswith("/D") for fields in loads):
                    problems.append(f"{macro}: read data does not go straight into 32 flop D pins")
                capture = data[-1]["cell"]
                found = FLOP.match(capture or "")
                if not found or len(data) != 3:
                    problems.append(f"{macro} read data: capture path {[point['pin'] for point in data]} is not macro to flop")
                    continue
                plain = f"sg13g2_dfrbpq_{found.group(2)}"
                edge = data[-1]["edge"]
                clock_slew = worst.capture_pin()["slew"]
                cost = setup(stdcell, capture, edge, data[-1]["slew"], clock_slew) - \
                    setup(stdcell, plain, edge, data[-1]["slew"], clock_slew)
                extra = liberty.pin_capacitance(stdcell, capture, "D") - liberty.pin_capacitance(stdcell, plain, "D")
                dout = liberty.one_arc(sram, MACRO_CELL, "A_DOUT")
                table = liberty.table(sram, dout, f"cell_{data[1]['edge']}")
                launch_slew = data[0]["slew"]
                load_cost = table.lookup(input_net_transition=launch_slew, total_output_net_capacitance=data[1]["cap"]) - \
                    table.lookup(input_net_transition=launch_slew, total_output_net_capacitance=data[1]["cap"] - extra)
                test = f"scan mux of {capture} ahead of D; BIST mux inside A_DOUT's arc from {', '.join(read_arcs)}"
                rows.append(dict(macro=macro, kind=kind, slack=worst.slack, pins=f"A_DOUT to {worst.end}",
                                 cells=" > ".join([MACRO_CELL] + buffers + [capture]), test=test,
                                 scan_cost=cost, load_cost=load_cost))
                continue

            launch = data[0]["cell"]
            found = FLOP.match(launch or "")
            if not found or not data[1]["pin"].endswith("/Q"):
                problems.append(f"{macro} {kind}: launch {launch} is no sg13g2 dfrbpq flop")
                continue
            plain = f"sg13g2_dfrbpq_{found.group(2)}"
            scan = bool(found.group(1))
            edge = data[1]["edge"]
            clock_slew, load = data[0]["slew"], data[1]["cap"]
            cost = clock_to_q(stdcell, launch, edge, clock_slew, load, scan) - \
                clock_to_q(stdcell, plain, edge, clock_slew, load, False)
            loads = [fields for fields in facts["launch_load"] if fields[:2] == [macro, kind]]
            test_loads = [fields for fields in loads if fields[6] in ("scan", "observe")]
            test_cap = sum(liberty.pin_capacitance(stdcell, fields[4], fields[5]) for fields in test_loads)
            load_cost = clock_to_q(stdcell, launch, edge, clock_slew, load, scan) - \
                clock_to_q(stdcell, launch, edge, clock_slew, load - test_cap, scan)
            named = sorted({f"{fields[6]} {fields[4]}/{fields[5]}" for fields in test_loads})
            test = (f"launch {launch} (scan mux ahead of D); on its Q net {', '.join(named) or 'no test load'}; "
                    f"BIST mux inside the macro's {end_pin} check")
            rows.append(dict(macro=macro, kind=kind, slack=worst.slack, pins=f"{worst.start} to {end_pin}",
                             cells=" > ".join([launch] + buffers + [MACRO_CELL]), test=test,
                             scan_cost=cost, load_cost=load_cost))

    for row in rows:
        tied = [fields[2].rsplit("/", 1)[-1] for fields in facts["tied"] if fields[:2] == [row["macro"], row["kind"]]]
        ports = sorted({re.sub(r"\[\d+\]$", "", name) for name in tied})
        row["tied"] = f"{len(tied)} ({', '.join(ports)})" if tied else "0"

    if len(rows) != len(MACROS) * len(CLASSES):
        problems.append(f"{len(rows)} of {len(MACROS) * len(CLASSES)} macro pin classes read")

    def ns(value):
        return "-" if value is None else f"{value:.3f}"

    with open(out / "results.tsv", "w") as table:
        table.write("macro\tclass\tslack_ns\tpath\tcells\ttest_logic\tscan_flop_cost_ns\ttest_load_cost_ns\ttied_pins\n")
        for row in rows:
            table.write("\t".join([row["macro"], row["kind"], ns(row["slack"]), row["pins"], row["cells"], row["test"],
                                   ns(row["scan_cost"]), ns(row["load_cost"]), row["tied"]]) + "\n")
    print(f"{'macro':8} {'class':10} {'slack ns':>8} {'scan ns':>8} {'load ns':>8} {'tied pins':>22}  path")
    for row in rows:
        print(f"{row['macro']:8} {row['kind']:10} {ns(row['slack']):>8} {ns(row['scan_cost']):>8} "
              f"{ns(row['load_cost']):>8} {row['tied']:>22}  {row['cells']}")
    print(f"BIST twins with the same checks as their functional pins: {len(TWINS) - len(differing)} of {len(TWINS)}; "
          f"A_DOUT arcs from {', '.join(read_arcs)}; timing groups on the BIST_EN pins: {select_arcs}")
    for problem in problems:
        print(f"FAIL {problem}")
    if problems:
        sys.exit(1)
    print("risk_memory_paths: PASS")


if __name__ == "__main__":
    try:
        main()
    except (liberty.LibertyError, paths.ReportError, KeyError, ValueError) as error:
        sys.exit(f"FAIL risk_memory_paths: {error}")

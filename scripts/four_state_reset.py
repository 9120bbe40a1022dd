#!/usr/bin/env python3
"""Icarus run of the top from power-up through both resets, failing on any unknown control output."""
import argparse
import json
import os
import pathlib
import re
import subprocess
import sys

BENCH = "tb/fourstate/four_state_tb.sv"
SRAM_MODEL = "tb/models/RM_IHPSG13_2P_512x32_c2_bm_bist.sv"


def run(name, sources, out, timeout):
    out.mkdir(parents=True, exist_ok=True)
    image = out / f"{name}.vvp"
    image.unlink(missing_ok=True)
    missing = [path for path in sources if not pathlib.Path(path).is_file()]
    if missing:
        return [f"{name}: missing {', '.join(map(str, missing))}"]

    compiled = subprocess.run(["iverilog", "-g2012", "-s", "four_state_tb", "-o", str(image), *map(str, sources)],
                              capture_output=True, text=True, timeout=timeout)
    (out / f"{name}_compile.log").write_text(compiled.stdout + compiled.stderr)
    if compiled.returncode != 0 or not image.is_file():
        return [f"{name}: iverilog failed, see {out}/{name}_compile.log"]

    try:
        simulated = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        return [f"{name}: vvp timed out after {timeout} s"]
    log = simulated.stdout + simulated.stderr
    (out / f"{name}.log").write_text(log)

    for line in log.splitlines():
        if line.startswith("unknown ") or line.startswith("four_state:"):
            print(f"{name}: {line}")
    assertions = len(re.findall(r"^ERROR: ", log, re.M))
    if assertions:
        first = re.search(r"^ERROR: (\S+?):?\s*\n\s+Time: (\d+)", log, re.M)
        where = f", the first from {first.group(1)} at simulation time {first.group(2)}" if first else ""
        print(f"{name}: note: {assertions} RTL assertion messages{where}, see {out}/{name}.log")
    if simulated.returncode != 0:
        return [f"{name}: vvp stopped with status {simulated.returncode}"]
    if "FOUR_STATE PASS" in log:
        return []
    if "FOUR_STATE FAIL" in log:
        return [f"{name}: a control output is unknown after reset, or axi_clk_out does not run"]
    return [f"{name}: the bench ended without a verdict"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", action="store_true", help="simulate the RTL of the design file")
    parser.add_argument("--design", default="designs/mce_top.json", help="the design file of --rtl")
    parser.add_argument("--top-netlist", help="simulate this netlist of the top, with --slice-netlist")
    parser.add_argument("--slice-netlist")
    parser.add_argument("--out", default="build/checks/fourstate")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--sram-model", default=SRAM_MODEL, help="zero-delay model of the slice's SRAM master")
    args = parser.parse_args()
    if not args.rtl and not args.top_netlist:
        parser.error("give --rtl, --top-netlist with --slice-netlist, or both")
    if bool(args.top_netlist) != bool(args.slice_netlist):
        parser.error("--top-netlist and --slice-netlist go together")

    cells = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog")
    library = [cells / "sg13g2_stdcell.v", cells / "sg13g2_udp.v", pathlib.Path(args.sram_model)]
    out = pathlib.Path(args.out)
    failures = []
    if args.rtl:
        rtl = json.loads(pathlib.Path(args.design).read_text())["files"]
        failures += run("rtl", library + [pathlib.Path(path) for path in rtl] + [pathlib.Path(BENCH)], out, args.timeout)
    if args.top_netlist:
        netlists = [pathlib.Path(args.slice_netlist), pathlib.Path(args.top_netlist)]
        failures += run("netlist", library + netlists + [pathlib.Path(BENCH)], out, args.timeout)

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(1)
    print("four_state: PASS")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Table of the PDK density deck's results on one level, from its log and report database.

Every rule of the deck must appear as executed in the log and every layer in its
density table, or the script fails. A rule that finds a violation is recorded as
FAIL in the table and does not fail the script.
"""

import argparse
import csv
import json
import os
import re
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SHORT = {"Metal1": "M1", "Metal2": "M2", "Metal3": "M3", "Metal4": "M4", "Metal5": "M5",
         "TopMetal1": "TM1", "TopMetal2": "TM2"}

# rule, layer, bound of the whole-block density
GLOBAL_RULES = [("AFil.g", "Activ", "min"), ("AFil.g1", "Activ", "max"), ("GFil.g", "GatPoly", "min")]
GLOBAL_RULES += [(f"{SHORT[metal]}.{suffix}", metal, bound) for metal in METALS
                 for suffix, bound in (("j", "min"), ("k", "max"))]
GLOBAL_RULES += [(f"{SHORT[metal]}.{suffix}", metal, bound) for metal in ("TopMetal1", "TopMetal2")
                 for suffix, bound in (("c", "min"), ("d", "max"))]
GLOBAL_RULES += [("LBE.i", "LBE", "max")]

# rule, layer, bound, limit key, window key
LOCAL_RULES = [("AFil.g2", "Activ", "min", "AFil_g2", "AFil_g_w"), ("AFil.g3", "Activ", "max", "AFil_g3", "AFil_g_w")]
LOCAL_RULES += [(f"{SHORT[metal]}Fil.{suffix}", metal, bound, key, "MFil_h_w") for metal in METALS
                for suffix, bound, key in (("h", "min", "MFil_h"), ("k", "max", "MFil_k"))]

SLIT_RULES = [(f"Slt.i_{short}", layer) for layer, short in SHORT.items()]

TABLE_LINE = re.compile(r": (\w+)\s+Density % =\s*([\d.]+)%\s*(?:\[(.*)\])?\s*$")
LIMIT = re.compile(r"(Min|Max) = ([\d.]+)%")
RATIO = re.compile(r"ratio_percent\s*:\s*([\d.]+)")


def fail(message):
    sys.exit(f"density_report: {message}")


def rule_values():
    kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.tech/klayout"
    values = json.loads((kit / "tech/drc/rule_decks/sg13g2_tech_default.json").read_text())["drc_rules"]
    values.update(json.loads((kit / "python/sg13g2_pycell_lib/sg13g2_tech_mod.json").read_text()).get("drc_rules", {}))
    return values


def read_log(path):
    text = path.read_text(encoding="utf-8", errors="replace")
    if "KLayout DRC run for density table completed" not in text:
        fail(f"{path} does not show a finished run")
    executed = set(re.findall(r"Executing rule (\S+)", text))
    table = {}
    for line in text.splitlines():
        found = TABLE_LINE.search(line)
        if found:
            limits = {bound.lower(): float(value) for bound, value in LIMIT.findall(found.group(3) or "")}
            table[found.group(1)] = (float(found.group(2)), limits)
    return executed, table


def read_report(path):
    root = ElementTree.parse(path).getroot()
    items = root.find("items")
    if items is None:
        fail(f"{path} has no items section")
    markers = {}
    for item in items:
        rule = item.findtext("category", "").strip("'")
        ratios = [float(ratio) for ratio in RATIO.findall(" ".join(value.text or "" for value in item.iter("value")))]
        markers.setdefault(rule, []).append(ratios[0] if ratios else None)
    return markers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("report")
    parser.add_argument("--level", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    executed, table = read_log(Path(args.log))
    markers = read_report(Path(args.report))
    values = rule_values()
    rows = []

    for rule, layer, bound in GLOBAL_RULES:
        if rule not in executed or layer not in table or bound not in table[layer][1]:
            fail(f"no result for {rule} on {layer} in {args.log}")
        density, limits = table[layer]
        outside = density < limits[bound] if bound == "min" else density > limits[bound]
        if outside != (rule in markers):
            fail(f"{rule}: the density table ({density}%) and the report database disagree")
        rows.append([rule, layer, "whole block", f"{bound} {limits[bound]:.2f}", f"{density:.2f}", "",
                     "FAIL" if outside else "PASS"])

    for rule, layer, bound, limit_key, window_key in LOCAL_RULES:
        if rule not in executed:
            fail(f"{rule} did not run in {args.log}")
        ratios = markers.get(rule, [])
        if None in ratios:
            fail(f"{rule}: a window marker without a ratio")
        window = f"{values[window_key]:.0f} x {values[window_key]:.0f} um"
        worst = (min(ratios) if bound == "min" else max(ratios)) if ratios else None
        rows.append([rule, layer, window, f"{bound} {100 * values[limit_key]:.2f}",
                     f"{worst:.2f}" if ratios else "", str(len(ratios)), "FAIL" if ratios else "PASS"])

    for rule, layer in SLIT_RULES:
        if rule not in executed:
            fail(f"{rule} did not run in {args.log}")
        count = len(markers.get(rule, []))
        rows.append([rule, layer, "plates over 35 um", f"min {100 * values['Slt_i']:.2f} slit", "", str(count),
                     "FAIL" if count else "PASS"])

    unknown = set(markers) - {row[0] for row in rows}
    if unknown:
        fail(f"markers of rules not in the table: {', '.join(sorted(unknown))}")

    header = ["rule", "layer", "window", "limit (%)", "density (%)", "windows outside", "result"]
    with open(args.out, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(header)
        writer.writerows(rows)
    for row in [header] + rows:
        print(f"{row[0]:<10} {row[1]:<10} {row[2]:<18} {row[3]:<16} {row[4]:>11} {row[5]:>15}  {row[6]}")
    failed = sum(row[6] == "FAIL" for row in rows)
    print(f"density_report: {args.level}: {len(rows)} rules, {failed} outside their limits")


if __name__ == "__main__":
    main()
